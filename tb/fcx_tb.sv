// Okeechobee-FCX top-level testbench

`timescale 1ns/1ps

module fcx_tb;

  import fcx_bench_pkg::*;
  import fcx_ref_model_pkg::*;

  // clocks, resets and scan controls
  logic fc_clk = 1'b0;
  logic fc_clk2 = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic fc_rst_n = 1'b1;
  logic fc2_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // west
  logic [1:0]  rx_valid = '0;
  logic [1:0]  rx_start = '0;
  logic [1:0]  rx_end = '0;
  logic [1:0]  rx_error = '0;
  logic [63:0] rx_data [2];
  logic [7:0]  rx_byte_en [2];
  wire  [1:0]  rx_rrdy_req;

  // east
  wire          wc_valid;
  logic         wc_ready = 1'b0;
  wire  [63:0]  wc_addr;
  wire  [127:0] wc_data;
  wire  [15:0]  wc_byte_en;

  // north
  wire          evt_valid;
  logic         evt_ready = 1'b0;
  wire  [63:0]  evt_data;

  // south
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  // In the scan phase the bench's ring clock reaches the block through scan_clk, and the three
  // functional clock pins stand still
  bit  fast_clocks_stopped = 0;
  bit  ring_through_scan = 0;
  wire ring_clk_pin = ring_clk & ~ring_through_scan;
  wire scan_clk_pin = ring_through_scan ? ring_clk : scan_clk;

  fcx dut (
    .fc_clk         (fc_clk),
    .fc_clk2        (fc_clk2),
    .ring_clk       (ring_clk_pin),
    .scan_clk       (scan_clk_pin),
    .fc_rst_n       (fc_rst_n),
    .fc2_rst_n      (fc2_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx0_valid      (rx_valid[0]),
    .rx0_start      (rx_start[0]),
    .rx0_end        (rx_end[0]),
    .rx0_data       (rx_data[0]),
    .rx0_byte_en    (rx_byte_en[0]),
    .rx0_error      (rx_error[0]),
    .rx0_rrdy_req   (rx_rrdy_req[0]),
    .rx1_valid      (rx_valid[1]),
    .rx1_start      (rx_start[1]),
    .rx1_end        (rx_end[1]),
    .rx1_data       (rx_data[1]),
    .rx1_byte_en    (rx_byte_en[1]),
    .rx1_error      (rx_error[1]),
    .rx1_rrdy_req   (rx_rrdy_req[1]),
    .wc_valid       (wc_valid),
    .wc_ready       (wc_ready),
    .wc_addr        (wc_addr),
    .wc_data        (wc_data),
    .wc_byte_en     (wc_byte_en),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Run settings

  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.941176;
  longint cycle_limit = 500000;
  bit     full_sweeps = 0;
  fcx_ref_model model;


  // Clocks

  // Toggle both fast clocks from one process, so that every fc_clk2 edge falls in the same time
  // step as its fc_clk edge and no flop of either domain sees the other's update early.
  initial begin
    #(period_ns / 2.0);
    forever begin
      // stop only with both fast clocks low
      wait (!fast_clocks_stopped || fc_clk2);
      fc_clk = 1'b1;
      fc_clk2 = ~fc_clk2;
      #(period_ns / 2.0);
      fc_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Run scan_clk in every run but the workload, where it would only add to the power figure. The
  // scan muxes must ignore it while scan_mode is low.
  initial begin
    #1.5;
    while (test_name == "workload" || test_name == "")
      #1000.0;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  longint fc_cycle = 0;
  longint fc2_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge fc_clk)
    fc_cycle <= fc_cycle + 1;

  always @(posedge fc_clk2)
    fc2_cycle <= fc2_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Time of the last fc_clk edge, for the phase of ring_clk against fc_clk
  longint fc_edge_ps = 0;

  // Take $realtime into a variable first, because the simulator converts it wrongly inside a
  // longer expression. Round it with a cast to longint, because $rtoi returns a 32-bit integer and
  // overflows after 2.147 ms.
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge fc_clk)
    fc_edge_ps = now_ps();

  function automatic int fc_phase_ps();
    return int'(now_ps() - fc_edge_ps);
  endfunction

  // half of the fc_clk2 cycle, 0 while fc_clk2 is high
  function automatic int fc2_half();
    return fc_clk2 ? 0 : 1;
  endfunction

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  // keep launch edges well clear of both fc_clk edges
  function automatic bit phase_inside(int phase);
    return phase >= 200 && phase <= int'(period_ns * 1000.0) - 250;
  endfunction

  // Count clock edges since each reset input last moved. Inside a process woken by an edge, the
  // edge counted 1 is the first one after the move.
  longint fc_reset_mark = 0;
  longint fc2_reset_mark = 0;
  longint ring_reset_mark = 0;

  function automatic longint fc_edges();
    return fc_cycle - fc_reset_mark + 1;
  endfunction

  function automatic longint fc2_edges();
    return fc2_cycle - fc2_reset_mark + 1;
  endfunction

  function automatic longint ring_edges();
    return ring_cycle - ring_reset_mark + 1;
  endfunction

  // the logic is in reset from the fourth edge after the input falls
  function automatic bit fc_in_reset();
    return fc_rst_n == 1'b0 && fc_edges() > 3;
  endfunction

  function automatic bit fc2_in_reset();
    return fc2_rst_n == 1'b0 && fc2_edges() > 3;
  endfunction

  function automatic bit ring_in_reset();
    return ring_rst_n == 1'b0 && ring_edges() > 3;
  endfunction

  // Outputs are judged only once each domain's power-up reset has acted, because a netlist may
  // start from any state.
  bit fc_judged = 0;
  bit fc2_judged = 0;
  bit ring_judged = 0;

  always @(posedge fc_clk)
    if (fc_in_reset())
      fc_judged = 1;

  always @(posedge fc_clk2)
    if (fc2_in_reset())
      fc2_judged = 1;

  always @(posedge ring_clk)
    if (ring_in_reset())
      ring_judged = 1;

  // Move a reset input 1 ps after the present time, so that it never shares a time step with an
  // edge of its clock, whose order against the move the simulator may choose either way.
  task automatic set_fc_reset(bit value);
    #0.001;
    fc_rst_n = value;
    fc_reset_mark = fc_cycle;
  endtask

  task automatic set_fc2_reset(bit value);
    #0.001;
    fc2_rst_n = value;
    fc2_reset_mark = fc2_cycle;
  endtask

  task automatic set_ring_reset(bit value);
    #0.001;
    ring_rst_n = value;
    ring_reset_mark = ring_cycle;
  endtask

  // MAC of each port

  fcx_frame mac_queue [2][$];
  fcx_frame mac_frame [2];
  int       mac_word [2];
  int       mac_idle [2];
  int       credit [2];
  bit       credit_track [2];
  bit       mac_hold [2];
  bit       mac_resume = 0;
  bit       idle_noise = 0;
  bit [1:0] mac_flood = '0;
  bit       flood_reset_seen = 0;
  bit       credit_untracked = 0;
  bit       outcome_free = 0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      mac_frame[p] = null;
      mac_word[p] = 0;
      mac_idle[p] = 0;
      credit[p] = SLOTS_PER_PORT;
      credit_track[p] = 0;
      mac_hold[p] = 1;
      rx_data[p] = '0;
      rx_byte_en[p] = '0;
    end
  end

  always @(posedge fc_clk) begin
    bit junk;

    // Resume at edge 5 after release, so that the first word is offered at edge 6, the first edge
    // at which the port must take it. Random words run from edge 4 after the fall to edge 3 after
    // the release, when the port must ignore them.
    junk = mac_resume && ((fc_rst_n === 1'b0 && fc_edges() >= 4) || (fc_rst_n === 1'b1 && fc_edges() <= 2));
    if (mac_resume && fc_rst_n === 1'b1 && fc_edges() >= 5) begin
      mac_resume = 0;
      for (int p = 0; p < 2; p++) begin
        credit[p] = SLOTS_PER_PORT;
        credit_track[p] = !credit_untracked;
        mac_idle[p] = 1000;
        mac_hold[p] = 0;
      end
    end

    // A flood of one-word frames runs until edge 5 after the next fc_rst_n release, so that the
    // last one is offered at edge 6
    if (mac_flood != 0 && fc_rst_n === 1'b0)
      flood_reset_seen = 1;
    if (flood_reset_seen && fc_rst_n === 1'b1 && fc_edges() > 5) begin
      mac_flood = '0;
      flood_reset_seen = 0;
    end

    for (int p = 0; p < 2; p++) begin
      bit        valid;
      bit        start;
      bit        last;
      bit        error;
      bit [63:0] data;
      bit [7:0]  enable;
      fcx_frame  frame;

      valid = 1'b0;
      start = 1'b0;
      last = 1'b0;
      error = 1'b0;
      data = fcx_random::next64();
      enable = 8'(fcx_random::next());

      // take the credit returned in the cycle that just ended
      if (rx_rrdy_req[p] === 1'b1 && credit_track[p]) begin
        credit[p]++;
        model.rrdy_seen(p, fc_cycle - 1);
        if (credit[p] > SLOTS_PER_PORT)
          fcx_log::error($sformatf("port %0d returned a credit that it never took", p));
      end
      if (fc_in_reset() && rx_rrdy_req[p] !== 1'b0)
        fcx_log::error($sformatf("rx%0d_rrdy_req is %b while fc_clk logic is in reset", p, rx_rrdy_req[p]));
      if (fc_rst_n === 1'b1 && fc_edges() > 8 && $isunknown(rx_rrdy_req[p]))
        fcx_log::error($sformatf("rx%0d_rrdy_req is unknown after reset", p));

      // start the next frame when it has credit
      if (mac_frame[p] == null && !mac_hold[p] && !junk && mac_queue[p].size() > 0)
        if (mac_idle[p] >= mac_queue[p][0].gap && (credit[p] > 0 || mac_queue[p][0].over_credit) &&
            fc_cycle >= mac_queue[p][0].start_at) begin
          mac_frame[p] = mac_queue[p].pop_front();
          mac_word[p] = 0;
          if (!mac_frame[p].over_credit)
            credit[p]--;
        end

      // drive one word
      frame = mac_frame[p];
      if (mac_flood[p]) begin
        valid = 1'b1;
        start = 1'b1;
        last = 1'b1;
        enable = 8'hff;
      end
      else if (junk) begin
        valid = fcx_random::chance(60);
        start = fcx_random::chance(25);
        last = fcx_random::chance(25);
        error = fcx_random::chance(10);
      end
      else if (frame != null && !frame.paused(mac_word[p], fc_cycle) &&
               !(mac_word[p] > 0 && fcx_random::chance(frame.hole_percent))) begin
        valid = 1'b1;
        start = (mac_word[p] == 0 && !frame.no_start) || mac_word[p] == frame.restart_word;
        last = mac_word[p] == frame.words() - 1;
        data = frame.word(mac_word[p]);
        enable = last ? frame.byte_enable(mac_word[p]) : 8'hff;
        error = last && frame.mac_error;
        if (mac_word[p] == 0 && !frame.unmodelled)
          model.frame_first_word(frame, fc_cycle);
        if (mac_word[p] == 2)
          frame.header_cycle = fc_cycle;
        if (mac_word[p] == 2 && !frame.unmodelled)
          model.frame_header(frame);
        if (last) begin
          if (!frame.unmodelled)
            void'(model.frame_ended(frame, fc_cycle));
          mac_frame[p] = null;
          mac_idle[p] = 0;
        end
        else
          mac_word[p]++;
      end
      else begin
        mac_idle[p]++;
        if (idle_noise) begin
          start = fcx_random::chance(20);
          last = fcx_random::chance(20);
          error = fcx_random::chance(20);
        end
      end

      rx_valid[p] <= valid;
      rx_start[p] <= start;
      rx_end[p] <= last;
      rx_error[p] <= error;
      rx_data[p] <= data;
      rx_byte_en[p] <= enable;
    end
  end

  function automatic void send(fcx_frame frame);
    mac_queue[frame.port].push_back(frame);
  endfunction

  function automatic bit mac_idle_now();
    return mac_queue[0].size() == 0 && mac_queue[1].size() == 0 && mac_frame[0] == null && mac_frame[1] == null;
  endfunction

  // Write cache

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_BURSTS} ready_mode_t;

  ready_mode_t wc_mode = READY_ALWAYS;
  int          wc_percent = 100;
  bit          wc_waiting = 0;
  bit [63:0]   wc_held_addr;
  bit [127:0]  wc_held_data;
  bit [15:0]   wc_held_enable;
  longint      wc_valid_since = 0;
  int          wc_burst_count = 0;
  longint      beats_taken = 0;
  longint      wc_release_cycle = -1;
  longint      wc_beat_limit = -1;

  function automatic bit next_ready(ready_mode_t mode, int percent, ref int burst_count);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return fcx_random::chance(percent);
      READY_LOW:    return 1'b0;
      default: begin
        burst_count++;
        return (burst_count % 40) < 24;
      end
    endcase
  endfunction

  bit fc_reset_applied = 1;

  always @(posedge fc_clk) begin
    longint cycle;

    cycle = fc_cycle - 1;

    // clear the model's egress at edge 4 after the fall, once no transfer can take place
    if (fc_rst_n === 1'b0 && fc_edges() >= 4 && !fc_reset_applied) begin
      model.fc_reset();
      fc_reset_applied = 1;
    end

    if (fc_in_reset() && wc_valid !== 1'b0)
      fcx_log::error($sformatf("wc_valid is %b while fc_clk logic is in reset", wc_valid));
    if (fc_rst_n === 1'b1 && fc_edges() > 8 && $isunknown(wc_valid))
      fcx_log::error("wc_valid is unknown after reset");

    // a beat on the pins carries a whole aligned address and some lanes
    if (wc_valid === 1'b1 && fc_judged && (wc_addr[3:0] !== 4'h0 || $isunknown(wc_addr) || $isunknown(wc_byte_en) ||
                                          wc_byte_en == 16'h0))
      fcx_log::error($sformatf("partial beat on wc_*: addr %h be %h", wc_addr, wc_byte_en));

    if (wc_valid === 1'b1 && fc_judged && !fc_in_reset()) begin
      if (!wc_waiting) begin
        wc_valid_since = cycle;
        if (!outcome_free)
          model.beat_presented(wc_addr, wc_data, wc_byte_en, cycle);
      end
      else if (wc_addr !== wc_held_addr || wc_data !== wc_held_data || wc_byte_en !== wc_held_enable)
        fcx_log::error($sformatf("wc beat changed while it waited for wc_ready: addr %h to %h", wc_held_addr, wc_addr));
      if (wc_ready) begin
        if (!outcome_free)
          model.beat(wc_addr, wc_data, wc_byte_en, cycle, wc_valid_since);
        beats_taken++;
        wc_waiting = 0;
      end
      else begin
        wc_waiting = 1;
        wc_held_addr = wc_addr;
        wc_held_data = wc_data;
        wc_held_enable = wc_byte_en;
      end
    end
    else begin
      if (wc_waiting && fc_rst_n === 1'b1)
        fcx_log::error("wc_valid fell before its beat was taken");
      wc_waiting = 0;
    end

    // hold wc_ready low until a chosen cycle, so that a waiting beat is taken exactly then, or once
    // beats_taken reaches a limit, so that a frame stops after a chosen beat
    if (wc_release_cycle >= 0)
      wc_ready <= fc_cycle >= wc_release_cycle;
    else if (wc_beat_limit >= 0)
      wc_ready <= beats_taken < wc_beat_limit;
    else
      wc_ready <= next_ready(wc_mode, wc_percent, wc_burst_count);
  end

  // Exchange processor taking events

  ready_mode_t evt_mode = READY_ALWAYS;
  int          evt_percent = 100;
  bit          evt_waiting = 0;
  bit [63:0]   evt_held;
  int          evt_burst_count = 0;

  always @(posedge fc_clk2) begin
    if (fc2_in_reset() && evt_valid !== 1'b0)
      fcx_log::error($sformatf("evt_valid is %b while fc_clk2 logic is in reset", evt_valid));
    if (fc2_rst_n === 1'b1 && fc2_edges() > 8 && $isunknown(evt_valid))
      fcx_log::error("evt_valid is unknown after reset");

    if (evt_valid === 1'b1 && fc2_judged && !fc2_in_reset()) begin
      if (evt_waiting && evt_data !== evt_held)
        fcx_log::error($sformatf("event changed from %h to %h while it waited for evt_ready", evt_held, evt_data));
      if (evt_ready) begin
        if (!outcome_free)
          model.event_seen(evt_data, fc_cycle);
        evt_waiting = 0;
      end
      else begin
        evt_waiting = 1;
        evt_held = evt_data;
      end
    end
    else begin
      if (evt_waiting && fc2_rst_n === 1'b1)
        fcx_log::error("evt_valid fell before its event was taken");
      evt_waiting = 0;
    end

    evt_ready <= next_ready(evt_mode, evt_percent, evt_burst_count);
  end

  // Ring controller

  bit          ring_send_valid[$];
  bit [7:0]    ring_send_data[$];
  bit          ring_send_first[$];
  bit          ring_send_last[$];
  longint      ring_first_sent = 0;
  longint      ring_last_sent = 0;
  bit [63:0]   ring_packets[$];
  longint      ring_packet_cycle[$];
  bit [7:0]    ring_bytes[$];
  longint      ring_byte_cycle = 0;
  bit          ring_cut_allowed = 0;
  bit          ring_send_in_reset = 0;
  int          ring_timeouts = 0;
  int          ring_launch_phase = -1;
  int          ring_launch_half = -1;
  int          ring_launch_nearest = -1;
  int          ring_launches = 0;
  longint      ring_first_sent_fc = 0;

  always @(posedge ring_clk) begin
    longint cycle;
    bit     sending;

    cycle = ring_cycle - 1;

    // collect packets from ring_out
    if (ring_in_reset() && ring_out_valid !== 1'b0)
      fcx_log::error($sformatf("ring_out_valid is %b while ring_clk logic is in reset", ring_out_valid));
    if (ring_rst_n === 1'b1 && ring_edges() > 8 && $isunknown(ring_out_valid))
      fcx_log::error("ring_out_valid is unknown after reset");
    if (ring_out_valid === 1'b1 && ring_judged) begin
      if (ring_bytes.size() == 0)
        ring_byte_cycle = cycle;
      ring_bytes.push_back(ring_out_data);
      if (ring_bytes.size() == 8) begin
        bit [63:0] packet;
        packet = '0;
        foreach (ring_bytes[i])
          packet[63 - 8*i -: 8] = ring_bytes[i];
        ring_packets.push_back(packet);
        ring_packet_cycle.push_back(ring_byte_cycle);
        ring_bytes.delete();
      end
    end
    else if (ring_bytes.size() != 0) begin
      if (!ring_cut_allowed && ring_judged)
        fcx_log::error($sformatf("ring_out packet broken after %0d bytes", ring_bytes.size()));
      ring_bytes.delete();
    end

    // Drive ring_in from edge 5 after release, so that the first byte is offered at edge 6.
    sending = ring_send_valid.size() > 0 &&
              (ring_send_in_reset || (ring_rst_n === 1'b1 && ring_edges() >= 5));

    // hold a packet's first byte for a ring_clk edge at the chosen point of the fc_clk cycle
    if (sending && ring_launch_phase >= 0 && ring_send_first[0] && !ring_launch_edge())
      sending = 0;
    if (sending) begin
      ring_in_valid <= ring_send_valid.pop_front();
      ring_in_data <= ring_send_data.pop_front();
      if (ring_send_first.pop_front()) begin
        ring_first_sent = ring_cycle;
        ring_first_sent_fc = fc_cycle;
        ring_launches++;
      end
      if (ring_send_last.pop_front())
        ring_last_sent = ring_cycle;
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'(fcx_random::next());
    end
  end

  // Launch only on the chosen phase in the chosen half of the fc_clk2 cycle, and note the nearest
  // phase seen there for the report of a launch that never came
  function automatic bit ring_launch_edge();
    int phase = fc_phase_ps();

    if (fc2_half() != ring_launch_half)
      return 0;
    if (ring_launch_nearest < 0 || distance(phase, ring_launch_phase) < distance(ring_launch_nearest, ring_launch_phase))
      ring_launch_nearest = phase;
    return phase == ring_launch_phase;
  endfunction

  function automatic void ring_launch_at(int phase, int half);
    ring_launch_phase = phase;
    ring_launch_half = half;
    ring_launch_nearest = -1;
  endfunction

  function automatic void ring_queue(bit [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      ring_send_valid.push_back(1'b1);
      ring_send_data.push_back(packet[63 - 8*i -: 8]);
      ring_send_first.push_back(i == 0);
      ring_send_last.push_back(i == 7);
    end
  endfunction

  task automatic ring_send(bit [63:0] packet, output longint first_cycle);
    while (ring_send_valid.size() > 0)
      @(posedge ring_clk);
    ring_queue(packet);
    while (ring_send_valid.size() > 0)
      @(posedge ring_clk);
    first_cycle = ring_first_sent;
  endtask

  // Wait for the next packet on ring_out, or give up after a number of ring_clk cycles
  task automatic ring_receive(int max_cycles, output bit [63:0] packet, output longint cycle, output bit found);
    found = 0;
    for (int i = 0; i < max_cycles && ring_packets.size() == 0; i++)
      @(posedge ring_clk);
    if (ring_packets.size() > 0) begin
      packet = ring_packets.pop_front();
      cycle = ring_packet_cycle.pop_front();
      found = 1;
    end
  endtask

  // One request to this node and its response, served by one process so that every access shares
  // one copy of the code. With loose set, a missing or error response is taken without complaint,
  // because a reset is racing with the access.
  bit [7:0]  request_command[$];
  bit [15:0] request_address[$];
  bit [31:0] request_data[$];
  bit        request_loose[$];
  bit [7:0]  reply_command;
  bit [31:0] reply_data;
  int        requests_made = 0;
  int        requests_done = 0;

  initial begin : ring_server
    bit [63:0] packet;
    bit [7:0]  command;
    bit [15:0] address;
    bit        loose;
    longint    sent;
    longint    seen;
    bit        found;

    forever begin
      @(posedge ring_clk);
      if (request_command.size() > 0) begin
        command = request_command.pop_front();
        address = request_address.pop_front();
        loose = request_loose.pop_front();
        ring_send({8'h00, command, address, request_data.pop_front()}, sent);
        ring_receive(40, packet, seen, found);
        reply_command = 8'h00;
        reply_data = '0;
        if (!found) begin
          ring_timeouts++;
          if (!loose)
            fcx_log::error($sformatf("no ring response to command %h at %h", command, address));
        end
        else begin
          reply_command = packet[55:48];
          reply_data = packet[31:0];
          if (packet[63:56] != 8'h00 || packet[47:32] != address)
            fcx_log::error($sformatf("ring response %h does not answer command %h at %h", packet, command, address));
          if (!loose && seen - ring_last_sent > 12)
            fcx_log::error($sformatf("ring response to %h came %0d ring_clk cycles after the request", address,
                                     seen - ring_last_sent));
          if (reply_command != 8'h81 && reply_data != 0)
            fcx_log::error($sformatf("ring response %h carries data %h", reply_command, reply_data));
        end
        requests_done++;
      end
    end
  end

  task automatic ring_access(bit [7:0] command, bit [15:0] address, bit [31:0] data,
                             output bit [7:0] response, output bit [31:0] response_data, input bit loose = 0);
    int ticket;
    request_command.push_back(command);
    request_address.push_back(address);
    request_data.push_back(data);
    request_loose.push_back(loose);
    requests_made++;
    ticket = requests_made;
    while (requests_done < ticket)
      @(posedge ring_clk);
    response = reply_command;
    response_data = reply_data;
  endtask

  // Registers and context commands

  bit ctx_data_known = 1;

  // Register and context operations run in one process, and the tasks that tests call only queue
  // them. Every call site of a task is expanded in place, so this keeps the compiled bench small.
  typedef enum int {OP_READ, OP_WRITE, OP_EXPECT, OP_CHECK, OP_ARM, OP_CTX_READ, OP_ABORT} operation_t;

  operation_t  operation_kind[$];
  bit [15:0]   operation_address[$];
  bit [31:0]   operation_value[$];
  bit [31:0]   operation_mask[$];
  bit [127:0]  operation_word[$];
  bit [31:0]   operation_result;
  bit [127:0]  operation_result_word;
  int          operations_made = 0;
  int          operations_done = 0;

  task automatic operate(operation_t kind, bit [15:0] address, bit [31:0] value = 0, bit [31:0] mask = '1,
                         bit [127:0] word = '0);
    int ticket;
    operation_kind.push_back(kind);
    operation_address.push_back(address);
    operation_value.push_back(value);
    operation_mask.push_back(mask);
    operation_word.push_back(word);
    operations_made++;
    ticket = operations_made;
    while (operations_done < ticket)
      @(posedge ring_clk);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value);
    operate(OP_READ, address);
    value = operation_result;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    operate(OP_WRITE, address, value);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] want, bit [31:0] mask = 32'hffff_ffff);
    operate(OP_EXPECT, address, want, mask);
  endtask

  task automatic reg_check(bit [15:0] address);
    operate(OP_CHECK, address);
  endtask

  task automatic ctx_arm(int rx_id, context_t word);
    operate(OP_ARM, 16'(rx_id), 0, '1, word);
  endtask

  task automatic ctx_read(int rx_id, output bit [127:0] word);
    operate(OP_CTX_READ, 16'(rx_id));
    word = operation_result_word;
  endtask

  task automatic ctx_check(int rx_id);
    operate(OP_CTX_READ, 16'(rx_id));
  endtask

  task automatic ctx_abort(int rx_id);
    operate(OP_ABORT, 16'(rx_id));
  endtask

  task automatic port_enable_write(bit [1:0] value);
    reg_write(REG_PORT_ENABLE, {30'b0, value});
    model.port_enable = value;
  endtask

  task automatic server_read(bit [15:0] address, output bit [31:0] value);
    bit [7:0] response;
    ring_access(RING_READ, address, 32'h0, response, value);
    if (response != RING_READ_RESP)
      fcx_log::error($sformatf("READ of %h answered %h", address, response));
  endtask

  task automatic server_write(bit [15:0] address, bit [31:0] value);
    bit [7:0]  response;
    bit [31:0] data;
    ring_access(RING_WRITE, address, value, response, data);
    if (response != RING_WRITE_RESP)
      fcx_log::error($sformatf("WRITE of %h answered %h", address, response));
  endtask

  // Post a context command and poll until it has finished
  task automatic server_command(int op, int rx_id);
    bit [31:0] status;
    server_write(REG_CTX_CMD, {7'b0, 9'(rx_id), 14'b0, 2'(op)});
    for (int i = 0; i < 50; i++) begin
      server_read(REG_CTX_STATUS, status);
      if (!status[0])
        break;
    end
    if (status[0])
      fcx_log::error($sformatf("context command %0d on rx_id %0d still busy", op, rx_id));
    if (status[2])
      fcx_log::error($sformatf("context command %0d on rx_id %0d was refused", op, rx_id));
  endtask

  initial begin : operation_server
    operation_t kind;
    bit [15:0]  address;
    bit [31:0]  value;
    bit [31:0]  mask;
    bit [127:0] word;
    bit [31:0]  seen;
    int         rx_id;

    forever begin
      @(posedge ring_clk);
      if (operation_kind.size() > 0) begin
        kind = operation_kind.pop_front();
        address = operation_address.pop_front();
        value = operation_value.pop_front();
        mask = operation_mask.pop_front();
        word = operation_word.pop_front();
        rx_id = int'(address);
        case (kind)
          OP_READ:
            server_read(address, operation_result);
          OP_WRITE: begin
            server_write(address, value);
            if (address == REG_SLOTS_FREE)
              model.slots_free_written(value);
          end
          OP_EXPECT, OP_CHECK: begin
            if (kind == OP_CHECK)
              value = model.register_value(address, mask);
            server_read(address, seen);
            if ((seen & mask) !== (value & mask))
              fcx_log::error($sformatf("register %h reads %h, expected %h (mask %h)", address, seen, value, mask));
            operation_result = seen;
          end
          OP_ARM: begin
            for (int i = 0; i < 4; i++)
              if (!ctx_data_known || model.ctx_data[i] != word[32*i +: 32]) begin
                server_write(REG_CTX_DATA + 16'(4*i), word[32*i +: 32]);
                model.ctx_data[i] = word[32*i +: 32];
              end
            ctx_data_known = 1;
            server_command(CMD_ARM, rx_id);
            model.arm(rx_id, word);
          end
          OP_CTX_READ: begin
            server_command(CMD_READ, rx_id);
            for (int i = 0; i < 4; i++) begin
              server_read(REG_CTX_DATA + 16'(4*i), seen);
              word[32*i +: 32] = seen;
              model.ctx_data[i] = seen;
            end
            model.check_context(rx_id, word);
            operation_result_word = word;
          end
          default: begin
            model.abort_begin(rx_id);

            // ACCOUNTs of frames already out may still wait for event entries
            if (evt_mode != READY_ALWAYS || model.done_cycle.size() > 0 &&
                fc_cycle - model.done_cycle[model.done_cycle.size() - 1] < 200)
              model.abort_in_flight(rx_id);
            for (int p = 0; p < 2; p++) begin
              if (mac_frame[p] != null && int'(mac_frame[p].rx_id()) == rx_id) begin
                model.abort_in_flight(rx_id);
                if (mac_word[p] > 0)
                  mac_frame[p].held_at_abort = 1;
              end
              for (int i = 0; i < mac_queue[p].size(); i++)
                if (int'(mac_queue[p][i].rx_id()) == rx_id)
                  model.abort_in_flight(rx_id);
            end
            model.expect_aborted(rx_id);
            server_command(CMD_ABORT, rx_id);
            model.abort_done(rx_id);
          end
        endcase
        operations_done++;
      end
    end
  end

  function automatic context_t new_context(int port, bit [63:0] host, int burst);
    context_t word = '0;
    word.host_addr = host;
    word.burst_len = 24'(burst);
    word.valid = 1'b1;
    word.port = 1'(port);
    return word;
  endfunction

  function automatic bit [63:0] random_host(int alignment);
    bit [63:0] host = fcx_random::next64();
    host[63:60] = 4'h0;
    host[3:0] = 4'(alignment);
    return host;
  endfunction

  task automatic arm(int rx_id, int port, int burst, int alignment = -1);
    if (alignment < 0)
      alignment = fcx_random::range(0, 15);
    ctx_arm(rx_id, new_context(port, random_host(alignment), burst));
  endtask

  // Waiting and checking

  task automatic wait_fc(int cycles);
    repeat (cycles) @(posedge fc_clk);
  endtask

  task automatic phase(string text);
    $display("[%0t] phase: %s", $realtime, text);
  endtask

  function automatic bit all_quiet();
    return mac_idle_now() && model.frames_pending() == 0 && model.events_pending() == 0 &&
           credit[0] == SLOTS_PER_PORT && credit[1] == SLOTS_PER_PORT;
  endfunction

  // Wait until every frame and event that the model expects is through and every credit is back
  task automatic drain(string what, int max_cycles = 30000);
    int waited = 0;
    while (!all_quiet() && waited < max_cycles) begin
      @(posedge fc_clk);
      waited++;
    end
    wait_fc(64);
    if (!all_quiet()) begin
      fcx_log::error($sformatf("%s did not drain in %0d cycles: credits %0d and %0d, %0d frames queued at the MAC",
                               what, max_cycles, credit[0], credit[1], mac_queue[0].size() + mac_queue[1].size()));
      model.report_pending();
    end
    model.settle();
  endtask

  // Wait until the frames of one exchange are out and its events are through, so that later
  // frames see its flags
  task automatic wait_events(int rx_id, bit with_frames = 1, int max_cycles = 20000);
    int waited = 0;
    while ((model.events_pending_for(rx_id) != 0 || !mac_idle_now() || (with_frames && model.frames_pending() != 0)) &&
           waited < max_cycles) begin
      @(posedge fc_clk);
      waited++;
    end
    if (model.events_pending_for(rx_id) != 0 || (with_frames && model.frames_pending() != 0))
      fcx_log::error($sformatf("frames and events of rx_id %0d did not come in %0d cycles", rx_id, max_cycles));
    wait_fc(8);
  endtask

  task automatic wait_frames_out(int max_cycles = 20000);
    int waited = 0;
    while ((!mac_idle_now() || model.frames_pending() != 0 || credit[0] != SLOTS_PER_PORT ||
            credit[1] != SLOTS_PER_PORT) && waited < max_cycles) begin
      @(posedge fc_clk);
      waited++;
    end
    if (waited >= max_cycles)
      fcx_log::error($sformatf("frames did not leave in %0d cycles", max_cycles));
  endtask

  task automatic check_counters();
    for (int p = 0; p < 2; p++) begin
      reg_check(REG_FRAMES + 16'(4*p));
      reg_check(REG_NOT_KEPT + 16'(4*p));
      reg_check(REG_DISCARDS + 16'(4*p));
      reg_check(REG_EMPTY_RUNT + 16'(4*p));
    end
    reg_check(REG_SLOTS_FREE);
    reg_check(REG_EVQ_COUNT);
    check_account_drops();
  endtask

  task automatic check_account_drops();
    bit [31:0] value;
    reg_read(REG_ACCOUNT_DROPS, value);
    if (value < model.account_drops_low || value > model.account_drops_high)
      fcx_log::error($sformatf("ACCOUNT_DROPS reads %0d, expected %0d to %0d", value, model.account_drops_low,
                               model.account_drops_high));
  endtask

  // Resets

  // Drop the chosen resets for a length of time and raise them again, telling the model and the
  // bench's agents what each domain loses
  task automatic pulse_resets(bit fc, bit fc2, bit ring, real length_ns = 50.0);
    if (fc) begin
      set_fc_reset(1'b0);
      model.fc_reset_begin();
      fc_reset_applied = 0;
      mac_resume = 1;
      for (int p = 0; p < 2; p++) begin
        mac_hold[p] = 1;
        mac_frame[p] = null;
        credit_track[p] = 0;
      end
    end
    if (fc2) begin
      set_fc2_reset(1'b0);
      model.fc2_reset(fc_cycle);
      ctx_data_known = 1;
    end
    if (ring) begin
      set_ring_reset(1'b0);
      ring_cut_allowed = 1;
      ring_send_valid.delete();
      ring_send_data.delete();
      ring_send_first.delete();
      ring_send_last.delete();
    end

    #(length_ns);

    if (fc)
      set_fc_reset(1'b1);
    if (fc2)
      set_fc2_reset(1'b1);
    if (ring)
      set_ring_reset(1'b1);

    if (ring) begin
      while (ring_edges() < 5)
        @(posedge ring_clk);
      ring_cut_allowed = 0;
    end
    if (fc)
      while (fc_edges() < 6)
        @(posedge fc_clk);
  endtask

  // After fc2_rst_n rises, poll until the sweep is over. Frames are held back around the end of the
  // sweep, because a header that arrives in the poll's blind spot may meet either state.
  task automatic wait_fc2_up(bit hold_frames = 1);
    bit [7:0]  response;
    bit [31:0] status;
    bit        done = 0;
    int        polls = 0;

    while (fc2_edges() < 200)
      @(posedge fc_clk2);
    if (hold_frames) begin
      mac_hold[0] = 1;
      mac_hold[1] = 1;
    end
    while (fc2_edges() < 256)
      @(posedge fc_clk2);
    while (!done && polls < 40) begin
      ring_access(RING_READ, REG_CTX_STATUS, 32'h0, response, status, 1);
      polls++;
      if (response == RING_READ_RESP && !status[1] && !status[0])
        done = 1;
      else if (response != RING_READ_RESP && response != RING_READ_ERR)
        fcx_log::error($sformatf("CTX_STATUS read during the sweep answered %h", response));
    end
    if (!done)
      fcx_log::error("the context sweep did not end");
    model.fc2_came_up();
    if (hold_frames) begin
      mac_hold[0] = 0;
      mac_hold[1] = 0;
    end
  endtask

  task automatic power_up();
    phase("power-up reset");
    model.reset_all();
    model.fc2_up = 0;
    model.fc2_epoch = 1;

    // Drop the resets after time 0, so that the synchronizers see a falling edge as at power-up.
    #0.2;
    set_fc_reset(1'b0);
    set_fc2_reset(1'b0);
    set_ring_reset(1'b0);
    #(60.0 + real'(fcx_random::range(0, 20)));
    set_fc_reset(1'b1);
    #(real'(fcx_random::range(1, 7)));
    set_fc2_reset(1'b1);
    #(real'(fcx_random::range(1, 13)));
    set_ring_reset(1'b1);
    while (fc_edges() < 5)
      @(posedge fc_clk);
    for (int p = 0; p < 2; p++) begin
      credit[p] = SLOTS_PER_PORT;
      credit_track[p] = 1;
      mac_idle[p] = 1000;
    end
    while (ring_edges() < 5)
      @(posedge ring_clk);
    wait_fc2_up(0);
    for (int p = 0; p < 2; p++)
      mac_hold[p] = 0;
    reg_check(REG_ID);
  endtask

  // Watchdog and verdict

  always @(posedge fc_clk) begin
    if (fc_cycle > cycle_limit) begin
      fcx_log::error($sformatf("watchdog: run %s passed %0d fc_clk cycles", test_name, cycle_limit));
      finish_run();
    end
    if (fcx_log::errors >= fcx_log::max_errors) begin
      $display("stopping after %0d mismatches", fcx_log::errors);
      finish_run();
    end
  end

  function automatic void finish_run();
    if (model.frame_latency_misses > 0)
      fcx_log::error($sformatf("%0d frames had their first beat later than cycle %0d after rx_end, the worst at %0d",
                               model.frame_latency_misses, model.frame_latency_limit, model.max_frame_latency));
    if (model.rrdy_latency_misses > 0)
      fcx_log::error($sformatf("%0d credits came later than %0d cycles, plus one for each credit ahead, after the last beat, the worst at %0d",
                               model.rrdy_latency_misses, model.rrdy_latency_limit, model.max_rrdy_miss));
    $display("run %s, seed %0d: %0d fc_clk cycles, %0d frames delivered, %0d events, %0d mismatches",
             test_name, seed, fc_cycle, model.delivered_frames, model.events_seen, fcx_log::errors);
    if (fcx_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  function automatic void figure_int(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  `include "fcx_tb_tests.svh"

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", fcx_log::max_errors));
    full_sweeps = $test$plusargs("sweeps=full");
    fcx_random::seed(seed);
    model = new();
    $display("run %s, seed %0d, fc_clk period %0.6f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "lengths":   test_lengths();
      "errors":    test_errors();
      "limits":    test_limits();
      "ring":      test_ring();
      "aborts":    test_aborts();
      "resets":    test_resets();
      "crossings": test_crossings();
      "random":    test_random();
      "review":    test_review();
      default:     fcx_log::error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
