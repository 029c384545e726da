// Bench runs

  // Frame helpers

  function automatic fcx_frame data_frame(int port, int rx_id, longint offset, int length, int gap = 0,
                                          string label = "", int seq_id = -1);
    fcx_frame frame;
    if (seq_id < 0)
      seq_id = fcx_random::range(0, 255);
    frame = fcx_frame::data_frame(port, rx_id, 32'(offset), length, seq_id);
    frame.gap = gap;
    frame.label = label;
    return frame;
  endfunction

  function automatic void send_data(int port, int rx_id, longint offset, int length, int gap = 0,
                                    string label = "");
    send(data_frame(port, rx_id, offset, length, gap, label));
  endfunction

  // Send a whole exchange as frames of one size, in order
  function automatic void send_exchange(int port, int rx_id, int frame_length, int frames, int gap = 0);
    for (int i = 0; i < frames; i++)
      send_data(port, rx_id, longint'(i) * frame_length, frame_length, gap);
  endfunction

  function automatic void set_ready(ready_mode_t mode, int percent = 100);
    wc_mode = mode;
    wc_percent = percent;
  endfunction

  function automatic void set_event_ready(ready_mode_t mode, int percent = 100);
    evt_mode = mode;
    evt_percent = percent;
  endfunction

  task automatic wait_mac_idle(int extra = 0);
    while (!mac_idle_now())
      @(posedge fc_clk);
    wait_fc(extra);
  endtask

  // Payload rate from the frames that follow the first sixteen
  function automatic real payload_rate(int skip);
    int     last = model.done_cycle.size() - 1;
    longint bytes = 0;
    longint cycles;
    if (last <= skip)
      return 0.0;
    for (int i = skip + 1; i <= last; i++)
      bytes += model.done_bytes[i];
    cycles = model.done_cycle[last] - model.done_cycle[skip];
    return real'(bytes) * 8.0 / (real'(cycles) * period_ns);
  endfunction

  // workload: both ports stream full frames against credit

  task automatic stream_full_frames(int first_rx_id, int contexts, int frames_per_context);
    phase($sformatf("arm %0d exchanges on each port with random host alignment", contexts));
    for (int c = 0; c < contexts; c++)
      for (int p = 0; p < 2; p++)
        arm(first_rx_id + c + contexts * p, p, frames_per_context * SLOT_BYTES);
    phase("stream full-size frames back to back on both ports");
    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    for (int i = 0; i < frames_per_context; i++)
      for (int c = 0; c < contexts; c++)
        for (int p = 0; p < 2; p++)
          send_data(p, first_rx_id + c + contexts * p, longint'(i) * SLOT_BYTES, SLOT_BYTES);
    drain("full-frame stream", 200000);
  endtask

  task automatic test_workload();
    real rate;

    model.measure_rrdy_latency = 1;
    stream_full_frames(100, 4, 16);
    rate = payload_rate(15);
    phase($sformatf("%0d frames delivered, %0.2f Gbit/s of payload after the first 16", model.done_cycle.size(), rate));
    if (model.done_cycle.size() < 116)
      fcx_log::error($sformatf("only %0d frames delivered", model.done_cycle.size()));
    if (rate < 108.8)
      fcx_log::error($sformatf("payload rate %0.2f Gbit/s is below 108.8", rate));
    figure("bench_payload_gbps", rate);
    figure("payload_gbps", rate);
    figure_int("rrdy_latency_cycles", model.max_rrdy_latency);
    model.measure_rrdy_latency = 0;

    phase("check counters and two contexts");
    check_counters();
    ctx_check(100);
    ctx_check(107);
  endtask

  // latency: one frame at a time

  // Send one frame alone, starting in the chosen parity of fc_clk, and wait until its credit is back
  task automatic lone_frame(fcx_frame frame, int parity);
    while ((fc_cycle % 2) != parity)
      @(posedge fc_clk);
    send(frame);
    wait_frames_out(4000);
    wait_fc(2);
  endtask

  task automatic short_payload_sweep(int rx_id_base, bit both_ports);
    int lengths[] = '{1, 2, 4, 7, 8, 9, 12, 15, 16, 17, 23, 24, 25, 31, 32, 33, 39, 40, 41, 48, 56, 63, 64, 65, 72, 80};
    longint offset[2] = '{0, 0};

    foreach (lengths[l])
      for (int alignment = 0; alignment < 16; alignment++) begin
        int port = both_ports ? (alignment + l) % 2 : 0;
        int parity = (alignment / 2 + l) % 2;
        lone_frame(data_frame(port, rx_id_base + port, offset[port] + alignment, lengths[l]), parity);
        offset[port] += 128;
      end
  endtask

  // Send a lone frame of each payload length from first to last on both ports, starting in both
  // parities of fc_clk, each at its own host alignment, and count per port the lengths whose first
  // beat comes in the worst cycle of all
  task automatic length_sweep(int first, int last);
    int     latency[2][SLOT_BYTES + 1];
    longint offset[2] = '{4 << 20, 4 << 20};
    int     worst = -1;

    for (int length = first; length <= last; length++)
      for (int p = 0; p < 2; p++) begin
        latency[p][length] = -1;
        for (int parity = 0; parity < 2; parity++) begin
          int       alignment = (5 * length + 3 * p + 7 * parity) % 16;
          fcx_frame frame = data_frame(p, 200 + p, offset[p] + alignment, length);
          lone_frame(frame, parity);
          if (frame.first_beat_cycle - frame.end_cycle > latency[p][length])
            latency[p][length] = int'(frame.first_beat_cycle - frame.end_cycle);
          offset[p] += (length + 31) / 16 * 16;
        end
        if (latency[p][length] > worst)
          worst = latency[p][length];
        if (length % 512 == 0 && p == 1)
          phase($sformatf("payloads up to %0d bytes measured, worst %0d cycles", length, worst));
      end

    // count and list the lengths that reach the worst cycle
    for (int p = 0; p < 2; p++) begin
      int    count = 0;
      int    from = -1;
      string ranges = "";
      for (int length = first; length <= last + 1; length++) begin
        bit hit = length <= last && latency[p][length] == worst;
        if (hit) begin
          count++;
          if (from < 0)
            from = length;
        end
        else if (from >= 0) begin
          ranges = {ranges, either(ranges == "", "", " "), from == length - 1 ? $sformatf("%0d", from) :
                    $sformatf("%0d-%0d", from, length - 1)};
          from = -1;
        end
      end
      $display("latency port %0d: %0d of %0d payload lengths reach cycle %0d: %s", p, count, last - first + 1, worst,
               ranges);
    end
  endtask

  // lengths: every payload length alone, outside the sign-off runs because it takes about 12 s
  task automatic test_lengths();
    phase("arm one exchange on each port");
    for (int p = 0; p < 2; p++)
      ctx_arm(200 + p, new_context(p, random_host(0), 24'hff_ffff));
    model.measure_frame_latency = 1;
    set_ready(READY_ALWAYS);

    phase("every payload length from 1 to 2,048 bytes, both ports and both write phases");
    cycle_limit = 2500000;
    length_sweep(1, SLOT_BYTES);

    phase($sformatf("frame latency %0d to %0d cycles", model.min_frame_latency, model.max_frame_latency));
    figure_int("frame_latency_cycles", model.max_frame_latency);
    model.measure_frame_latency = 0;
    drain("lengths frames");
    check_counters();
  endtask

  task automatic test_latency();
    longint offset;

    phase("arm one exchange on each port and a second in the same bank");
    for (int p = 0; p < 2; p++) begin
      ctx_arm(200 + p, new_context(p, random_host(0), 24'hff_ffff));
      ctx_arm(202 + p, new_context(p, random_host(0), 24'hff_ffff));
    end
    model.measure_frame_latency = 1;
    model.measure_rrdy_latency = 1;
    set_ready(READY_ALWAYS);

    phase("payloads of 1 to 80 bytes, every host alignment, both ports and write phases");
    short_payload_sweep(200, 1);

    phase("full-size frames at every host alignment on both ports");
    offset = 1 << 20;
    for (int alignment = 0; alignment < 16; alignment++)
      for (int p = 0; p < 2; p++) begin
        lone_frame(data_frame(p, 200 + p, offset + alignment, SLOT_BYTES), alignment % 2);
        offset += 4096;
      end

    phase("shortest frame whose LOOKUP meets the write-back of the frame before");
    offset = 2 << 20;
    for (int delay = 0; delay < 12; delay++)
      for (int same = 0; same < 2; same++) begin
        send_data(0, 200, offset, 48);
        wait_frames_out(2000);
        wait_fc(delay);
        send_data(delay % 2, same ? 200 + delay % 2 : 202 + delay % 2, offset + 64, 8);
        wait_frames_out(2000);
        wait_fc(2);
        offset += 128;
      end

    phase("payloads of 129 to 144 bytes, whose last line is in line 0's bank, both ports and write phases");
    length_sweep(129, 144);

    phase($sformatf("frame latency %0d to %0d cycles, R_RDY latency up to %0d cycles",
                    model.min_frame_latency, model.max_frame_latency, model.max_rrdy_latency));
    figure_int("frame_latency_cycles", model.max_frame_latency);
    figure_int("rrdy_latency_cycles", model.max_rrdy_latency);
    model.measure_frame_latency = 0;
    model.measure_rrdy_latency = 0;
    drain("latency frames");
    check_counters();
  endtask

  // errors: every way a frame can fail

  function automatic fcx_frame header_variant(int port, int rx_id, string what);
    fcx_frame frame = data_frame(port, rx_id, 0, 32, 0, what);
    bit [23:0] control = frame.f_ctl();
    case (what)
      "R_CTL 0x06":        frame.set_byte(0, 8'h06);
      "R_CTL 0x22":        frame.set_byte(0, 8'h22);
      "TYPE 0x01":         frame.set_byte(8, 8'h01);
      "TYPE 0x05":         frame.set_byte(8, 8'h05);
      "exchange context":  frame.set_f_ctl(control | 24'h80_0000);
      "no offset":         frame.set_f_ctl(control & ~24'h8);
      "DF_CTL 0x40":       frame.set_byte(13, 8'h40);
      default:             ;
    endcase
    return frame;
  endfunction

  function automatic fcx_frame raw_frame(int port, int size, string label);
    fcx_frame frame = data_frame(port, 20, 0, 64, 0, label);
    while (frame.bytes.size() > size)
      void'(frame.bytes.pop_back());
    return frame;
  endfunction

  // Hold none to seven frames of each port behind a low wc_ready, then send a frame that fails its
  // check, so that the failing frame is judged in each slot of each port while the frames ahead of it
  // wait. The three failures are caught on the context's valid bit, on its burst length and on the
  // frame's own length.
  task automatic failed_check_behind_queued();
    string    kinds[] = '{"never armed", "past the end of the burst", "2,049-byte payload"};
    int       codes[] = '{ERR_NOT_ARMED, ERR_OFFSET, ERR_TOO_LONG};
    longint   offset[2] = '{0, 0};
    fcx_frame frame;

    finding("slot_failed_check_behind_queued",
            "a frame that fails its check behind none to seven frames held by wc_ready, on both ports");
    for (int p = 0; p < 2; p++) begin
      arm(36 + p, p, 1 << 20);
      arm(38 + p, p, 1000);
      arm(40 + p, p, 1 << 20);
    end

    foreach (kinds[kind])
      for (int held = 0; held < SLOTS_PER_PORT; held++) begin
        int mark = model.seen_log.size();
        int rx_id[2];

        phase($sformatf("%s, behind %0d held frames on each port", kinds[kind], held));
        set_ready(READY_LOW);
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < held; i++) begin
            send_data(p, 36 + p, offset[p], 32, 0, "held by wc_ready");
            offset[p] += 32;
          end
          case (kind)
            0: begin
              rx_id[p] = 302 + p;
              frame = data_frame(p, rx_id[p], 0, 32, 0, kinds[kind]);
            end
            1: begin
              rx_id[p] = 38 + p;
              frame = data_frame(p, rx_id[p], 990, 20, 0, kinds[kind]);
            end
            default: begin
              rx_id[p] = 40 + p;
              frame = data_frame(p, rx_id[p], 0, 2049, 0, kinds[kind]);
            end
          endcase
          send(frame);
        end

        // let both failing frames be judged while the frames ahead still wait
        wait_mac_idle(100);
        set_ready(READY_RANDOM, 70);
        for (int p = 0; p < 2; p++) begin
          send_data(p, 36 + p, offset[p], 32, 0, "behind the failed frame");
          offset[p] += 32;
        end
        drain($sformatf("%s behind %0d held frames", kinds[kind], held), 8000);

        for (int p = 0; p < 2; p++)
          if (events_of(rx_id[p], EVT_ERROR, codes[kind], mark) != 1)
            fcx_log::error($sformatf("port %0d, %s behind %0d held frames: %0d ERROR events of code %0d, expected 1",
                                     p, kinds[kind], held, events_of(rx_id[p], EVT_ERROR, codes[kind], mark),
                                     codes[kind]));
      end

    for (int p = 0; p < 2; p++) begin
      ctx_check(36 + p);
      ctx_check(38 + p);
      ctx_check(40 + p);
    end
  endtask

  // credit overrun: CREDIT_OVERRUN_p in SLOTS_FREE

  longint overrun_offset[2] = '{131072, 131072};
  int     overrun_phase = -1;
  int     overrun_half = -1;

  // Check every bit of SLOTS_FREE against the given free slots and the model's overrun bits
  task automatic slots_expect(int free0, int free1);
    reg_expect(REG_SLOTS_FREE, model.slots_free(free0, free1));
  endtask

  task automatic overrun_clear(bit [1:0] bits);
    reg_write(REG_SLOTS_FREE, {14'b0, bits, 16'b0});
  endtask

  // Hold every slot of the chosen ports behind a low wc_ready, so that the next frame there has no
  // credit
  task automatic hold_slots(bit [1:0] ports);
    set_ready(READY_LOW);
    for (int p = 0; p < 2; p++)
      if (ports[p])
        for (int i = 0; i < SLOTS_PER_PORT; i++) begin
          send_data(p, 34 + p, overrun_offset[p], 64, 0, "holding a slot");
          overrun_offset[p] += 64;
        end
    wait_mac_idle(40);
  endtask

  // Send one frame against no credit on each chosen port, starting in the same cycle, with
  // PORT_ENABLE set to the given value meanwhile, and read SLOTS_FREE while the slots are held
  task automatic overrun_frames(bit [1:0] ports, bit keep_held = 0, bit [1:0] enable = 2'b11);
    fcx_frame frame[2];

    hold_slots(ports);
    if (enable != model.port_enable)
      port_enable_write(enable);
    for (int p = 0; p < 2; p++)
      if (ports[p]) begin
        frame[p] = data_frame(p, 34 + p, 8192, 64, 0, "no credit");
        frame[p].over_credit = 1;
        send(frame[p]);
      end
    wait_mac_idle(60);
    if (ports == 2'b11 && frame[0].start_cycle != frame[1].start_cycle)
      fcx_log::error($sformatf("the overrun frames started in cycles %0d and %0d, not in one cycle",
                               frame[0].start_cycle, frame[1].start_cycle));
    slots_expect(ports[0] ? 0 : SLOTS_PER_PORT, ports[1] ? 0 : SLOTS_PER_PORT);
    if (enable != 2'b11)
      port_enable_write(2'b11);
    if (!keep_held) begin
      set_ready(READY_RANDOM, 70);
      drain("frames that held the slots for an overrun");
    end
  endtask

  task automatic release_slots(string what);
    set_ready(READY_RANDOM, 70);
    drain(what);
  endtask

  // Wait for a ring_clk edge well inside an fc_clk cycle, and keep its place in the fc_clk2 cycle
  // for every probe. The phase repeats exactly every 471 ring_clk cycles, because both periods are
  // whole picoseconds.
  task automatic choose_ring_phase();
    for (int i = 0; i < 100 && overrun_phase < 0; i++) begin
      @(posedge ring_clk);
      if (phase_inside(fc_phase_ps())) begin
        overrun_phase = fc_phase_ps();
        overrun_half = fc2_half();
      end
    end
    if (overrun_phase < 0)
      fcx_log::error("no ring_clk edge fell inside an fc_clk cycle");
    else
      fcx_log::note($sformatf("overrun probes start on ring_clk edges %0d ps after an fc_clk edge", overrun_phase));
  endtask

  // Send a READ, or a WRITE of 0x00010000, to SLOTS_FREE with its first byte on a ring_clk edge at
  // the chosen phase, and start a frame against no credit on port 0 a number of fc_clk cycles
  // after that edge. Return bit 16 as the READ returned it, or as a READ after the WRITE finds it.
  task automatic overrun_probe(bit write, int delay, output bit set);
    bit [7:0]  response;
    bit [31:0] value;
    int        launches;
    longint    start;
    fcx_frame  frame = data_frame(0, 34, 8192, 16, 0, "overrun probe");

    frame.over_credit = 1;
    set = 0;
    overrun_clear(2'b01);
    launches = ring_launches;
    ring_launch_at(overrun_phase, overrun_half);
    fork
      ring_access(write ? RING_WRITE : RING_READ, REG_SLOTS_FREE, write ? 32'h0001_0000 : 32'h0, response, value);
      begin
        for (int i = 0; i < 1000 && ring_launches == launches; i++)
          @(posedge ring_clk);
        ring_launch_phase = -1;
        if (ring_launches == launches)
          fcx_log::error($sformatf("no ring_clk edge came %0d ps after an fc_clk edge in 1,000 cycles (nearest %0d ps)",
                                   overrun_phase, ring_launch_nearest));
        start = ring_first_sent_fc + delay;
        frame.start_at = start;
        send(frame);
      end
    join
    if (response != (write ? RING_WRITE_RESP : RING_READ_RESP))
      fcx_log::error($sformatf("overrun probe %s answered %h", write ? "WRITE" : "READ", response));
    for (int i = 0; i < 1000 && frame.start_cycle < 0; i++)
      @(posedge fc_clk);
    wait_fc(8);
    if (frame.start_cycle != start)
      fcx_log::error($sformatf("overrun probe frame started in cycle %0d, not %0d", frame.start_cycle, start));
    if (write)
      reg_read(REG_SLOTS_FREE, value);
    set = value[16];
  endtask

  // Find the first frame offset that a READ misses, and the first that a clearing WRITE sent alike
  // leaves set. A binary search on READs finds the place, and a window around it is swept with
  // both accesses, so that each boundary is seen between two neighbouring offsets.
  task automatic overrun_race();
    int low = 24;
    int high = 260;
    bit seen;
    bit read_set[int];
    bit write_set[int];
    int read_first = -1;
    int write_first = -1;
    bit read_order = 1;
    bit write_order = 1;
    bit ends_found = 0;

    finding("overrun_set_clear_race",
            "a frame against no credit swept over fc_clk offsets against a READ and a clearing WRITE sent alike");
    hold_slots(2'b01);
    choose_ring_phase();
    overrun_probe(0, low, seen);
    if (!seen)
      fcx_log::error($sformatf("a READ missed an overrun frame that started %0d cycles after its first byte", low));
    else begin
      overrun_probe(0, high, seen);
      if (seen)
        fcx_log::error($sformatf("a READ saw an overrun frame that started %0d cycles after its first byte", high));
      else
        ends_found = 1;
    end
    if (ends_found) begin
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        overrun_probe(0, middle, seen);
        if (seen)
          low = middle;
        else
          high = middle;
      end

      phase($sformatf("sweep offsets %0d to %0d with a READ and a clearing WRITE at each", high - 3, high + 3));
      for (int delay = high - 3; delay <= high + 3; delay++) begin
        overrun_probe(0, delay, read_set[delay]);
        overrun_probe(1, delay, write_set[delay]);
        fcx_log::note($sformatf("offset %0d: the READ returns bit 16 as %0d, and the WRITE leaves it %0d", delay,
                                read_set[delay], write_set[delay]));
      end

      // each outcome must change once inside the window
      for (int delay = high - 3; delay <= high + 3; delay++) begin
        if (!read_set[delay] && read_first < 0)
          read_first = delay;
        if (read_first >= 0 && read_set[delay])
          read_order = 0;
        if (write_set[delay] && write_first < 0)
          write_first = delay;
        if (write_first >= 0 && !write_set[delay])
          write_order = 0;
      end
      if (read_first <= high - 3 || !read_order)
        fcx_log::error($sformatf("the READ sweep from offset %0d to %0d shows no single boundary", high - 3, high + 3));
      else if (write_first <= high - 3 || !write_order)
        fcx_log::error($sformatf("the WRITE sweep from offset %0d to %0d shows no single boundary", high - 3, high + 3));
      else if (read_first != write_first)
        fcx_log::error($sformatf("a READ misses the overrun from offset %0d, but a clearing WRITE leaves it set from offset %0d",
                                 read_first, write_first));
      else
        fcx_log::note($sformatf("a READ misses the overrun and a clearing WRITE leaves it set from offset %0d",
                                read_first));
    end
    overrun_clear(2'b11);
    release_slots("frames held for the overrun sweep");
    slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);
    reg_check(REG_NOT_KEPT);
  endtask

  task automatic credit_overrun_cases();
    finding("overrun_write_clear",
            "each CREDIT_OVERRUN bit cleared alone by its WRITE, both by 0x00030000, and WRITEs that change nothing");
    overrun_frames(2'b11, 1);
    reg_write(REG_SLOTS_FREE, 32'h0000_0000);
    slots_expect(0, 0);
    reg_write(REG_SLOTS_FREE, 32'hfffc_ffff);
    slots_expect(0, 0);
    reg_write(REG_ID, 32'h0003_0000);
    reg_write(REG_FRAMES + 4, 32'h0003_0000);
    slots_expect(0, 0);
    overrun_clear(2'b11);
    slots_expect(0, 0);
    release_slots("slots held for the WRITE cases");
    reg_check(REG_ID);
    reg_check(REG_FRAMES + 4);
    overrun_frames(2'b11, 1);
    overrun_clear(2'b01);
    slots_expect(0, 0);
    overrun_clear(2'b10);
    slots_expect(0, 0);
    release_slots("slots held for the WRITE cases");
    overrun_frames(2'b11, 1);
    overrun_clear(2'b10);
    slots_expect(0, 0);
    overrun_clear(2'b01);
    slots_expect(0, 0);
    release_slots("slots held for the WRITE cases");

    for (int p = 0; p < 2; p++) begin
      finding($sformatf("overrun_port%0d", p),
              $sformatf("a frame against no credit on port %0d sets its bit alone and counts in NOT_KEPT_%0d", p, p));
      overrun_frames(2'(1 << p));
      reg_check(REG_NOT_KEPT + 16'(4*p));
      overrun_clear(2'(1 << p));
      slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);
      for (int i = 0; i < SLOTS_PER_PORT + 4; i++) begin
        send_data(p, 34 + p, overrun_offset[p], 200, 0, "after the overrun");
        overrun_offset[p] += 200;
      end
      drain("frames after an overrun");
      slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);
      reg_check(REG_FRAMES + 16'(4*p));
    end

    finding("overrun_both_ports_one_cycle", "frames against no credit on both ports in one cycle set both bits");
    overrun_frames(2'b11);
    overrun_clear(2'b11);
    slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);

    finding("overrun_disabled_port",
            "frames that PORT_ENABLE drops with slots free leave the bits, and frames against no credit on disabled ports set them");
    port_enable_write(2'b00);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < SLOTS_PER_PORT + 2; i++)
        send_data(p, 34 + p, 8192, 64, 0, "dropped by PORT_ENABLE");
    drain("frames on disabled ports");
    slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);
    port_enable_write(2'b11);
    overrun_frames(2'b11, 0, 2'b00);
    reg_check(REG_NOT_KEPT);
    reg_check(REG_NOT_KEPT + 4);
    overrun_clear(2'b11);
    slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);

    overrun_race();
  endtask

  // fc_rst_n clears both bits, and frames offered across it set neither
  task automatic overrun_reset_cases();
    bit [7:0]  response;
    bit [31:0] value;
    bit        answered = 0;

    finding("overrun_fc_reset", "fc_rst_n with both CREDIT_OVERRUN bits set and every slot held");
    arm(34, 0, 1 << 20);
    arm(35, 1, 1 << 20);
    overrun_frames(2'b11, 1);
    pulse_resets(1, 0, 0);
    wait_fc(60);
    slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);
    release_slots("traffic after fc_rst_n with both overrun bits set");

    finding("overrun_across_fc_reset",
            "a frame start on each port in every cycle from before fc_rst_n falls to edge 6 after it rises, every slot busy before");
    overrun_frames(2'b11, 1);
    credit_untracked = 1;
    mac_flood = 2'b11;
    wait_fc(20);
    pulse_resets(1, 0, 0);

    // first READ after the release, which the node may still answer with an error
    for (int i = 0; i < 8 && !answered; i++) begin
      ring_access(RING_READ, REG_SLOTS_FREE, 32'h0, response, value, 1);
      if (response == RING_READ_RESP) begin
        answered = 1;
        if ((value & 32'hffff_f0f0) != 32'h8000_0000)
          fcx_log::error($sformatf("SLOTS_FREE reads %h in the first READ after fc_rst_n, expected 8000x0x0", value));
      end
      else if (response != RING_READ_ERR)
        fcx_log::error($sformatf("READ of SLOTS_FREE after fc_rst_n answered %h", response));
    end
    if (!answered)
      fcx_log::error("SLOTS_FREE did not answer after fc_rst_n");

    // One-word frames offered at edges 4 and 5 may be taken and edge 6 must be, each as a runt
    // with a free slot. Their credits come back untracked.
    set_ready(READY_RANDOM, 80);
    wait_fc(400);
    slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);
    for (int p = 0; p < 2; p++) begin
      reg_read(REG_EMPTY_RUNT + 16'(4*p), value);
      if (value[31:16] < 1 || value[31:16] > 3 || value[15:0] != 0)
        fcx_log::error($sformatf("EMPTY_RUNT_%0d reads %h after frames offered at edges 4 to 6, expected 1 to 3 runts",
                                 p, value));
      else
        fcx_log::note($sformatf("port %0d took %0d of the frames offered at edges 4 to 6 after the release", p,
                                value[31:16]));
      model.runt[p] = value[31:16];
    end
    wait_fc(64);
    credit_untracked = 0;
    for (int p = 0; p < 2; p++) begin
      credit[p] = SLOTS_PER_PORT;
      credit_track[p] = 1;
    end
    rearm_pair(120);
    for (int p = 0; p < 2; p++)
      send_exchange(p, 120 + p, 256, 3);
    drain("traffic after frames offered across fc_rst_n");
    check_counters();
  endtask

  task automatic test_errors();
    fcx_frame frame;
    string    variants[] = '{"R_CTL 0x06", "R_CTL 0x22", "TYPE 0x01", "TYPE 0x05", "exchange context", "no offset",
                             "DF_CTL 0x40"};
    int       runt_sizes[] = '{1, 8, 16, 23};
    int       order[] = '{4, 2, 0, 3, 1};
    int       checked[] = '{20, 22, 24, 26, 28, 30, 32, 34};

    finding("overrun_part_bit", "SLOTS_FREE reads 0x80000808 after power-up");
    reg_expect(REG_SLOTS_FREE, 32'h8000_0808);

    phase("arm the exchanges of the error cases");
    arm(20, 0, 4096);
    arm(22, 0, 1000);
    arm(24, 1, 1 << 20);
    arm(26, 0, 100);
    arm(28, 1, 2560);
    arm(30, 0, 768);
    arm(32, 1, 300);
    arm(34, 0, 1 << 20);
    arm(35, 1, 1 << 20);
    set_ready(READY_RANDOM, 70);
    set_event_ready(READY_RANDOM, 60);
    idle_noise = 1;

    phase("MAC errors, whatever the header says");
    frame = data_frame(0, 20, 0, 64, 0, "MAC error");
    frame.mac_error = 1;
    send(frame);
    frame = data_frame(1, 24, 0, 200, 0, "MAC error");
    frame.mac_error = 1;
    send(frame);
    frame = header_variant(1, 24, "R_CTL 0x22");
    frame.mac_error = 1;
    send(frame);
    frame = data_frame(0, 700, 0, 8, 0, "MAC error, unknown RX_ID");
    frame.mac_error = 1;
    send(frame);
    drain("MAC errors");

    phase("frames that are not kept");
    foreach (variants[i])
      for (int p = 0; p < 2; p++)
        send(header_variant(p, p ? 24 : 20, variants[i]));
    drain("frames not kept");

    phase("runts");
    foreach (runt_sizes[i])
      send(raw_frame(i % 2, runt_sizes[i], "runt"));
    drain("runts");

    phase("empty payloads");
    send(data_frame(0, 20, 0, 0, 0, "no data field"));
    frame = fcx_frame::data_frame(1, 24, 0, 0, 1, 3);
    frame.label = "three fill bytes only";
    send(frame);
    frame = fcx_frame::data_frame(0, 20, 0, 0, 1, 3);
    void'(frame.bytes.pop_back());
    frame.label = "fill longer than the data field";
    send(frame);
    drain("empty payloads");

    phase("unknown and unarmed RX_IDs");
    send_data(0, 512, 0, 16, 0, "RX_ID 512");
    send_data(1, 16'hffff, 0, 16, 0, "RX_ID 0xffff");
    send_data(1, 16'h8000, 0, 16, 0, "RX_ID 0x8000");
    send_data(0, 300, 0, 16, 0, "never armed");
    send_data(1, 511, 0, 16, 0, "never armed");
    drain("unknown and unarmed RX_IDs");

    phase("port mismatch");
    send_data(1, 20, 0, 64, 0, "wrong port");
    wait_events(20);
    send_data(0, 20, 64, 64, 0, "right port after the error");
    wait_events(20);
    send_data(1, 20, 128, 64, 0, "wrong port again");
    drain("port mismatch");

    phase("offsets outside the burst");
    send_data(0, 22, 990, 20, 0, "past the end");
    wait_events(22);
    send_data(0, 22, 1 << 24, 8, 0, "offset of 2^24");
    send_data(0, 22, 1000, 1, 0, "offset at burst_len");
    send_data(0, 22, 32'hffff_fff0, 8, 0, "offset near 2^32");
    wait_events(22);
    send_data(0, 22, 0, 10, 0, "good offset, context in error");
    drain("offsets");

    phase("data field over 2,048 bytes");
    send_data(1, 24, 0, 2049, 0, "2,049-byte payload");
    frame = fcx_frame::data_frame(1, 24, 0, 2046, 1, 3);
    frame.label = "2,046-byte payload in a 2,049-byte data field";
    wait_events(24);
    send(frame);
    send_data(1, 24, 4096, 64, 0, "good frame, context in error");
    drain("too long");

    phase("frames after completion");
    send_data(0, 26, 0, 60);
    send_data(0, 26, 60, 40);
    wait_events(26);
    send_data(0, 26, 0, 10, 0, "after completion");
    drain("after completion");

    phase("out-of-order frames");
    foreach (order[i])
      send_data(1, 28, order[i] * 512, 512, 0, "out of order");
    drain("out of order");

    phase("duplicate frames");
    send_data(0, 30, 0, 256, 0, "first copy");
    send_data(0, 30, 0, 256, 0, "duplicate");
    send_data(0, 30, 256, 256);
    wait_events(30);
    send_data(0, 30, 512, 256, 0, "last frame after early completion");
    send_data(1, 32, 0, 200, 0, "first copy");
    send_data(1, 32, 0, 200, 0, "duplicate past burst_len");
    wait_events(32);
    send_data(1, 32, 200, 100, 0, "after overrun");
    drain("duplicates");

    phase("frames on a disabled port");
    port_enable_write(2'b10);
    send_exchange(0, 34, 128, 3);
    send_data(1, 35, 0, 128);
    drain("disabled port 0");
    port_enable_write(2'b01);
    send_data(1, 35, 128, 128);
    send_data(0, 34, 0, 128);
    drain("disabled port 1");
    port_enable_write(2'b11);

    phase("PORT_ENABLE written while a long frame arrives on each port");
    begin
      fcx_frame long_frame[2];
      longint   written;
      for (int p = 0; p < 2; p++) begin
        long_frame[p] = data_frame(p, 34 + p, 16384, SLOT_BYTES, 0, "arriving at the PORT_ENABLE write");
        long_frame[p].hole_percent = 40;
        send(long_frame[p]);
      end
      while (long_frame[0].start_cycle < 0 || long_frame[1].start_cycle < 0)
        @(posedge fc_clk);
      mac_hold[0] = 1;
      mac_hold[1] = 1;
      for (int i = 0; i < 3; i++)
        for (int p = 0; p < 2; p++)
          send_data(p, 34 + p, 20480 + i * 256, 256, 0, "after the PORT_ENABLE write");
      port_enable_write(2'b01);
      written = fc_cycle;
      if (long_frame[0].end_cycle >= 0 && long_frame[0].end_cycle < written ||
          long_frame[1].end_cycle >= 0 && long_frame[1].end_cycle < written)
        fcx_log::error("a long frame ended before its PORT_ENABLE write was answered, so the case did not run");
      mac_hold[0] = 0;
      mac_hold[1] = 0;
      drain("PORT_ENABLE changed under frames in flight");
      long_frame[1] = data_frame(1, 35, 24576, SLOT_BYTES, 0, "arriving while port 1 is enabled again");
      long_frame[1].hole_percent = 40;
      send(long_frame[1]);
      while (long_frame[1].start_cycle < 0)
        @(posedge fc_clk);
      mac_hold[1] = 1;
      send_data(1, 35, 28672, 256, 0, "after port 1 is enabled again");
      port_enable_write(2'b11);
      mac_hold[1] = 0;
      drain("port 1 enabled under a frame in flight");
    end

    phase("a frame against no credit on each port");
    set_ready(READY_LOW);
    for (int i = 0; i < SLOTS_PER_PORT; i++) begin
      send_data(0, 34, 1024 + i * 64, 64);
      send_data(1, 35, 1024 + i * 64, 64);
    end
    wait_mac_idle(40);
    for (int p = 0; p < 2; p++) begin
      frame = data_frame(p, 34 + p, 8192, 64, 0, "no credit");
      frame.over_credit = 1;
      send(frame);
    end
    wait_mac_idle(200);
    slots_expect(0, 0);
    set_ready(READY_RANDOM, 70);
    drain("frame against no credit");
    slots_expect(SLOTS_PER_PORT, SLOTS_PER_PORT);

    credit_overrun_cases();
    failed_check_behind_queued();

    phase("check counters and contexts");
    idle_noise = 0;
    set_event_ready(READY_ALWAYS);
    check_counters();
    foreach (checked[i])
      ctx_check(checked[i]);
  endtask

  // limits

  // Fill each port with queued frames behind a write cache that is not ready, then send a
  // frame whose data field is longer than a slot into the last free slot
  task automatic long_frame_beside_queued(int length, int rx_id_base);
    set_ready(READY_LOW);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < SLOTS_PER_PORT - 1; i++)
        send_data(p, rx_id_base + p, i * 512, 512, 0, "queued");
      send_data(p, rx_id_base + p, 8192, length, 0, $sformatf("%0d-byte payload", length));
    end
    wait_mac_idle(60);
    wait_events(rx_id_base, 0);
    wait_events(rx_id_base + 1, 0);
    set_ready(READY_ALWAYS);
    drain($sformatf("%0d-byte payloads", length));
  endtask

  task automatic test_limits();
    bit [31:0] value;
    bit [127:0] word;

    phase("2,049-byte payloads while the next slots hold queued frames");
    arm(40, 0, 1 << 20);
    arm(41, 1, 1 << 20);
    long_frame_beside_queued(2049, 40);

    phase("2,112-byte payloads while the next slots hold queued frames");
    arm(42, 0, 1 << 20);
    arm(43, 1, 1 << 20);
    long_frame_beside_queued(2112, 42);
    ctx_check(40);
    ctx_check(43);

    phase("event queue held full while errored and good frames arrive");
    arm(44, 0, 2 * 256);
    arm(45, 1, 2 * 256);
    arm(46, 0, 1 << 20);
    arm(47, 1, 1 << 20);
    set_ready(READY_RANDOM, 80);
    set_event_ready(READY_LOW);
    model.read_race_rx_id = 46;
    model.read_race_bytes.delete();
    model.read_race_bytes.push_back(0);
    send_exchange(0, 44, 256, 2);
    send_exchange(1, 45, 256, 2);
    for (int i = 0; i < 24; i++) begin
      fcx_frame frame = data_frame(0, 46, 0, 8, 0, "MAC error");
      frame.mac_error = 1;
      send(frame);
      send_data(0, 46, i * 64, 64);
      send_data(1, 600 + i, 0, 8, 0, "unknown RX_ID");
      send_data(1, 47, i * 64, 64);
    end
    wait_fc(3000);
    phase("ring commands while the event queue is full");
    reg_read(REG_EVQ_COUNT, value);
    if (value < 8 || value > 32)
      fcx_log::error($sformatf("EVQ_COUNT reads %0d with the queue held full", value));
    arm(48, 1, 4096);
    ctx_read(46, word);
    ctx_check(48);
    if (credit[0] != 0 && credit[1] != 0)
      fcx_log::error($sformatf("credit did not stop with the event queue full (%0d and %0d left)", credit[0], credit[1]));
    set_event_ready(READY_RANDOM, 50);
    drain("event queue full", 60000);
    model.read_race_rx_id = -1;
    set_event_ready(READY_ALWAYS);

    phase("write cache not ready for 4,000 cycles");
    arm(50, 0, 1 << 22);
    arm(51, 1, 1 << 22);
    set_ready(READY_LOW);
    for (int i = 0; i < 12; i++)
      for (int p = 0; p < 2; p++)
        send_data(p, 50 + p, i * 2048 + fcx_random::range(0, 15), fcx_random::range(1, 2000));
    wait_fc(4000);
    set_ready(READY_BURSTS);
    drain("write cache held off", 60000);

    phase("all sixteen slots busy");
    set_ready(READY_LOW);
    for (int i = 0; i < SLOTS_PER_PORT; i++)
      for (int p = 0; p < 2; p++)
        send_data(p, 50 + p, 65536 + i * 256, 200);
    wait_mac_idle(200);
    slots_expect(0, 0);
    if (credit[0] != 0 || credit[1] != 0)
      fcx_log::error("credits left with every slot busy");
    set_ready(READY_ALWAYS);
    drain("sixteen slots busy");
    reg_check(REG_SLOTS_FREE);

    phase("minimum-size frames on both ports, every RX_ID even, at the link rate");
    arm(60, 0, 8 * 60);
    arm(62, 0, 1 << 20);
    arm(64, 1, 8 * 60);
    arm(66, 1, 1 << 20);
    set_event_ready(READY_RANDOM, 70);
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 2; p++) begin
        send_data(p, 60 + 4 * p, i * 8, 8, 3 + i % 2);
        send_data(p, 62 + 4 * p, i * 8, 8, 3 + (i + 1) % 2);
      end
    drain("minimum frames at the link rate");

    phase("minimum-size frames on both ports, every RX_ID even, back to back");
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 2; p++)
        send_data(p, 62 + 4 * p, 4096 + i * 8, 8, 0);
    drain("minimum frames back to back");

    phase("check counters and contexts");
    set_event_ready(READY_ALWAYS);
    check_counters();
    ctx_check(60);
    ctx_check(66);
  endtask

  // ring: register access and context commands

  task automatic expect_response(bit [7:0] command, bit [15:0] address, bit [7:0] want);
    bit [7:0]  response;
    bit [31:0] data;
    ring_access(command, address, 32'h1234_5678, response, data);
    if (response != want)
      fcx_log::error($sformatf("command %h at %h answered %h, expected %h", command, address, response, want));
  endtask

  // Send a packet for another node and check that it comes out as it should, two cycles later
  task automatic expect_forward(bit [63:0] packet);
    bit [63:0] want = packet;
    bit [63:0] seen;
    longint    sent;
    longint    cycle;
    bit        found;
    if (!packet[55])
      want[63:56] = packet[63:56] - 8'd1;
    ring_send(packet, sent);
    ring_receive(20, seen, cycle, found);
    if (!found)
      fcx_log::error($sformatf("packet %h was not passed on", packet));
    else if (seen != want || cycle != sent + 2)
      fcx_log::error($sformatf("packet %h came out as %h after %0d cycles, expected %h after 2", packet, seen,
                               cycle - sent, want));
  endtask

  task automatic test_ring();
    bit [31:0]  value;
    bit [127:0] word;
    bit [63:0]  packet;
    longint     cycle;
    bit         found;
    bit [1:0]   enables[] = '{2'b01, 2'b10, 2'b00, 2'b11};
    bit [15:0]  addresses[] = '{16'h0008, 16'h0002, 16'h0034, 16'h0108, 16'h0128, 16'h0204, 16'h0300, 16'hfffc};

    phase("register access");
    reg_check(REG_ID);
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID);
    reg_expect(REG_CTX_CMD, 32'h0);
    foreach (enables[i]) begin
      port_enable_write(enables[i]);
      reg_check(REG_PORT_ENABLE);
    end
    for (int i = 0; i < 4; i++)
      reg_write(REG_CTX_DATA + 16'(4*i), 32'hc0de_0000 + i);
    for (int i = 0; i < 4; i++)
      reg_expect(REG_CTX_DATA + 16'(4*i), 32'hc0de_0000 + i);
    ctx_data_known = 0;
    reg_expect(16'h0200, 32'h0);

    phase("unmapped addresses and unknown commands");
    foreach (addresses[i]) begin
      expect_response(RING_READ, addresses[i], RING_UNMAPPED);
      expect_response(RING_WRITE, addresses[i], RING_UNMAPPED);
    end
    expect_response(8'h05, REG_ID, RING_UNMAPPED);
    expect_response(8'h00, REG_ID, RING_UNMAPPED);
    expect_response(8'h7f, REG_PORT_ENABLE, RING_UNMAPPED);
    reg_check(REG_PORT_ENABLE);

    phase("packets for other nodes");
    expect_forward({8'h01, RING_READ, REG_ID, 32'h0});
    expect_forward({8'h03, RING_WRITE, REG_PORT_ENABLE, 32'h0});
    expect_forward({8'h07, RING_READ_RESP, 16'h0010, 32'hdead_beef});
    expect_forward({8'h00, RING_UNMAPPED, 16'h0300, 32'h0});
    expect_forward({8'hff, 8'h02, 16'hbeef, 32'h1357_9bdf});
    reg_check(REG_PORT_ENABLE);

    phase("two packets back to back for other nodes");
    ring_queue({8'h02, RING_READ, REG_ID, 32'h0});
    ring_queue({8'h05, RING_READ_RESP, REG_ID, ID_VALUE});
    ring_receive(30, packet, cycle, found);
    if (!found || packet != {8'h01, RING_READ, REG_ID, 32'h0})
      fcx_log::error($sformatf("first of two packets came out as %h", packet));
    ring_receive(30, packet, cycle, found);
    if (!found || packet != {8'h05, RING_READ_RESP, REG_ID, ID_VALUE})
      fcx_log::error($sformatf("second of two packets came out as %h", packet));

    phase("a packet that arrives while the node answers is dropped");
    ring_queue({8'h00, RING_READ, REG_ID, 32'h0});
    ring_queue({8'h02, RING_READ, REG_PORT_ENABLE, 32'h0});
    ring_receive(40, packet, cycle, found);
    if (!found || packet != {8'h00, RING_READ_RESP, REG_ID, ID_VALUE})
      fcx_log::error($sformatf("response came out as %h", packet));
    ring_receive(30, packet, cycle, found);
    if (found)
      fcx_log::error($sformatf("packet %h arrived while the node answered and was passed on", packet));
    reg_expect(16'h0200, 32'h1);
    reg_write(16'h0200, 32'h0);
    reg_expect(16'h0200, 32'h1);

    phase("context commands while frames flow");
    arm(80, 0, 48 * 512);
    arm(81, 1, 48 * 512);
    arm(82, 0, 1 << 20);
    set_ready(READY_RANDOM, 80);
    set_event_ready(READY_RANDOM, 70);
    send_exchange(0, 80, 512, 48);
    send_exchange(1, 81, 512, 48);
    arm(84, 1, 4096);
    ctx_check(82);
    ctx_check(84);

    phase("READ against ACCOUNT of the same context");
    model.read_race_rx_id = 80;
    model.read_race_bytes.delete();
    model.read_race_bytes.push_back(int'(model.ctx[80].bytes_rcvd));
    for (int i = 0; i < 6; i++)
      ctx_read(80, word);
    drain("frames under ring commands", 60000);
    model.read_race_rx_id = -1;
    ctx_check(80);
    ctx_check(81);

    phase("ABORT while frames flow");
    arm(86, 1, 1 << 20);
    send_exchange(1, 86, 256, 40);
    send_exchange(0, 82, 256, 20);
    wait_fc(1500);
    ctx_abort(86);
    for (int i = 0; i < 3; i++)
      send_data(1, 86, 16384 + i * 256, 256, 0, "after abort");
    drain("abort while frames flow", 60000);
    check_account_drops();
    ctx_check(86);

    phase("ABORT with frames queued behind the write cache");
    begin
      int unsigned frames_before = model.frames[0];
      int unsigned discards_before = model.discards[0];
      arm(88, 0, 1 << 20);
      arm(89, 0, 1 << 20);
      set_ready(READY_LOW);
      for (int i = 0; i < 4; i++) begin
        send_data(0, 88, i * 512, 512);
        send_data(0, 89, i * 512, 512, 0, "other exchange");
      end
      wait_mac_idle(60);
      ctx_abort(88);
      wait_fc(200);
      set_ready(READY_RANDOM, 80);
      drain("abort with queued frames");
      if (model.frames[0] - frames_before != 5 || model.discards[0] - discards_before != 3)
        fcx_log::error($sformatf("abort with eight queued frames delivered %0d and discarded %0d, expected 5 and 3",
                                 model.frames[0] - frames_before, model.discards[0] - discards_before));
      ctx_check(88);
    end

    phase("abort then re-arm on the other port");
    arm(86, 0, 4 * 256);
    send_exchange(0, 86, 256, 4);
    drain("re-armed exchange");
    ctx_check(86);

    phase("ABORT of a context that was never armed");
    ctx_abort(90);
    drain("abort of an idle context");
    ctx_check(90);

    phase("ARM a context while the MAC sends to another in the same bank");
    arm(92, 0, 32 * 256);
    send_exchange(0, 92, 256, 32);
    arm(94, 0, 8 * 256);
    send_exchange(0, 94, 256, 8);
    drain("arm beside traffic");
    ctx_check(92);
    ctx_check(94);

    cycle_limit = 2000000;
    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    choose_abort_phases();

    finding("abort_pending_lookup", $sformatf("a frame that took its slot before the ABORT, paused after word 0 until the ABORT has finished, and with word 2 arriving %0d to %0d cycles after the ABORT's first ring byte", sweep_first(80), sweep_last(140)));
    abort_pending_lookup("abort_pending_lookup", sweep_first(80), sweep_last(140));

    finding("abort_skid_start", "an ABORT 30 to 60 cycles after the rx_end of a frame whose beat waits in the egress behind another beat on wc_*");
    skid_cases("abort_skid_start", 1);

    phase("check counters");
    check_counters();
  endtask

  // resets

  task automatic background_traffic(int rx_id_base, int frames);
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < 2; p++)
        send_data(p, rx_id_base + p, fcx_random::range(0, 1 << 19), fcx_random::range(1, 2048),
                  fcx_random::range(0, 3));
  endtask

  function automatic void drop_queued_frames();
    mac_queue[0].delete();
    mac_queue[1].delete();
  endfunction

  task automatic rearm_pair(int rx_id_base);
    arm(rx_id_base, 0, 1 << 20);
    arm(rx_id_base + 1, 1, 1 << 20);
  endtask

  // Drop fc2_rst_n a number of fc_clk cycles after the rx_end of the frame at the head of the
  // egress queue, counted from its last word at the pins
  task automatic reset_around_egress_start(int delay, int length);
    int          port = (delay + 2) % 2;
    int          rx_id = 134 + port;
    int unsigned settled_before;
    int unsigned delivered_before;
    fcx_frame    head;

    rearm_pair(134);
    settled_before = model.frames[port] + model.discards[port];
    delivered_before = model.frames[port];
    head = data_frame(port, rx_id, 0, length, 0, "head at the reset");
    send(head);
    while (head.end_cycle < 0 && (delay >= 0 || head.start_cycle < 0))
      @(posedge fc_clk);
    if (delay < 0)
      wait_fc(head.words() - 1 + delay - int'(fc_cycle - head.start_cycle));
    else
      wait_fc(delay - int'(fc_cycle - head.end_cycle));
    pulse_resets(0, 1, 0);
    wait_fc2_up();
    drain($sformatf("DR-14 head frame, reset %0d cycles after its rx_end", delay));
    if (model.frames[port] + model.discards[port] - settled_before != 1)
      fcx_log::error($sformatf("DR-14: the head frame was delivered or discarded %0d times",
                               model.frames[port] + model.discards[port] - settled_before));
    else
      fcx_log::note($sformatf("DR-14: reset %0d cycles after rx_end, %0d-byte head frame %0s", delay, length,
                              model.frames[port] != delivered_before ? "delivered" : "discarded"));

    // every later frame is delivered
    rearm_pair(134);
    for (int p = 0; p < 2; p++)
      send_exchange(p, 134 + p, 128, 3);
    drain($sformatf("DR-14 frames after the reset at %0d", delay));
  endtask

  // Drop one reset at a fixed fraction of its clock's period after a rising edge, while beats
  // wait on wc_* and ACCOUNTs wait behind a slow event queue
  task automatic reset_at_offset(int which, real fraction);
    bit [7:0]  response;
    bit [31:0] value;
    real       period = which == 0 ? period_ns : which == 1 ? 2.0 * period_ns : 10.0;

    rearm_pair(110);
    set_ready(READY_RANDOM, 50);
    set_event_ready(READY_RANDOM, 25);
    background_traffic(110, 4);
    wait_fc(fcx_random::range(300, 700));
    fork
      if (which == 2)
        ring_access(RING_READ, REG_FRAMES, 32'h0, response, value, 1);
      begin
        case (which)
          0: @(posedge fc_clk);
          1: @(posedge fc_clk2);
          default: begin
            while (ring_send_valid.size() > 5 || ring_send_valid.size() == 0)
              @(posedge ring_clk);
            @(posedge ring_clk);
          end
        endcase
        #(fraction * period);
        pulse_resets(which == 0, which == 1, which == 2);
      end
    join
    if (which == 1)
      wait_fc2_up();
    if (which == 2) begin
      repeat (40)
        @(posedge ring_clk);
      ring_packets.delete();
      ring_packet_cycle.delete();
    end
    drop_queued_frames();
    drain($sformatf("DR-11 reset %0d at %0.2f of its period", which, fraction));
    reg_check(REG_SLOTS_FREE);
  endtask

  // One ring access while scan_clk clocks the block, with its response checked here, because the
  // response time in this mode follows scan_clk and not the functional clocks
  task automatic scan_access(bit [7:0] command, bit [15:0] address, bit [31:0] data, bit [7:0] want,
                             bit [31:0] want_data = 32'h0);
    bit [7:0]  response;
    bit [31:0] value;
    ring_access(command, address, data, response, value, 1);
    if (response != want || value != want_data)
      fcx_log::error($sformatf("scan_mode: command %h at %h answered %h with %h, expected %h with %h", command,
                               address, response, value, want, want_data));
  endtask

  task automatic scan_clock_phase();
    finding("overrun_after_shift_mode", "both CREDIT_OVERRUN bits set before the scan phase, and 0x80000808 after its resets");
    overrun_frames(2'b11);

    phase("scan_mode high with fc_clk, fc_clk2 and ring_clk stopped, and ring accesses clocked by scan_clk");
    drain("traffic before the scan phase");
    mac_hold[0] = 1;
    mac_hold[1] = 1;
    fast_clocks_stopped = 1;
    #(6.0 * period_ns);

    // switch while every clock at the pins is low
    @(negedge ring_clk);
    #0.5;
    scan_mode = 1'b1;
    ring_through_scan = 1'b1;
    scan_access(RING_READ, REG_ID, 32'h0, RING_READ_RESP, ID_VALUE);
    scan_access(RING_WRITE, REG_PORT_ENABLE, 32'h1, RING_WRITE_RESP);
    scan_access(RING_READ, REG_PORT_ENABLE, 32'h0, RING_READ_RESP, 32'h1);
    scan_access(RING_WRITE, REG_CTX_DATA + 8, 32'h5ca9_0123, RING_WRITE_RESP);
    scan_access(RING_READ, REG_CTX_DATA + 8, 32'h0, RING_READ_RESP, 32'h5ca9_0123);
    scan_access(RING_READ, 16'h0200, 32'h0, RING_READ_RESP, 32'h0);
    scan_access(RING_READ, REG_SLOTS_FREE, 32'h0, RING_READ_RESP, 32'h8003_0808);
    @(negedge ring_clk);
    #0.5;
    scan_mode = 1'b0;
    ring_through_scan = 1'b0;
    fast_clocks_stopped = 0;

    phase("all three resets after the scan phase, then traffic");
    pulse_resets(1, 1, 1);
    wait_fc2_up();
    reg_check(REG_ID);
    reg_check(REG_PORT_ENABLE);
    reg_check(REG_CTX_DATA + 8);
    reg_expect(REG_SLOTS_FREE, 32'h8000_0808);
    rearm_pair(112);
    send_exchange(0, 112, 512, 3);
    send_exchange(1, 113, 512, 3);
    drain("traffic after the scan phase");
    check_counters();
    ctx_check(112);
  endtask

  task automatic test_resets();
    bit [7:0]  response;
    bit [31:0] value;

    phase("arm two exchanges and start traffic");
    rearm_pair(120);
    set_ready(READY_RANDOM, 80);
    set_event_ready(READY_RANDOM, 70);

    phase("fc_rst_n alone in mid-traffic, at its minimum length");
    port_enable_write(2'b11);
    reg_write(REG_CTX_DATA, 32'h0000_5a5a);
    model.ctx_data[0] = 32'h0000_5a5a;
    background_traffic(120, 20);
    wait_fc(fcx_random::range(1500, 2500));
    #(real'(fcx_random::range(0, 900)) / 1000.0);
    pulse_resets(1, 0, 0);
    phase("frame offered at the first edge after fc_rst_n at which the port must take it");
    drop_queued_frames();
    send_data(0, 120, (1 << 20) - 4096, 40, 0, "first after reset");
    send_data(1, 121, (1 << 20) - 4096, 40, 0, "first after reset");
    drain("traffic after fc_rst_n");
    check_counters();
    reg_check(REG_PORT_ENABLE);
    reg_check(REG_CTX_DATA);
    ctx_check(120);

    phase("fc2_rst_n alone in mid-traffic, at its minimum length");
    rearm_pair(122);
    background_traffic(122, 20);
    wait_fc(fcx_random::range(1500, 2500));
    #(real'(fcx_random::range(0, 900)) / 1000.0);
    pulse_resets(0, 1, 0);
    phase("ring access in the first cycles after fc2_rst_n, then frames during the sweep");
    ring_access(RING_READ, REG_CTX_STATUS, 32'h0, response, value, 1);
    if (response != RING_READ_RESP && response != RING_READ_ERR)
      fcx_log::error($sformatf("CTX_STATUS after fc2_rst_n answered %h", response));
    drop_queued_frames();
    for (int p = 0; p < 2; p++)
      send_data(p, 122 + p, 0, 64, 0, "during the sweep");
    wait_fc2_up();
    drain("traffic across fc2_rst_n");
    reg_check(REG_CTX_DATA);
    ctx_check(122);
    rearm_pair(122);
    send_exchange(0, 122, 512, 4);
    send_exchange(1, 123, 512, 4);
    drain("traffic after fc2_rst_n");
    check_counters();

    phase("fc2_rst_n with every slot holding a queued frame");
    rearm_pair(116);
    set_ready(READY_LOW);
    send_exchange(0, 116, 128, SLOTS_PER_PORT);
    send_exchange(1, 117, 128, SLOTS_PER_PORT);
    wait_mac_idle(60);
    begin
      int unsigned discards_before = model.discards[0] + model.discards[1];
      int unsigned frames_before = model.frames[0] + model.frames[1];
      pulse_resets(0, 1, 0);
      wait_fc(100);
      set_ready(READY_ALWAYS);
      wait_fc2_up();
      drain("slots queued across fc2_rst_n");
      if (model.discards[0] + model.discards[1] - discards_before < 2 * SLOTS_PER_PORT - 2)
        fcx_log::error($sformatf("fc2_rst_n discarded %0d of %0d queued frames", model.discards[0] + model.discards[1] -
                                 discards_before, 2 * SLOTS_PER_PORT));
      check_counters();
    end

    phase("eight slots freed by one fc2_rst_n return eight credits on consecutive cycles");
    begin
      int first;
      set_ready(READY_ALWAYS);
      set_event_ready(READY_LOW);
      for (int i = 0; i < 40; i++)
        send_data(1, 1200 + i, 0, 8, 0, "unknown RX_ID");
      wait_fc(600);
      for (int i = 0; i < SLOTS_PER_PORT; i++) begin
        fcx_frame frame = data_frame(0, 116, 4096 + i * 64, 8, 0, "MAC error behind a full event queue");
        frame.mac_error = 1;
        send(frame);
      end
      while (mac_queue[0].size() > 0 || mac_frame[0] != null)
        @(posedge fc_clk);
      wait_fc(200);
      if (credit[0] != 0)
        fcx_log::error($sformatf("port 0 kept %0d credits with its slots held by a full event queue", credit[0]));
      first = model.rrdy_cycles[0].size();
      pulse_resets(0, 1, 0);
      wait_fc(60);
      if (model.rrdy_cycles[0].size() - first != SLOTS_PER_PORT)
        fcx_log::error($sformatf("fc2_rst_n freed eight slots of port 0 and returned %0d credits",
                                 model.rrdy_cycles[0].size() - first));
      for (int i = first + 1; i < model.rrdy_cycles[0].size(); i++)
        if (model.rrdy_cycles[0][i] != model.rrdy_cycles[0][i - 1] + 1)
          fcx_log::error($sformatf("credits freed together came with a gap of %0d cycles",
                                   model.rrdy_cycles[0][i] - model.rrdy_cycles[0][i - 1]));
      set_event_ready(READY_ALWAYS);
      drop_queued_frames();
      wait_fc2_up();
      drain("slots freed together");
    end

    phase("words without rxN_start between frames are ignored");
    rearm_pair(114);
    for (int i = 0; i < 6; i++)
      for (int p = 0; p < 2; p++) begin
        fcx_frame stray = data_frame(p, 114 + p, 8192 + i * 64, 64, 2, "words without a start");
        stray.no_start = 1;
        stray.unmodelled = 1;
        stray.over_credit = 1;
        send_data(p, 114 + p, i * 64, 64, 1);
        send(stray);
      end
    drain("frames between words without a start");
    check_counters();

    phase("a start inside a frame, whose outcome is free until fc_rst_n");
    begin
      fcx_frame broken;
      outcome_free = 1;
      credit_track[0] = 0;
      credit_track[1] = 0;
      for (int p = 0; p < 2; p++) begin
        broken = data_frame(p, 114 + p, 16384, 256, 0, "a start inside the frame");
        broken.restart_word = 6 + 3 * p;
        broken.unmodelled = 1;
        send(broken);
        broken = data_frame(p, 114 + p, 20480, 64, 0, "after the broken frame");
        broken.unmodelled = 1;
        send(broken);
      end
      wait_mac_idle(2000);
      pulse_resets(1, 1, 0);
      wait_fc2_up();
      outcome_free = 0;
      rearm_pair(114);
      send_exchange(0, 114, 256, 4);
      send_exchange(1, 115, 256, 4);
      drain("traffic after the start inside a frame");
      check_counters();
      ctx_check(114);
      ctx_check(115);
    end

    phase("context command posted during the sweep, and a second one refused");
    pulse_resets(0, 1, 0);
    #(50.0);
    reg_write(REG_CTX_CMD, {7'b0, 9'd122, 14'b0, 2'(CMD_READ)});
    reg_write(REG_CTX_CMD, {7'b0, 9'd123, 14'b0, 2'(CMD_READ)});
    reg_read(REG_CTX_STATUS, value);
    if (value[2]) begin
      phase("second command refused while the first waited for the sweep");
      wait_fc2_up(0);
      reg_read(REG_CTX_STATUS, value);
      if (value[2:0] != 3'b100)
        fcx_log::error($sformatf("CTX_STATUS reads %h after the refused command, expected refused alone", value));
    end
    else begin
      fcx_log::note("the sweep ended before the second command, so both ran");
      wait_fc2_up(0);
    end
    ctx_check(123);
    reg_expect(REG_CTX_STATUS, 32'h0, 32'h7);

    phase("ring_rst_n alone in mid-access, at its minimum length");
    rearm_pair(124);
    background_traffic(124, 10);
    fork
      ring_access(RING_READ, REG_FRAMES, 32'h0, response, value, 1);
      begin
        while (ring_send_valid.size() > 4)
          @(posedge ring_clk);
        #(real'(fcx_random::range(0, 9000)) / 1000.0);
        pulse_resets(0, 0, 1);
      end
    join
    phase("ring access at the first edge after ring_rst_n at which the node must take it");
    reg_check(REG_ID);
    reg_check(REG_PORT_ENABLE);
    drain("traffic across ring_rst_n");
    check_counters();

    phase("a packet sent during ring_rst_n is lost");
    set_ring_reset(1'b0);
    ring_cut_allowed = 1;
    while (ring_edges() < 4)
      @(posedge ring_clk);
    ring_send_in_reset = 1;
    ring_queue({8'h01, RING_READ, REG_ID, 32'h0});
    while (ring_send_valid.size() > 0)
      @(posedge ring_clk);
    ring_send_in_reset = 0;
    #(50.0);
    set_ring_reset(1'b1);
    while (ring_edges() < 20)
      @(posedge ring_clk);
    ring_cut_allowed = 0;
    if (ring_packets.size() != 0)
      fcx_log::error("a packet sent during ring_rst_n came out");
    reg_check(REG_ID);

    phase("fc_rst_n while an ABORT waits for its discards, which must still end with ABORTED");
    arm(118, 0, 1 << 20);
    set_ready(READY_LOW);
    send_exchange(0, 118, 256, 3);
    wait_mac_idle(60);
    ctx_abort(118);
    pulse_resets(1, 0, 0);
    set_ready(READY_RANDOM, 80);
    drain("abort cut by fc_rst_n");
    check_counters();

    phase("requests to register domains held in reset, and an ABORT that waits for fc_clk logic");
    fork
      pulse_resets(1, 0, 0, 2500.0);
      begin
        bit [31:0] status;
        #(150.0);
        expect_response(RING_READ, REG_ID, RING_READ_ERR);
        expect_response(RING_WRITE, REG_PORT_ENABLE, RING_WRITE_ERR);
        expect_response(RING_READ, 16'h0008, RING_READ_ERR);
        reg_expect(REG_CTX_DATA + 4, 32'h0, 32'h0);
        reg_expect(16'h0200, 32'h0, 32'h0);
        model.abort_begin(119);
        model.expect_aborted(119);
        reg_write(REG_CTX_CMD, {7'b0, 9'd119, 14'b0, 2'(CMD_ABORT)});
        reg_expect(REG_CTX_STATUS, 32'h1, 32'h7);
        reg_write(REG_CTX_CMD, {7'b0, 9'd118, 14'b0, 2'(CMD_READ)});
        reg_expect(REG_CTX_STATUS, 32'h5, 32'h7);
      end
    join
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_CTX_STATUS, value);
      if (!value[0])
        break;
    end
    if (value[0])
      fcx_log::error("the ABORT written during fc_rst_n did not finish after it");
    if (value[2:0] != 3'b100)
      fcx_log::error($sformatf("CTX_STATUS reads %h after the ABORT, expected the refused bit alone", value));
    model.abort_done(119);
    reg_check(REG_ID);
    reg_check(REG_PORT_ENABLE);
    drain("ABORT after fc_rst_n");
    fork
      pulse_resets(0, 1, 0, 1500.0);
      begin
        #(150.0);
        expect_response(RING_READ, REG_CTX_STATUS, RING_READ_ERR);
        expect_response(RING_WRITE, REG_CTX_DATA, RING_WRITE_ERR);
        expect_response(RING_WRITE, 16'h0108, RING_WRITE_ERR);
        reg_check(REG_ID);
      end
    join
    wait_fc2_up(0);
    reg_check(REG_CTX_DATA);

    phase("all three resets together at their minimum length, from traffic");
    background_traffic(124, 10);
    wait_fc(fcx_random::range(800, 1600));
    #(real'(fcx_random::range(0, 900)) / 1000.0);
    pulse_resets(1, 1, 1);
    drop_queued_frames();
    wait_fc2_up();
    reg_check(REG_ID);
    rearm_pair(126);
    send_exchange(0, 126, 1024, 4);
    send_exchange(1, 127, 1024, 4);
    drain("traffic after all resets");
    check_counters();

    finding("DR-11", "each reset asserted at five offsets within its clock cycle, with beats and ACCOUNTs in flight");
    fcx_log::note("DR-11: RTL simulation cannot show the reset race itself, because every flop takes the reset at the same edge; the structure is covered by timing of the synchronous reset nets");
    begin
      real fractions[] = '{0.05, 0.3, 0.5, 0.7, 0.95};
      for (int which = 0; which < 3; which++)
        foreach (fractions[i])
          reset_at_offset(which, fractions[i]);
    end
    set_ready(READY_RANDOM, 80);
    set_event_ready(READY_RANDOM, 70);
    check_counters();

    finding("DR-14", "fc2_rst_n in each fc_clk cycle from the head frame's rx_end to its first beat");
    for (int delay = -2; delay < 12; delay++) begin
      reset_around_egress_start(delay, 8);
      reset_around_egress_start(delay, 64);
    end
    check_counters();

    phase("each reset alone from a random state, with random offsets between them");
    for (int round = 0; round < 3; round++) begin
      rearm_pair(128);
      background_traffic(128, 6);
      wait_fc(fcx_random::range(100, 1200));
      #(real'(fcx_random::range(0, 900)) / 1000.0);
      case (round)
        0: pulse_resets(1, 0, 0);
        1: pulse_resets(0, 1, 0);
        default: pulse_resets(0, 0, 1);
      endcase
      if (round == 1)
        wait_fc2_up();
      drop_queued_frames();
      drain($sformatf("recovery from reset %0d", round));
      check_counters();
    end

    cycle_limit = 2000000;
    finding("fc2_reset_skid_start", "fc2_rst_n 30 to 60 cycles after the rx_end of a frame whose beat waits in the egress behind another beat on wc_*, with wc_ready raised at the release or after the sweep");
    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    skid_cases("fc2_reset_skid_start", 0);
    check_counters();

    finding("fc2_reset_empty_payload", "a frame of one to three fill bytes and no payload, paused after word 2 across fc2_rst_n and its sweep, counts in EMPTY alone");
    classified_cases("fc2_reset_empty_payload", 0, 0, 2, 2);

    finding("fc2_reset_port_error", "a frame of 8 to 39 bytes of payload, paused after word 2 across fc2_rst_n and its sweep, ends with a MAC error and raises PORT_ERROR code 1");
    classified_cases("fc2_reset_port_error", 0, 1, 2, 2);
    check_counters();

    finding("fc2_reset_last_word", "the last word of an empty payload or a MAC-error frame comes in each fc_clk cycle of a window around the fall of fc2_rst_n");
    last_word_cases("fc2_reset_last_word", 0, -30, 30, full_sweeps ? 20 : 4, full_sweeps ? 20 : 4);
    check_counters();

    finding("fc2_reset_egress_held", "a frame of two or three beats has started egress and waits on a low wc_ready across fc2_rst_n and its sweep, and its RX_ID is armed again before the rest is taken");
    fc2_reset_egress_cases("fc2_reset_egress_held");
    check_counters();

    overrun_reset_cases();
    scan_clock_phase();
  endtask

  // crossings: a reset in each cycle of a transfer between clocks

  // Start a short frame and drop a reset a given number of cycles after its header
  task automatic reset_during_lookup(bit fc, int delay, int rx_id);
    int port = delay % 2;
    send_data(port, rx_id, 0, 8, 0, "crossing");
    while (mac_frame[port] == null)
      @(posedge fc_clk);
    wait_fc(2 + delay);
    pulse_resets(fc, !fc, 0);
    if (!fc)
      wait_fc2_up();
    send_data(port, rx_id, 0, 8, 0, "after the reset");
    drain($sformatf("reset %0d cycles after a header", delay));
  endtask

  // Run a ring access and drop one reset a given number of ring_clk cycles after its first byte
  task automatic reset_during_access(int which, int delay);
    bit [7:0]  response;
    bit [31:0] value;
    bit [15:0] target = which == 1 ? REG_FRAMES : which == 2 ? REG_EVQ_COUNT : REG_CTX_DATA + 4;

    fork
      ring_access(RING_READ, target, 32'h0, response, value, 1);
      begin
        while (ring_send_valid.size() == 8 || ring_send_valid.size() == 0)
          @(posedge ring_clk);
        repeat (delay)
          @(posedge ring_clk);
        #(real'(fcx_random::range(0, 9000)) / 1000.0);
        pulse_resets(which == 1, which == 2, which == 0);
      end
    join
    if (response != RING_READ_RESP && response != RING_READ_ERR && response != 8'h00)
      fcx_log::error($sformatf("access cut by a reset answered %h", response));
    if (which == 2)
      wait_fc2_up(0);
    while (ring_packets.size() > 0 || ring_bytes.size() > 0) begin
      fcx_log::note("late response to the access cut by the reset, taken");
      ring_packets.delete();
      ring_packet_cycle.delete();
      repeat (20)
        @(posedge ring_clk);
    end

    // every later READ must return its own register
    reg_write(REG_CTX_DATA, 32'h5100_0000 + delay);
    model.ctx_data[0] = 32'h5100_0000 + delay;
    reg_check(REG_ID);
    reg_check(REG_CTX_DATA);
    reg_check(REG_PORT_ENABLE);
  endtask

  task automatic test_crossings();
    phase("fc2_rst_n in each cycle of a LOOKUP and its result");
    set_event_ready(READY_ALWAYS);
    set_ready(READY_ALWAYS);
    for (int delay = 0; delay < 16; delay++)
      reset_during_lookup(0, delay, 130);
    check_counters();

    phase("fc_rst_n in each cycle of a LOOKUP and its error event");
    for (int delay = 0; delay < 16; delay++)
      reset_during_lookup(1, delay, 131);
    check_counters();

    phase("ring_rst_n in each cycle of a ring access");
    for (int delay = 0; delay < 28; delay++)
      reset_during_access(0, delay);

    phase("fc_rst_n in each cycle of a ring access to an fc_clk register");
    port_enable_write(2'b01);
    for (int delay = 0; delay < 28; delay++) begin
      reset_during_access(1, delay);
      model.port_enable = 2'b11;
    end

    phase("fc2_rst_n in each cycle of a ring access to an fc_clk2 register");
    for (int delay = 0; delay < 28; delay += 2)
      reset_during_access(2, delay);

    phase("frames after the crossings");
    rearm_pair(132);
    send_exchange(0, 132, 2048, 3);
    send_exchange(1, 133, 2048, 3);
    drain("frames after the crossings");
    check_counters();
  endtask

  // random: whole exchanges with their frames out of order, and faulty frames between them

  function automatic fcx_frame noise_frame(int port);
    fcx_frame frame;
    case (fcx_random::range(0, 5))
      0: begin
        frame = data_frame(port, fcx_random::range(0, 65535), fcx_random::next(), fcx_random::range(1, 256), 0,
                           "MAC error");
        frame.mac_error = 1;
      end
      1: frame = header_variant(port, fcx_random::range(0, 511), "TYPE 0x05");
      2: frame = raw_frame(port, fcx_random::range(1, 23), "runt");
      3: frame = data_frame(port, fcx_random::range(0, 511), 0, 0, 0, "empty");
      4: frame = data_frame(port, fcx_random::range(512, 65535), 0, fcx_random::range(1, 128), 0, "unknown RX_ID");
      default: frame = data_frame(port, fcx_random::range(480, 511), 0, fcx_random::range(1, 512), 0, "never armed");
    endcase
    frame.gap = fcx_random::range(0, 3);
    return frame;
  endfunction

  task automatic test_random();
    int used[int];

    set_ready(READY_RANDOM, fcx_random::range(60, 95));
    set_event_ready(READY_RANDOM, fcx_random::range(40, 95));
    idle_noise = 1;
    phase($sformatf("random exchanges, write cache ready %0d%%, events ready %0d%%", wc_percent, evt_percent));
    for (int x = 0; x < 28; x++) begin
      int       port = fcx_random::range(0, 1);
      int       rx_id;
      int       count = fcx_random::range(1, 6);
      int       sizes[$];
      int       offsets[$];
      int       burst = 0;
      fcx_frame frames[$];

      do
        rx_id = fcx_random::range(0, 479);
      while (used.exists(rx_id));
      used[rx_id] = 1;
      for (int i = 0; i < count; i++) begin
        sizes.push_back(fcx_random::chance(30) ? SLOT_BYTES : fcx_random::range(1, SLOT_BYTES));
        offsets.push_back(burst);
        burst += sizes[i];
      end
      arm(rx_id, port, burst);
      for (int i = 0; i < count; i++) begin
        fcx_frame frame = data_frame(port, rx_id, offsets[i], sizes[i], fcx_random::range(0, 3));
        frame.hole_percent = fcx_random::chance(30) ? fcx_random::range(1, 20) : 0;
        frames.insert(fcx_random::range(0, frames.size()), frame);
      end
      foreach (frames[i]) begin
        send(frames[i]);
        if (fcx_random::chance(30))
          send(noise_frame(fcx_random::range(0, 1)));
      end
      if (x % 7 == 6) begin
        phase($sformatf("%0d exchanges sent, %0d frames delivered", x + 1, model.delivered_frames));
        set_ready(READY_RANDOM, fcx_random::range(30, 100));
        set_event_ready(READY_RANDOM, fcx_random::range(20, 100));
      end
    end
    drain("random exchanges", 200000);

    phase("check counters and some of the contexts");
    idle_noise = 0;
    set_event_ready(READY_ALWAYS);
    check_counters();
    foreach (used[rx_id])
      if (fcx_random::chance(12))
        ctx_check(rx_id);
  endtask

  // review: one case for each review finding and model counterexample

  task automatic finding(string name, string text);
    $display("[%0t] case %s: %s", $realtime, name, text);
  endtask

  // Find the last event seen for an exchange with a given kind and code
  function automatic bit last_event(int rx_id, int kind, int code, output event_t found);
    bit hit = 0;
    foreach (model.seen_log[i])
      if (int'(model.seen_log[i].rx_id) == rx_id && int'(model.seen_log[i].kind) == kind &&
          int'(model.seen_log[i].code) == code) begin
        found = model.seen_log[i];
        hit = 1;
      end
    return hit;
  endfunction

  // Counterexamples of the context pipeline model
  task automatic model_cases();
    bit [127:0] word;
    context_t   seen;
    event_t     found;

    finding("ctx_two_accounts_then_lookup", "two ACCOUNTs of one RX_ID in consecutive cycles, then a LOOKUP in the same bank");
    arm(4, 0, 48 * 16);
    arm(6, 0, 48 * 16);
    arm(8, 1, 1 << 20);
    set_event_ready(READY_ALWAYS);
    for (int variant = 0; variant < 2; variant++)
      for (int delay = -4; delay < 12; delay++) begin
        int second = variant == 0 ? 4 : 6;
        int index = (variant * 16 + delay + 4);
        set_ready(READY_LOW);
        send_data(0, 4, index * 16, 16, 0, "first ACCOUNT");
        send_data(0, second, (variant == 0 ? 32 + index : index) * 16, 16, 0, "second ACCOUNT");
        wait_mac_idle(30);
        if (delay < 0) begin
          set_ready(READY_ALWAYS);
          wait_fc(-delay);
          send_data(1, 8, index * 64, 8, 0, "LOOKUP in the same bank");
        end
        else begin
          send_data(1, 8, index * 64, 8, 0, "LOOKUP in the same bank");
          wait_fc(delay);
          set_ready(READY_ALWAYS);
        end
        wait_frames_out(2000);
      end
    drain("two ACCOUNTs then a LOOKUP");
    ctx_check(4);
    ctx_check(6);

    finding("ctx_two_accounts_then_lookup", "bursts of one-beat ACCOUNTs while the other port floods the same bank with LOOKUPs");
    for (int bank = 0; bank < 2; bank++) begin
      ctx_arm(36 + bank, new_context(0, random_host(0), 40 * 16));
      ctx_arm(38 + bank, new_context(0, random_host(0), 40 * 16));
      ctx_arm(40 + bank, new_context(1, random_host(0), 1 << 20));
      for (int round = 0; round < 10; round++) begin
        set_ready(READY_LOW);
        for (int i = 0; i < SLOTS_PER_PORT; i++)
          send_data(0, (i % 2 ? 38 : 36) + bank, (round * 4 + i / 2) * 16, 16);
        wait_mac_idle(30);
        for (int j = 0; j < 24; j++)
          send_data(1, 40 + bank, (round * 24 + j) * 16, 1 + j % 8);
        wait_fc(10 + 2 * round);
        set_ready(READY_ALWAYS);
        wait_frames_out(4000);
      end
    end
    drain("ACCOUNT bursts against LOOKUPs");
    for (int rx_id = 36; rx_id < 42; rx_id++)
      ctx_check(rx_id);

    finding("ctx_account_then_error", "an ACCOUNT and, a cycle either side, an ERROR of the same RX_ID");
    for (int delay = -4; delay < 8; delay++) begin
      int         rx_id = 10 + 2 * (delay + 4);
      ctx_arm(rx_id, new_context(0, 64'h0000_1000_0000_0000, 1 << 20));
      model.ctx_loose[rx_id] = 1;
      set_ready(READY_LOW);
      send_data(0, rx_id, 0, 16, 0, "ACCOUNT");
      wait_mac_idle(30);
      if (delay < 0) begin
        set_ready(READY_ALWAYS);
        wait_fc(-delay);
        send_data(1, rx_id, 16, 8, 0, "wrong port");
      end
      else begin
        send_data(1, rx_id, 16, 8, 0, "wrong port");
        wait_fc(delay);
        set_ready(READY_ALWAYS);
      end
      drain("ACCOUNT against ERROR");
      ctx_read(rx_id, word);
      seen = word;
      if (!last_event(rx_id, EVT_ERROR, ERR_PORT, found))
        fcx_log::error($sformatf("no port-mismatch event for rx_id %0d", rx_id));
      else if (found.bytes_rcvd != seen.bytes_rcvd || !seen.error ||
               (seen.bytes_rcvd != 0 && seen.bytes_rcvd != 16))
        fcx_log::error($sformatf("rx_id %0d: ERROR event carries %0d bytes, context holds %0d with error %0d",
                                 rx_id, found.bytes_rcvd, seen.bytes_rcvd, seen.error));
    end

    finding("ctx_events_full_account_error", "two ERRORs and a completing ACCOUNT as the event queue fills");
    for (int fill = 4; fill < 32; fill += 2) begin
      int rx_id = 200 + fill;
      ctx_arm(rx_id, new_context(0, 64'h0000_2000_0000_0000, 16));
      set_ready(READY_ALWAYS);
      set_event_ready(READY_LOW);
      for (int i = 0; i < fill; i++)
        send_data(i % 2, 1000 + i, 0, 8, 0, "unknown RX_ID");
      wait_fc(150);
      send_data(1, 301, 0, 8, 0, "not armed");
      send_data(1, 303, 0, 8, 0, "not armed");
      send_data(0, rx_id, 0, 16, 0, "completes");
      wait_fc(300);
      set_event_ready(READY_ALWAYS);
      drain($sformatf("events after %0d fillers", fill), 10000);
    end
  endtask

  // Counterexamples of the exchange model
  task automatic exchange_cases();
    bit [127:0] word;
    bit [31:0]  value;
    event_t     found;
    longint     last_beat;

    finding("exch_mac_error_lookup_pending", "a MAC error frame ends while its LOOKUP waits behind a flood of LOOKUPs");
    arm(170, 0, 1 << 20);
    arm(172, 1, 1 << 20);
    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 2; p++) begin
        fcx_frame frame;
        send_data(p, 170 + 2 * p, i * 32, 8, 0);
        if (i % 3 == p) begin
          frame = data_frame(p, 170 + 2 * p, 65536 + i * 32, 8, 0, "MAC error behind queued LOOKUPs");
          frame.mac_error = 1;
          send(frame);
        end
      end
    drain("MAC errors behind LOOKUPs");

    finding("exch_fc2_reset_result_in_flight", "fc2_rst_n between a LOOKUP and its result, then the slot's next frame");
    for (int delay = 0; delay < 8; delay++) begin
      arm(174, 0, 1 << 20);
      send_data(0, 174, 0, 8, 0, "LOOKUP at the reset");
      while (mac_frame[0] == null)
        @(posedge fc_clk);
      wait_fc(2 + delay);
      pulse_resets(0, 1, 0);
      wait_fc2_up();
      arm(174, 0, 1 << 20);
      for (int i = 0; i < SLOTS_PER_PORT + 1; i++)
        send_data(0, 174, 4096 + i * 64, 16, 0, "after the reset");
      drain($sformatf("result in flight, reset %0d cycles after the header", delay));
    end

    finding("exch_fc2_reset_during_egress_rearm", "a started frame held by wc_ready across fc2_rst_n and a new ARM");
    arm(176, 1, 1 << 20);
    set_ready(READY_LOW);
    send_data(1, 176, 0, 512, 0, "started before the reset");
    wait_mac_idle(40);
    pulse_resets(0, 1, 0);
    wait_fc2_up();
    arm(176, 1, 3 * 256);
    wait_fc(100);
    set_ready(READY_ALWAYS);
    wait_frames_out(4000);
    send_exchange(1, 176, 256, 3);
    drain("stale ACCOUNT after re-arm");
    ctx_check(176);
    check_account_drops();

    finding("exch_abort_during_egress", "ABORT while a started frame waits for wc_ready");
    arm(178, 0, 1 << 20);
    set_ready(READY_LOW);
    send_data(0, 178, 0, 1024, 0, "in egress at the abort");
    wait_mac_idle(40);
    ctx_abort(178);
    wait_fc(1500);
    if (last_event(178, EVT_ABORTED, 0, found))
      fcx_log::error("ABORTED came while a frame of the exchange was still in egress");
    set_ready(READY_ALWAYS);
    drain("abort during egress");
    last_beat = model.done_cycle[model.done_cycle.size() - 1];
    foreach (model.seen_log[i])
      if (int'(model.seen_log[i].rx_id) == 178 && int'(model.seen_log[i].kind) == EVT_ABORTED &&
          model.seen_cycle[i] < last_beat)
        fcx_log::error("ABORTED came before the last beat of a frame that had started egress");
    arm(178, 0, 2 * 512);
    send_exchange(0, 178, 512, 2);
    drain("re-arm after abort during egress");
    ctx_check(178);

    finding("exch_abort_behind_queued_account", "ABORT while the exchange's ACCOUNT waits behind a full event queue");
    arm(180, 1, 1 << 20);
    set_event_ready(READY_LOW);
    for (int i = 0; i < 40; i++)
      send_data(0, 1100 + i, 0, 8, 0, "unknown RX_ID");
    wait_fc(600);
    send_data(1, 180, 0, 64, 0, "ACCOUNT behind full queue");
    wait_fc(800);
    ctx_abort(180);
    set_event_ready(READY_ALWAYS);
    drain("abort behind queued ACCOUNT", 20000);
    reg_read(REG_ACCOUNT_DROPS, value);
    if (value == 0)
      fcx_log::error("the ACCOUNT that waited behind the abort was not dropped");
    arm(180, 1, 2 * 64);
    send_exchange(1, 180, 64, 2);
    drain("re-arm after abort behind ACCOUNT");
    ctx_check(180);

    finding("exch_wrong_port_header_then_arm", "a frame on the wrong port for an unarmed RX_ID, then an ARM at once");
    send_data(1, 182, 0, 8, 0, "wrong port, not armed");
    arm(182, 0, 2 * 64);
    drain("wrong port before arm");
    ctx_check(182);
    send_exchange(0, 182, 64, 2);
    drain("frames after the arm");
    ctx_check(182);
  endtask

  // Findings of the second reading of the plan

  // Count the events seen for an exchange with a given kind and code, from an index of the log on
  function automatic int events_of(int rx_id, int kind, int code, int from = 0);
    int count = 0;
    for (int i = from; i < model.seen_log.size(); i++)
      if (int'(model.seen_log[i].rx_id) == rx_id && int'(model.seen_log[i].kind) == kind &&
          int'(model.seen_log[i].code) == code)
        count++;
    return count;
  endfunction

  // Abort an exchange whose frame in slot 1 is in egress behind a low wc_ready while a second frame
  // waits in the queue, then arm the RX_ID again with a new base and burst. With queued_same clear
  // the queued frame belongs to another exchange, so that the frame in egress is the only one that
  // holds the ABORT back.
  task automatic abort_in_egress_then_rearm(int port, int rx_id, bit queued_same);
    int          queued_rx_id = queued_same ? rx_id : rx_id + 2;
    int          discarded = queued_same ? 1 : 0;
    int          mark = model.seen_log.size();
    bit [31:0]   drops_before;
    bit [31:0]   drops_after;
    int          waited;
    int unsigned frames_before;
    int unsigned discards_before;

    arm(rx_id, port, 1 << 20);
    arm(rx_id + 2, port, 1 << 20);
    reg_read(REG_ACCOUNT_DROPS, drops_before);
    frames_before = model.frames[port];
    discards_before = model.discards[port];

    // hold slot 0 with another exchange, so that the old frame takes slot 1
    set_ready(READY_LOW);
    send_data(port, rx_id + 2, 0, 16, 0, "ahead of the old exchange");
    send_data(port, rx_id, 0, 1024, 0, "in egress at the abort");
    send_data(port, queued_rx_id, 1024, 512, 0, "queued at the abort");
    wait_mac_idle(40);

    // let the first frame out and stop the write cache once the old frame has started
    set_ready(READY_ALWAYS);
    while (model.frames[port] == frames_before)
      @(posedge fc_clk);
    set_ready(READY_LOW);
    wait_fc(40);

    ctx_abort(rx_id);
    wait_fc(1500);
    if (events_of(rx_id, EVT_ABORTED, 0, mark) != 0)
      fcx_log::error("DR-10: ABORTED came while the old frame still waited in egress");

    // ABORTED must follow the old frame's last beat
    set_ready(READY_ALWAYS);
    waited = 0;
    while (events_of(rx_id, EVT_ABORTED, 0, mark) == 0 && waited < 8000) begin
      @(posedge fc_clk);
      waited++;
      if (events_of(rx_id, EVT_ABORTED, 0, mark) != 0 && model.frames[port] - frames_before < 2)
        fcx_log::error($sformatf("DR-10: ABORTED came after %0d of the 2 frames ahead of it",
                                 model.frames[port] - frames_before));
    end
    if (waited >= 8000)
      fcx_log::error("DR-10: no ABORTED event after the old frame left");
    drain("DR-10 abort");

    if (model.frames[port] - frames_before != 3 - discarded || model.discards[port] - discards_before != discarded)
      fcx_log::error($sformatf("DR-10: %0d frames delivered and %0d discarded, expected %0d and %0d",
                               model.frames[port] - frames_before, model.discards[port] - discards_before,
                               3 - discarded, discarded));
    reg_read(REG_ACCOUNT_DROPS, drops_after);
    if (drops_after - drops_before != 1)
      fcx_log::error($sformatf("DR-10: ACCOUNT_DROPS rose by %0d, expected 1 for the frame that was in egress",
                               drops_after - drops_before));
    model.account_drops_low = drops_after;
    model.account_drops_high = drops_after;

    // the new arming completes on its own frames alone
    arm(rx_id, port, 3 * 320);
    send_exchange(port, rx_id, 320, 3);
    drain("DR-10 re-armed exchange");
    ctx_check(rx_id);
    if (events_of(rx_id, EVT_COMPLETE, 0, mark) != 1)
      fcx_log::error($sformatf("DR-10: %0d COMPLETE events for rx_id %0d, expected 1", events_of(rx_id, EVT_COMPLETE, 0, mark),
                               rx_id));
  endtask

  // Two ACCOUNTs queued back to back in the account queue, then a LOOKUP on the same bank. The
  // bursts are exact, so a lost count leaves the exchange without its COMPLETE.
  task automatic accounts_then_lookup(int bank);
    int first = 240 + bank;
    int other = 244 + bank;
    int probe = 248 + bank;
    int rounds = 8;

    ctx_arm(first, new_context(0, random_host(0), 3 * 16 * rounds));
    ctx_arm(other, new_context(0, random_host(0), 16 * rounds));
    ctx_arm(probe, new_context(1, random_host(0), 1 << 20));
    for (int round = 0; round < rounds; round++) begin
      set_ready(READY_LOW);
      send_data(0, first, (2 * round) * 16, 16, 0, "first ACCOUNT");
      send_data(0, first, (2 * round + 1) * 16, 16, 0, "second ACCOUNT, same RX_ID");
      wait_mac_idle(30);
      while ((fc_cycle % 2) != (round % 2))
        @(posedge fc_clk);
      set_ready(READY_ALWAYS);
      wait_fc(round / 2);
      send_data(1, probe, round * 64, 8, 0, "LOOKUP on the same bank");
      wait_frames_out(2000);

      set_ready(READY_LOW);
      send_data(0, first, (2 * rounds + round) * 16, 16, 0, "first ACCOUNT");
      send_data(0, other, round * 16, 16, 0, "second ACCOUNT, other RX_ID of the bank");
      wait_mac_idle(30);
      while ((fc_cycle % 2) != (round % 2))
        @(posedge fc_clk);
      set_ready(READY_ALWAYS);
      wait_fc(round / 2);
      send_data(1, probe, round * 64 + 32, 8, 0, "LOOKUP on the same bank");
      wait_frames_out(2000);
    end
    drain($sformatf("DR-12 bank %0d", bank));
    ctx_check(first);
    ctx_check(other);
    if (events_of(first, EVT_COMPLETE, 0) != 1 || events_of(other, EVT_COMPLETE, 0) != 1)
      fcx_log::error($sformatf("DR-12: bank %0d exchanges completed %0d and %0d times, expected once each", bank,
                               events_of(first, EVT_COMPLETE, 0), events_of(other, EVT_COMPLETE, 0)));
  endtask

  task automatic second_reading_cases();
    fcx_frame frame;

    finding("DR-10", "ABORT with a frame in egress behind a low wc_ready and another queued, then a re-arm");
    set_event_ready(READY_ALWAYS);
    abort_in_egress_then_rearm(0, 184, 1);
    abort_in_egress_then_rearm(1, 189, 1);
    abort_in_egress_then_rearm(0, 184, 0);

    finding("DR-12", "two ACCOUNTs in consecutive fc_clk2 cycles, then a LOOKUP on the same bank");
    accounts_then_lookup(0);
    accounts_then_lookup(1);

    finding("DR-13", "MAC error frames whose headers name a healthy armed exchange");
    arm(192, 0, 4 * 256);
    send_data(0, 192, 0, 256);
    frame = data_frame(0, 192, 4 * 256, 64, 0, "MAC error, offset past burst_len");
    frame.mac_error = 1;
    send(frame);
    frame = data_frame(1, 192, 256, 64, 0, "MAC error on the other port");
    frame.mac_error = 1;
    send(frame);
    frame = data_frame(0, 192, 256, 256, 0, "MAC error, offset of the next good frame");
    frame.mac_error = 1;
    send(frame);
    wait_events(192);
    for (int i = 1; i < 4; i++)
      send_data(0, 192, i * 256, 256);
    drain("DR-13");
    ctx_check(192);
    if (events_of(192, EVT_PORT_ERROR, ERR_MAC) != 3 || events_of(192, EVT_COMPLETE, 0) != 1)
      fcx_log::error($sformatf("DR-13: %0d PORT_ERROR events of code 1 and %0d COMPLETE, expected 3 and 1",
                               events_of(192, EVT_PORT_ERROR, ERR_MAC), events_of(192, EVT_COMPLETE, 0)));
    foreach (model.seen_log[i])
      if (int'(model.seen_log[i].rx_id) == 192 && int'(model.seen_log[i].kind) == EVT_ERROR)
        fcx_log::error($sformatf("DR-13: ERROR event %h for the healthy exchange", model.seen_log[i]));
  endtask

  task automatic test_review();
    bit [127:0] word;
    bit [31:0]  value;
    real        rate;

    finding("DR-1", "both ports stream full frames, so a write phase sits on the reader's bank");
    stream_full_frames(140, 2, 10);
    rate = payload_rate(15);
    $display("DR-1 payload rate %0.2f Gbit/s", rate);
    if (rate < 108.8)
      fcx_log::error($sformatf("DR-1: payload rate %0.2f Gbit/s is below 108.8", rate));

    finding("DR-2", "payloads of one to five beats in both write phases, data checked");
    ctx_arm(150, new_context(0, random_host(0), 24'hff_ffff));
    ctx_arm(151, new_context(1, random_host(0), 24'hff_ffff));
    model.measure_frame_latency = 1;
    for (int length = 8; length <= 40; length += 8)
      for (int parity = 0; parity < 2; parity++)
        for (int p = 0; p < 2; p++)
          lone_frame(data_frame(p, 150 + p, length * 64 + parity * 16 + p, length), parity);
    model.measure_frame_latency = 0;

    finding("DR-3", "event queue full while errored and good frames arrive");
    set_event_ready(READY_LOW);
    for (int i = 0; i < 12; i++) begin
      fcx_frame frame = data_frame(0, 150, (1 << 16) + 2048 + i * 64, 8, 0, "MAC error");
      frame.mac_error = 1;
      send(frame);
      send_data(0, 150, (1 << 16) + i * 64, 32);
      send_data(1, 700, 0, 8, 0, "unknown RX_ID");
      send_data(1, 151, (1 << 16) + i * 64, 32);
    end
    wait_fc(2000);
    set_event_ready(READY_ALWAYS);
    drain("DR-3", 40000);

    finding("DR-4", "2,112-byte payload while the next slots hold queued frames");
    arm(152, 0, 1 << 20);
    arm(153, 1, 1 << 20);
    long_frame_beside_queued(2112, 152);

    finding("DR-5", "fc2_rst_n with a LOOKUP in flight and frames queued behind wc_ready, then re-arm");
    arm(154, 0, 1 << 20);
    set_ready(READY_LOW);
    send_exchange(0, 154, 256, 4);
    wait_mac_idle(30);
    send_data(1, 154, 0, 8, 0, "LOOKUP in flight");
    while (mac_frame[1] == null)
      @(posedge fc_clk);
    wait_fc(3);
    pulse_resets(0, 1, 0);
    wait_fc(20);
    set_ready(READY_ALWAYS);
    wait_fc2_up();
    arm(154, 0, 4 * 256);
    send_exchange(0, 154, 256, 4);
    drain("DR-5");
    ctx_check(154);

    finding("DR-6", "each reset during a ring access, then READs that must return their own registers");
    reset_during_access(0, 9);
    reset_during_access(1, 14);
    reset_during_access(2, 18);

    finding("DR-7", "minimum frames with same-parity RX_IDs on both ports, and LOOKUP against a write-back");
    arm(156, 0, 1 << 20);
    arm(158, 1, 1 << 20);
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 2; p++)
        send_data(p, 156 + 2 * p, i * 8, 8, 3);
    drain("DR-7 minimum frames");
    model.measure_frame_latency = 1;
    for (int delay = 0; delay < 10; delay++) begin
      send_data(0, 156, 4096 + delay * 128, 48);
      wait_frames_out(2000);
      wait_fc(delay);
      send_data(0, 156, 4096 + delay * 128 + 64, 8);
      wait_frames_out(2000);
    end
    model.measure_frame_latency = 0;

    finding("DR-8", "event queue full, and a READ and an ARM must still finish");
    arm(160, 0, 256);
    arm(161, 1, 256);
    set_event_ready(READY_LOW);
    for (int i = 0; i < 24; i++)
      send_data(i % 2, 600 + i, 0, 8, 0, "unknown RX_ID");
    send_data(0, 160, 0, 256);
    send_data(1, 161, 0, 256);
    wait_fc(2000);
    ctx_read(156, word);
    arm(162, 0, 512);
    ctx_check(162);
    set_event_ready(READY_ALWAYS);
    drain("DR-8", 40000);

    finding("DR-9", "each reset alone from a random state, then the credit count and outputs");
    for (int round = 0; round < 3; round++) begin
      arm(164, 0, 1 << 20);
      arm(165, 1, 1 << 20);
      background_traffic(164, 5);
      wait_fc(fcx_random::range(100, 900));
      #(real'(fcx_random::range(0, 900)) / 1000.0);
      case (round)
        0: pulse_resets(1, 0, 0);
        1: pulse_resets(0, 1, 0);
        default: pulse_resets(0, 0, 1);
      endcase
      if (round == 1)
        wait_fc2_up();
      drop_queued_frames();
      drain($sformatf("DR-9 round %0d", round));
      reg_check(REG_SLOTS_FREE);
    end

    model_cases();
    exchange_cases();
    second_reading_cases();

    phase("check counters");
    check_counters();
  endtask

  // aborts: ABORT and fc2_rst_n against frames at the write cache and in the slot manager

  int     abort_phase[2] = '{-1, -1};
  longint abort_first_byte = -1;

  // Find a ring_clk edge well inside an fc_clk cycle in each half of the fc_clk2 cycle. Each repeats
  // exactly every 471 ring_clk cycles.
  task automatic choose_abort_phases();
    int period_ps = int'(period_ns * 1000.0);
    for (int i = 0; i < 1000 && (abort_phase[0] < 0 || abort_phase[1] < 0); i++) begin
      @(posedge ring_clk);
      if (phase_inside(fc_phase_ps()) && abort_phase[fc2_half()] < 0)
        abort_phase[fc2_half()] = fc_phase_ps();
    end
    if (abort_phase[0] < 0 || abort_phase[1] < 0)
      fcx_log::error("no ring_clk edge fell inside both halves of an fc_clk2 cycle");
    else
      fcx_log::note($sformatf("ABORT requests start on ring_clk edges %0d ps and %0d ps after an fc_clk2 edge",
                              abort_phase[0], abort_phase[1] + period_ps));
  endtask

  // Choose between two texts. A conditional operator on two string literals pads the shorter one.
  function automatic string either(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string phase_text(int half);
    return $sformatf("ring_clk %0d ps after fc_clk2", abort_phase[half] + (half ? int'(period_ns * 1000.0) : 0));
  endfunction

  // Post an ABORT with its first ring byte at the chosen phase. From that byte's cycle, release
  // wc_ready so that the waiting beat is taken release_after cycles later, and resume a paused frame
  // resume cycles later, where either is 0 or more.
  task automatic phased_abort(int rx_id, int half, int release_after, fcx_frame paused = null, int resume = -1);
    int launches = ring_launches;
    ring_launch_at(abort_phase[half], half);
    fork
      ctx_abort(rx_id);
      begin
        for (int i = 0; i < 600 && ring_launches == launches; i++)
          @(posedge ring_clk);
        ring_launch_phase = -1;
        if (ring_launches == launches)
          fcx_log::error($sformatf("no ABORT request left at %s in 600 ring_clk cycles (nearest %0d ps)",
                                   phase_text(half), ring_launch_nearest + (half ? int'(period_ns * 1000.0) : 0)));
        abort_first_byte = ring_first_sent_fc;
        if (release_after >= 0)
          wc_release_cycle = abort_first_byte + release_after;
        if (paused != null && resume >= 0)
          paused.resume_at = abort_first_byte + resume;
      end
    join
  endtask

  task automatic wait_presented(fcx_frame frame, int max_cycles = 400);
    for (int i = 0; i < max_cycles && frame.first_beat_cycle < 0; i++)
      @(posedge fc_clk);
    if (frame.first_beat_cycle < 0)
      fcx_log::error($sformatf("%s never appeared on wc_*", frame.describe()));
  endtask

  function automatic longint event_cycle(int rx_id, int kind, int code, int from);
    for (int i = from; i < model.seen_log.size(); i++)
      if (int'(model.seen_log[i].rx_id) == rx_id && int'(model.seen_log[i].kind) == kind &&
          int'(model.seen_log[i].code) == code)
        return model.seen_cycle[i];
    return -1;
  endfunction

  // Wait until the MAC is idle, no frame is left in the model's egress, every credit is back and the
  // ABORTED event of an exchange has come
  task automatic wait_aborted(int rx_id, int from, int max_cycles, output bit seen);
    int waited = 0;
    while (!(all_quiet() && events_of(rx_id, EVT_ABORTED, 0, from) != 0) && waited < max_cycles) begin
      @(posedge fc_clk);
      waited++;
    end
    seen = events_of(rx_id, EVT_ABORTED, 0, from) != 0;
  endtask

  // Report a failed trial of a case. The first two are mismatches and later ones notes, because the
  // case ends with one mismatch that lists every failed trial.
  function automatic void case_failure(string text, int earlier);
    if (earlier < 2)
      fcx_log::error(text);
    else
      fcx_log::note(text);
  endfunction

  // Read FRAMES and DISCARDS of a port and compare them with the frames seen on wc_*. After a
  // mismatch the model takes the block's counts, so that each later trial is judged alone.
  task automatic counts_agree(string name, string where, int port, int earlier, output bit agreed);
    bit [31:0] frames_read;
    bit [31:0] discards_read;
    model.settle();
    reg_read(REG_FRAMES + 16'(4 * port), frames_read);
    reg_read(REG_DISCARDS + 16'(4 * port), discards_read);
    agreed = frames_read == model.frames[port] && discards_read == model.discards[port];
    if (!agreed) begin
      case_failure($sformatf("case %s: %s: FRAMES_%0d reads %0d and DISCARDS_%0d %0d, but the frames seen on wc_* give %0d and %0d",
                             name, where, port, frames_read, port, discards_read, model.frames[port],
                             model.discards[port]), earlier);
      model.frames[port] = frames_read;
      model.discards[port] = discards_read;
    end
  endtask

  // Report a trial whose ABORTED never came, show that a later ABORT of an idle RX_ID stays busy,
  // and bring the block back with fc_rst_n and fc2_rst_n, the only way out of that state
  task automatic abort_stuck(string name, string where, int rx_id, int idle_id, int failures);
    bit [31:0] status;
    if (failures <= 2) begin
      fcx_log::error($sformatf("case %s: %s: CTX_STATUS showed the ABORT of rx_id %0d finished%s, but no ABORTED event came in 3,000 cycles",
                               name, where, rx_id, either(model.frames_pending() == 0 && mac_idle_now() &&
                                                          credit[0] == SLOTS_PER_PORT && credit[1] == SLOTS_PER_PORT,
                                                          " and its frames left", " and frames are still in the block")));
      model.expect_event(EVT_ABORTED, 0, 0, idle_id, 0, "ABORT of an idle RX_ID", 1, 1);
      reg_write(REG_CTX_CMD, {7'b0, 9'(idle_id), 14'b0, 2'(CMD_ABORT)});
      for (int i = 0; i < 40; i++) begin
        reg_read(REG_CTX_STATUS, status);
        if (!status[0])
          break;
      end
      if (status[0])
        fcx_log::error($sformatf("case %s: a later ABORT of idle rx_id %0d is still busy after 40 polls (CTX_STATUS %h)",
                                 name, idle_id, status));
    end
    else
      fcx_log::note($sformatf("case %s: %s: no ABORTED event for rx_id %0d", name, where, rx_id));
    pulse_resets(1, 1, 0);
    wait_fc2_up();
  endtask

  function automatic string offsets_text(int offsets[$]);
    string text = "";
    foreach (offsets[i])
      text = {text, either(i == 0, "", " "), $sformatf("%0d", offsets[i])};
    return text;
  endfunction

  // End a case swept at both phases with one line
  function automatic void case_summary(string name, int failed[2][$], int first, int last);
    if (failed[0].size() + failed[1].size() == 0)
      fcx_log::note($sformatf("case %s: k %0d to %0d passed at both phases", name, first, last));
    else
      fcx_log::error($sformatf("case %s: failed at k = %s on port 0 (%s) and k = %s on port 1 (%s)", name,
                               offsets_text(failed[0]), phase_text(0), offsets_text(failed[1]), phase_text(1)));
  endfunction

  // A one-beat frame of the aborted exchange waits on wc_* and is taken k cycles after the ABORT's
  // first ring byte. With ahead set, a one-beat frame of another exchange waits in its place, and
  // the aborted exchange's frame follows it as soon as it is taken, so that its beat is presented
  // as the ABORT acts.
  task automatic abort_at_write_cache(string name, bit ahead, int first, int last);
    int failed[2][$];

    for (int half = 0; half < 2; half++) begin
      int       port = half;
      int       rx_id = 40 + port;
      int       other = 42 + port;
      int       idle_id = 46 + port;
      context_t word = new_context(port, random_host(0), 1 << 20);

      ctx_arm(other, new_context(port, random_host(0), 1 << 20));
      for (int k = first; k <= last; k++) begin
        fcx_frame frame = data_frame(port, rx_id, 16 * k, 1 + k % 16, 0, either(ahead, "behind a waiting beat",
                                                                                      "waiting on wc_*"));
        fcx_frame lead = data_frame(port, other, 16 * k, 1 + (k + 7) % 16, 0, "waiting on wc_* ahead");
        fcx_frame head = ahead ? lead : frame;
        string    where = $sformatf("port %0d, k %0d, %s", port, k, phase_text(half));
        int       mark = model.seen_log.size();
        bit       seen;
        bit       agreed;

        ctx_arm(rx_id, word);
        set_ready(READY_LOW);
        if (ahead)
          send(lead);
        send(frame);
        wait_presented(head);
        phased_abort(rx_id, half, k);
        wait_aborted(rx_id, mark, 3000, seen);
        wc_release_cycle = -1;
        set_ready(READY_ALWAYS);
        if (head.last_beat_cycle != abort_first_byte + k)
          fcx_log::error($sformatf("case %s: %s: the waiting beat was taken %0d cycles after the first byte", name,
                                   where, head.last_beat_cycle - abort_first_byte));

        if (!seen) begin
          failed[half].push_back(k);
          abort_stuck(name, where, rx_id, idle_id, failed[0].size() + failed[1].size());
          ctx_arm(other, new_context(port, random_host(0), 1 << 20));
          continue;
        end
        if (event_cycle(rx_id, EVT_ABORTED, 0, mark) < frame.last_beat_cycle)
          fcx_log::error($sformatf("case %s: %s: ABORTED came before the last beat of the frame", name, where));
        if (ahead) begin
          counts_agree(name, where, port, failed[0].size() + failed[1].size(), agreed);
          if (!agreed)
            failed[half].push_back(k);
        end
      end
    end
    case_summary(name, failed, first, last);
    drain({"case ", name});
  endtask

  // A frame of another exchange with three to six beats waits on wc_*, and a one-beat frame of the
  // aborted exchange waits behind it. The last beat of the frame ahead is taken k cycles after the
  // ABORT's first ring byte. The frame behind may be delivered or discarded, but counted once.
  task automatic abort_behind_long_frame(string name, int first, int last);
    int failed[2][$];

    for (int half = 0; half < 2; half++) begin
      int       port = half;
      int       rx_id = 40 + port;
      int       other = 42 + port;
      int       idle_id = 46 + port;
      context_t word = new_context(port, random_host(0), 1 << 20);

      ctx_arm(other, new_context(port, random_host(0), 1 << 20));
      for (int k = first; k <= last; k++) begin
        int       beats = 3 + k % 4;
        fcx_frame lead = data_frame(port, other, 4096 + 128 * k, 16 * beats, 0, "waiting on wc_* ahead");
        fcx_frame frame = data_frame(port, rx_id, 16 * k, 1 + k % 16, 0, "behind a waiting frame");
        string    where = $sformatf("port %0d, k %0d, %s", port, k, phase_text(half));
        int       mark = model.seen_log.size();
        bit       seen;
        bit       agreed;

        ctx_arm(rx_id, word);
        set_ready(READY_LOW);
        send(lead);
        send(frame);
        wait_presented(lead);
        phased_abort(rx_id, half, k - beats + 1);
        wait_aborted(rx_id, mark, 3000, seen);
        wc_release_cycle = -1;
        set_ready(READY_ALWAYS);
        if (lead.last_beat_cycle != abort_first_byte + k)
          fcx_log::note($sformatf("case %s: %s: the last beat ahead was taken %0d cycles after the first byte", name,
                                  where, lead.last_beat_cycle - abort_first_byte));

        if (!seen) begin
          failed[half].push_back(k);
          abort_stuck(name, where, rx_id, idle_id, failed[0].size() + failed[1].size());
          ctx_arm(other, new_context(port, random_host(0), 1 << 20));
          continue;
        end
        counts_agree(name, {where, either(frame.delivered, ", frame behind delivered", ", frame behind discarded")}, port,
                     failed[0].size() + failed[1].size(), agreed);
        if (!agreed)
          failed[half].push_back(k);
      end
    end
    case_summary(name, failed, first, last);
    drain({"case ", name});
  endtask

  // A frame of the aborted exchange has taken its slot before the ABORT, and its LOOKUP comes later.
  // It must be discarded without an event, and ABORTED must wait until it has gone. In the first
  // form only word 0 has arrived, and the rest follows once CTX_STATUS shows the ABORT finished. In
  // the second, word 2, which issues the LOOKUP, arrives k cycles after the ABORT's first ring byte.
  task automatic abort_pending_lookup(string name, int first, int last);
    int failed[2][$];
    int seen_error = 0;
    int seen_missing = 0;
    int seen_early = 0;

    // hold none to seven frames of another RX_ID ahead, so that the paused frame takes each slot in turn
    for (int port = 0; port < 2; port++)
      ctx_arm(50 + port, new_context(port, random_host(0), 1 << 20));
    for (int slot = 0; slot < SLOTS_PER_PORT; slot++)
    for (int port = 0; port < 2; port++) begin
      int       rx_id = 40 + port;
      fcx_frame frame = data_frame(port, rx_id, 0, 8, 0, "word 0 only at the ABORT");
      int       mark = model.seen_log.size();
      bit       seen;
      bit       agreed;
      longint   aborted;

      ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));
      set_ready(slot == 0 ? READY_ALWAYS : READY_LOW);
      for (int i = 0; i < slot; i++)
        send_data(port, 50 + port, 64 * (8 * slot + i), 16, 0, "held by wc_ready");
      frame.pause_word = 1;
      send(frame);
      while (frame.start_cycle < 0)
        @(posedge fc_clk);
      wait_fc(4);
      model.expect_event(EVT_ERROR, ERR_NOT_ARMED, port, rx_id, 0, "frame that held a slot", 1, 1);
      ctx_abort(rx_id);
      for (int i = 0; i < 2000 && events_of(rx_id, EVT_ABORTED, 0, mark) == 0; i++)
        @(posedge fc_clk);
      if (events_of(rx_id, EVT_ABORTED, 0, mark) != 0)
        fcx_log::error($sformatf("case %s: port %0d: ABORTED for rx_id %0d came while its frame that took a slot before the ABORT had sent word 0 alone",
                                 name, port, rx_id));
      frame.resume_at = fc_cycle;
      set_ready(READY_ALWAYS);
      wait_aborted(rx_id, mark, 3000, seen);
      wait_fc(100);
      aborted = event_cycle(rx_id, EVT_ABORTED, 0, mark);
      if (events_of(rx_id, EVT_ERROR, ERR_NOT_ARMED, mark) != 0)
        fcx_log::error($sformatf("case %s: port %0d: the frame that took a slot before the ABORT was discarded with ERROR code 3%s",
                                 name, port, either(aborted >= 0 && aborted < event_cycle(rx_id, EVT_ERROR, ERR_NOT_ARMED, mark),
                                                    ", after ABORTED", "")));
      if (!seen)
        fcx_log::error($sformatf("case %s: port %0d: no ABORTED for rx_id %0d in 3,000 cycles after its frame ended",
                                 name, port, rx_id));
      else if (frame.delivered)
        fcx_log::error($sformatf("case %s: port %0d: the frame that ended after the ABORT finished was delivered", name,
                                 port));
      wait_frames_out(4000);
      counts_agree(name, $sformatf("port %0d, frame resumed after the ABORT behind %0d held frames", port, slot), port,
                   0, agreed);
    end

    // a frame of another RX_ID paused before its header across the ABORT is delivered
    for (int port = 0; port < 2; port++) begin
      int       rx_id = 40 + port;
      fcx_frame frame = data_frame(port, 50 + port, 1 << 16, 8, 0, "another RX_ID, word 0 only at the ABORT");
      int       mark = model.seen_log.size();
      bit       seen;
      bit       agreed;

      ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));
      set_ready(READY_ALWAYS);
      frame.pause_word = 1;
      send(frame);
      while (frame.start_cycle < 0)
        @(posedge fc_clk);
      wait_fc(4);
      ctx_abort(rx_id);
      frame.resume_at = fc_cycle;
      wait_aborted(rx_id, mark, 3000, seen);
      wait_frames_out(4000);
      if (!seen)
        fcx_log::error($sformatf("case %s: port %0d: no ABORTED for rx_id %0d after a frame of rx_id %0d ended",
                                 name, port, rx_id, 50 + port));
      if (!frame.delivered)
        fcx_log::error($sformatf("case %s: port %0d: the frame of rx_id %0d, paused before its header across the ABORT of rx_id %0d, was not delivered",
                                 name, port, 50 + port, rx_id));
      counts_agree(name, $sformatf("port %0d, frame of another RX_ID resumed after the ABORT", port), port, 0, agreed);
    end

    for (int half = 0; half < 2; half++) begin
      int       port = half;
      int       rx_id = 40 + port;
      context_t word = new_context(port, random_host(0), 1 << 20);

      for (int k = first; k <= last; k++) begin
        fcx_frame frame = data_frame(port, rx_id, 16 * k, 1 + k % 16, 0, "LOOKUP after the ABORT");
        string    where = $sformatf("port %0d, k %0d, %s", port, k, phase_text(half));
        int       mark = model.seen_log.size();
        bit       seen;
        bit       agreed;
        bit       bad = 0;
        longint   aborted;
        longint   gone;

        ctx_arm(rx_id, word);
        frame.pause_word = 2;
        send(frame);
        while (frame.start_cycle < 0)
          @(posedge fc_clk);
        wait_fc(4);
        model.expect_event(EVT_ERROR, ERR_NOT_ARMED, port, rx_id, 0, "frame that held a slot", 1, 1);
        phased_abort(rx_id, half, -1, frame, k);
        wait_aborted(rx_id, mark, 3000, seen);
        wait_fc(100);
        if (frame.header_cycle != abort_first_byte + k)
          fcx_log::error($sformatf("case %s: %s: word 2 arrived %0d cycles after the first byte", name, where,
                                   frame.header_cycle - abort_first_byte));

        aborted = event_cycle(rx_id, EVT_ABORTED, 0, mark);
        gone = frame.delivered ? frame.last_beat_cycle : frame.end_cycle;
        if (events_of(rx_id, EVT_ERROR, ERR_NOT_ARMED, mark) != 0) begin
          bad = 1;
          case_failure($sformatf("case %s: %s: the frame was discarded with ERROR code 3, %0d cycles after ABORTED",
                                 name, where, event_cycle(rx_id, EVT_ERROR, ERR_NOT_ARMED, mark) - aborted),
                       seen_error++);
        end
        if (!seen) begin
          bad = 1;
          case_failure($sformatf("case %s: %s: no ABORTED for rx_id %0d in 3,000 cycles", name, where, rx_id),
                       seen_missing++);
        end
        else if (aborted < gone) begin
          bad = 1;
          case_failure($sformatf("case %s: %s: ABORTED came %0d cycles before the frame had gone", name, where,
                                 gone - aborted), seen_early++);
        end
        counts_agree(name, where, port, failed[0].size() + failed[1].size(), agreed);
        if (bad || !agreed)
          failed[half].push_back(k);
        if (!seen) begin
          pulse_resets(1, 1, 0);
          wait_fc2_up();
        end
      end
    end
    case_summary(name, failed, first, last);
    drain({"case ", name});
  endtask

  // A one-beat frame of exchange A waits on wc_*, and a one-beat frame of exchange B has ended
  // behind it, so that B's first beat waits inside the egress. An fc2_rst_n or an ABORT of B then
  // comes a number of cycles after B's last word, and wc_ready rises at once or well after. B has not
  // started egress and must be discarded.
  task automatic skid_trial(string name, bit by_abort, int port, int delay, bit late, int earlier, output bit bad);
    int        a_id = 144 + port;
    int        b_id = 146 + port;
    context_t  word = new_context(port, random_host(0), 1 << 20);
    fcx_frame  a_frame = data_frame(port, a_id, 16 * delay, 1 + delay % 16, 0, "A, waiting on wc_*");
    fcx_frame  b_frame = data_frame(port, b_id, 16 * delay, 1 + (delay + late) % 16, 0, "B, behind A's beat");
    string     where = $sformatf("port %0d, %s %0d cycles after B's rx_end, wc_ready %s", port,
                                 either(by_abort, "ABORT written", "fc2_rst_n"), delay, either(late, "late", "at once"));
    int        mark = model.seen_log.size();
    bit        agreed;
    longint    fall;

    bad = 0;
    ctx_arm(a_id, word);
    ctx_arm(b_id, word);
    set_ready(READY_LOW);
    send(a_frame);
    send(b_frame);
    while (b_frame.end_cycle < 0)
      @(posedge fc_clk);
    wait_fc(delay - int'(fc_cycle - b_frame.end_cycle));
    fall = fc_cycle;
    if (by_abort) begin
      ctx_abort(b_id);

      // the model's own report of a late start is replaced by the case's
      foreach (model.egress[i])
        if (model.egress[i].frame == b_frame)
          model.egress[i].discard_sure = 0;
      if (late)
        wait_fc(400);
      set_ready(READY_ALWAYS);
    end
    else begin
      pulse_resets(0, 1, 0);

      // the model's own bound on a late start is replaced by the case's report
      foreach (model.egress[i])
        if (model.egress[i].frame == b_frame)
          model.egress[i].fc2_fall_cycle = -1;
      if (!late)
        set_ready(READY_ALWAYS);
      wait_fc2_up();
      set_ready(READY_ALWAYS);
    end
    wait_frames_out(3000);
    if (by_abort) begin
      bit seen;
      wait_aborted(b_id, mark, 3000, seen);
      if (!seen) begin
        case_failure($sformatf("case %s: %s: no ABORTED for rx_id %0d", name, where, b_id), earlier);
        bad = 1;
      end
    end
    if (b_frame.delivered) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: B delivered at host address %h, its first beat on wc_* %0d cycles after the %s",
                             name, where, word.host_addr + 64'(16 * delay), b_frame.first_beat_cycle - fall,
                             either(by_abort, "ABORT was written", "fall")), earlier);
    end
    if (!a_frame.delivered) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: A, whose beat waited on wc_*, was not delivered", name, where), earlier);
    end
    counts_agree(name, where, port, earlier, agreed);
    if (!agreed)
      bad = 1;
  endtask

  // ABORT sweep windows
  // The sign-off runs sweep k over 100 to 130, which holds every window in which release 1.7 failed, and every
  // third delay. +sweeps=full takes the whole ranges of the cases, for the long runs outside sign-off.
  function automatic int sweep_first(int first);
    return full_sweeps ? first : 100;
  endfunction

  function automatic int sweep_last(int last);
    return full_sweeps ? last : 130;
  endfunction

  task automatic skid_cases(string name, bit by_abort);
    int failed[$];
    int step = full_sweeps ? 1 : 3;

    for (int delay = 30; delay <= 60; delay += step)
      for (int late = 0; late < 2; late++) begin
        bit bad;
        skid_trial(name, by_abort, delay % 2, delay, late, failed.size(), bad);
        if (bad)
          failed.push_back(2 * delay + late);
      end
    if (failed.size() > 0) begin
      string text = "";
      foreach (failed[i])
        text = {text, either(i == 0, "", " "), $sformatf("%0d%s", failed[i] / 2, either(failed[i] % 2, "L", ""))};
      fcx_log::error($sformatf("case %s: failed at delays %s (L: wc_ready late)", name, text));
    end
    else
      fcx_log::note($sformatf("case %s: delays 30 to 60 in steps of %0d, wc_ready at once and late, passed", name, step));
    drain({"case ", name});
  endtask

  // Classification at the last word

  // A frame of the aborted or swept RX_ID pauses before word pause_word, across an ABORT of that
  // RX_ID or an fc2_rst_n pulse, and its last word comes once CTX_STATUS shows the command or the
  // sweep finished. An empty payload and a MAC error decide the frame's count and event, because
  // the frame is classified at its last word. The silent discards of ABORT and fc2_rst_n apply
  // only to kept frames.
  task automatic classified_trial(string name, bit by_abort, bit mac_error, int port, int fill, int length,
                                  int pause_word, int earlier, output bit bad);
    int        rx_id = 300 + port;
    fcx_frame  frame = fcx_frame::data_frame(port, rx_id, 0, length, fcx_random::range(0, 255), fill);
    string     where = $sformatf("port %0d, %0s, paused after word %0d", port,
                                 either(mac_error, $sformatf("payload %0d bytes with MAC error", length),
                                        $sformatf("fill %0d and empty payload", fill)), pause_word - 1);
    int        mark = model.seen_log.size();
    longint    beats = beats_taken;
    int        want_discards = mac_error;
    int        want_empty = !mac_error;
    int        port_errors = 0;
    int        aborted = 0;
    int        others = 0;
    bit [31:0] frames_before;
    bit [31:0] discards_before;
    bit [31:0] empty_before;
    bit [31:0] frames_after;
    bit [31:0] discards_after;
    bit [31:0] empty_after;
    bit [31:0] status;

    bad = 0;

    // take the counters before
    reg_read(REG_FRAMES + 16'(4 * port), frames_before);
    reg_read(REG_DISCARDS + 16'(4 * port), discards_before);
    reg_read(REG_EMPTY_RUNT + 16'(4 * port), empty_before);

    // hold the frame at its pause
    ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));
    frame.label = either(by_abort, "across the ABORT", "across fc2_rst_n");
    frame.mac_error = mac_error;
    frame.pause_word = pause_word;
    send(frame);
    while (mac_frame[port] != frame || mac_word[port] != pause_word)
      @(posedge fc_clk);
    wait_fc(8);

    // run the ABORT or the reset and its sweep to the end
    if (by_abort) begin
      ctx_abort(rx_id);
      wait_fc(200);
      if (pause_word <= 2 && events_of(rx_id, EVT_ABORTED, 0, mark) != 0) begin
        bad = 1;
        case_failure($sformatf("case %s: %s: ABORTED came before the header's RX_ID had arrived", name, where),
                     earlier);
      end
    end
    else begin
      pulse_resets(0, 1, 0);
      wait_fc2_up();
    end

    // send the rest and let every event and credit come
    frame.resume_at = fc_cycle;
    while (frame.end_cycle < 0)
      @(posedge fc_clk);
    for (int i = 0; i < 2000 && ((mac_error && events_of(rx_id, EVT_PORT_ERROR, ERR_MAC, mark) == 0) ||
                                 (by_abort && events_of(rx_id, EVT_ABORTED, 0, mark) == 0)); i++)
      @(posedge fc_clk);
    wait_frames_out(3000);
    wait_fc(200);

    // count once, in the class of the last word
    reg_read(REG_FRAMES + 16'(4 * port), frames_after);
    reg_read(REG_DISCARDS + 16'(4 * port), discards_after);
    reg_read(REG_EMPTY_RUNT + 16'(4 * port), empty_after);
    if (frames_after != frames_before || discards_after - discards_before != want_discards ||
        16'(empty_after - empty_before) != want_empty) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: FRAMES_%0d +%0d, DISCARDS_%0d +%0d and EMPTY +%0d, expected +0, +%0d and +%0d",
                             name, where, port, frames_after - frames_before, port, discards_after - discards_before,
                             16'(empty_after - empty_before), want_discards, want_empty), earlier);
    end
    model.frames[port] = frames_after;
    model.discards[port] = discards_after;
    model.empty[port] = empty_after[15:0];

    // one PORT_ERROR of the header's RX_ID for a MAC error, one ABORTED for an ABORT, and nothing else
    for (int i = mark; i < model.seen_log.size(); i++)
      if (int'(model.seen_log[i].rx_id) == rx_id) begin
        if (model.seen_log[i].kind == EVT_PORT_ERROR && model.seen_log[i].code == ERR_MAC &&
            model.seen_log[i].port == 1'(port))
          port_errors++;
        else if (model.seen_log[i].kind == EVT_ABORTED)
          aborted++;
        else
          others++;
      end
    if (port_errors != int'(mac_error) || aborted != int'(by_abort) || others != 0) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: %0d PORT_ERROR code 1, %0d ABORTED and %0d other events of rx_id %0d, expected %0d, %0d and 0",
                             name, where, port_errors, aborted, others, rx_id, mac_error, by_abort), earlier);
    end

    // drop what the model still waits for, once reported, so that the next trial stands alone
    for (int i = model.events.size() - 1; i >= 0; i--)
      if (int'(model.events[i].value.rx_id) == rx_id)
        model.events.delete(i);

    // no beat, every credit back, no command left busy
    if (beats_taken != beats) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: %0d beats on wc_*", name, where, beats_taken - beats), earlier);
    end
    if (credit[port] != SLOTS_PER_PORT) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: port %0d has %0d of %0d credits back", name, where, port, credit[port],
                             SLOTS_PER_PORT), earlier);
    end
    reg_read(REG_CTX_STATUS, status);
    if (status[1:0] != 2'b00) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: CTX_STATUS reads %h after the frame", name, where, status), earlier);
    end

    // an ABORT that never ended leaves the block stuck until both resets
    if (by_abort && aborted == 0) begin
      pulse_resets(1, 1, 0);
      wait_fc2_up();
    end
  endtask

  // Empty payloads of one to three fill bytes, or MAC errors on payloads of 8 to 39 bytes, on both
  // ports, each paused after the given words
  task automatic classified_cases(string name, bit by_abort, bit mac_error, int first_pause, int last_pause);
    int lengths[4] = '{8, 13, 26, 39};
    int failed = 0;
    int trials = 0;

    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < (mac_error ? 4 : 3); i++)
        for (int pause = first_pause; pause <= last_pause; pause++) begin
          bit bad;
          if (mac_error)
            classified_trial(name, by_abort, 1, port, -1, lengths[i], pause + 1, failed, bad);
          else
            classified_trial(name, by_abort, 0, port, i + 1, 0, pause + 1, failed, bad);
          trials++;
          if (bad)
            failed++;
        end
    if (failed > 0)
      fcx_log::error($sformatf("case %s: %0d of %0d trials failed", name, failed, trials));
    else
      fcx_log::note($sformatf("case %s: %0d trials passed", name, trials));
    drain({"case ", name});
  endtask

  // Last word against the command

  typedef enum int {LAST_KEPT, LAST_EMPTY, LAST_MAC_ERROR} last_kind_t;

  function automatic string last_kind_text(last_kind_t kind);
    case (kind)
      LAST_KEPT:  return "kept frame";
      LAST_EMPTY: return "empty payload";
      default:    return "MAC error";
    endcase
  endfunction

  // Read FRAMES, DISCARDS and EMPTY_RUNT of a port into the model, which the trials below take as
  // their counts before
  task automatic take_counts(int port);
    bit [31:0] value;
    reg_read(REG_FRAMES + 16'(4 * port), value);
    model.frames[port] = value;
    reg_read(REG_DISCARDS + 16'(4 * port), value);
    model.discards[port] = value;
    reg_read(REG_EMPTY_RUNT + 16'(4 * port), value);
    model.empty[port] = value[15:0];
  endtask

  // A frame of rx_id 300 + port stops before its last word, which then arrives offset cycles after
  // the first byte of the ABORT's WRITE or after the fall of fc2_rst_n. A kept frame there is
  // delivered only if the command has not reached it yet. An empty payload or a MAC error must
  // count exactly once, in EMPTY or DISCARDS, whatever the offset.
  task automatic last_word_trial(string name, bit by_abort, last_kind_t kind, int port, int offset, int earlier,
                                 output bit bad, output bit delivered, output int latency);
    int          rx_id = 300 + port;
    int          lengths[4] = '{8, 13, 26, 39};
    int          length = kind == LAST_KEPT ? 8 : kind == LAST_EMPTY ? 0 : lengths[(offset % 4 + 4) % 4];
    int          fill = kind == LAST_EMPTY ? 1 + (offset % 3 + 3) % 3 : -1;
    fcx_frame    frame = fcx_frame::data_frame(port, rx_id, 0, length, fcx_random::range(0, 255), fill);
    string       where = $sformatf("port %0d, %0s, last word at %0d", port, last_kind_text(kind), offset);
    int          mark = model.seen_log.size();
    longint      beats = beats_taken;
    int unsigned frames_before = model.frames[port];
    int unsigned discards_before = model.discards[port];
    int unsigned empty_before = model.empty[port];
    int          want_discards = kind == LAST_MAC_ERROR;
    int          want_empty = kind == LAST_EMPTY;
    int          port_errors = 0;
    int          aborted = 0;
    int          others = 0;
    longint      from;
    bit [31:0]   frames_after;
    bit [31:0]   discards_after;
    bit [31:0]   empty_after;
    bit [31:0]   status;

    bad = 0;
    delivered = 0;
    latency = -1;

    // hold the frame before its last word
    ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));
    frame.label = {"last word ", either(by_abort, "across the ABORT", "across fc2_rst_n")};
    frame.mac_error = kind == LAST_MAC_ERROR;
    frame.pause_word = frame.words() - 1;
    send(frame);
    while (mac_frame[port] != frame || mac_word[port] != frame.pause_word)
      @(posedge fc_clk);
    wait_fc(8);

    // time the last word from the ABORT's first byte, or from the fall in the port's half of fc_clk2
    if (by_abort) begin
      phased_abort(rx_id, port, -1, frame, offset);
      from = abort_first_byte;
    end
    else begin
      int edges;
      @(posedge fc_clk);
      #0.2;
      edges = 40 + int'((fc_clk2 === 1'b1) != (port == 0));
      from = fc_cycle + edges - 1;
      frame.resume_at = from + offset;
      repeat (edges)
        @(posedge fc_clk);
      pulse_resets(0, 1, 0);
      wait_fc2_up();
    end

    // let the frame, its events and its credit come
    while (frame.end_cycle < 0)
      @(posedge fc_clk);
    if (frame.end_cycle - from != offset) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: the last word came %0d cycles after the %s", name, where,
                             frame.end_cycle - from, either(by_abort, "first byte", "fall")), earlier);
    end
    wait_frames_out(3000);
    for (int i = 0; i < 3000 && ((by_abort && events_of(rx_id, EVT_ABORTED, 0, mark) == 0) ||
                                 (by_abort && kind == LAST_MAC_ERROR &&
                                  events_of(rx_id, EVT_PORT_ERROR, ERR_MAC, mark) == 0)); i++)
      @(posedge fc_clk);
    wait_fc(100);
    delivered = frame.delivered;
    if (delivered)
      latency = int'(frame.first_beat_cycle - frame.end_cycle);

    // count once, in the class of the last word
    reg_read(REG_FRAMES + 16'(4 * port), frames_after);
    reg_read(REG_DISCARDS + 16'(4 * port), discards_after);
    reg_read(REG_EMPTY_RUNT + 16'(4 * port), empty_after);
    if (kind == LAST_KEPT) begin
      want_discards = !delivered;
      if (frames_after - frames_before != int'(delivered) || discards_after - discards_before != want_discards ||
          16'(empty_after[15:0] - 16'(empty_before)) != 0) begin
        bad = 1;
        case_failure($sformatf("case %s: %s: FRAMES_%0d +%0d, DISCARDS_%0d +%0d and EMPTY +%0d for a frame %0s",
                               name, where, port, frames_after - frames_before, port, discards_after - discards_before,
                               16'(empty_after[15:0] - 16'(empty_before)), either(delivered, "delivered", "discarded")),
                     earlier);
      end
    end
    else if (frames_after != frames_before || discards_after - discards_before != want_discards ||
             16'(empty_after[15:0] - 16'(empty_before)) != want_empty) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: FRAMES_%0d +%0d, DISCARDS_%0d +%0d and EMPTY +%0d, expected +0, +%0d and +%0d",
                             name, where, port, frames_after - frames_before, port, discards_after - discards_before,
                             16'(empty_after[15:0] - 16'(empty_before)), want_discards, want_empty), earlier);
    end
    model.frames[port] = frames_after;
    model.discards[port] = discards_after;
    model.empty[port] = empty_after[15:0];

    // sort the events of the RX_ID
    for (int i = mark; i < model.seen_log.size(); i++)
      if (int'(model.seen_log[i].rx_id) == rx_id) begin
        if (model.seen_log[i].kind == EVT_PORT_ERROR && model.seen_log[i].code == ERR_MAC &&
            model.seen_log[i].port == 1'(port))
          port_errors++;
        else if (model.seen_log[i].kind == EVT_ABORTED)
          aborted++;
        else
          others++;
      end

    // require PORT_ERROR across an ABORT, and none once fc2_rst_n has fallen
    if (by_abort && (port_errors != int'(kind == LAST_MAC_ERROR) || aborted != 1 || others != 0)) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: %0d PORT_ERROR code 1, %0d ABORTED and %0d other events of rx_id %0d, expected %0d, 1 and 0",
                             name, where, port_errors, aborted, others, rx_id, kind == LAST_MAC_ERROR), earlier);
    end
    if (!by_abort && (port_errors > int'(kind == LAST_MAC_ERROR && offset <= 0) || aborted != 0 || others != 0)) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: %0d PORT_ERROR code 1, %0d ABORTED and %0d other events of rx_id %0d, expected at most %0d, 0 and 0",
                             name, where, port_errors, aborted, others, rx_id, kind == LAST_MAC_ERROR && offset <= 0),
                   earlier);
    end
    if (by_abort && delivered && event_cycle(rx_id, EVT_ABORTED, 0, mark) >= 0 &&
        event_cycle(rx_id, EVT_ABORTED, 0, mark) < frame.last_beat_cycle) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: ABORTED came before the last beat of the delivered frame", name, where),
                   earlier);
    end

    // drop what the model still waits for, once reported, so that the next trial stands alone
    for (int i = model.events.size() - 1; i >= 0; i--)
      if (int'(model.events[i].value.rx_id) == rx_id)
        model.events.delete(i);

    // no beat but the kept frame's, every credit back, no command left busy
    if (kind != LAST_KEPT && beats_taken != beats) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: %0d beats on wc_*", name, where, beats_taken - beats), earlier);
    end
    if (credit[port] != SLOTS_PER_PORT) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: port %0d has %0d of %0d credits back", name, where, port, credit[port],
                             SLOTS_PER_PORT), earlier);
    end
    reg_read(REG_CTX_STATUS, status);
    if (status[1:0] != 2'b00) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: CTX_STATUS reads %h after the frame", name, where, status), earlier);
    end

    // an ABORT that never ended leaves the block stuck until both resets
    if (by_abort && aborted == 0) begin
      pulse_resets(1, 1, 0);
      wait_fc2_up();
      take_counts(port);
    end
  endtask

  // Find by bisection the first offset at which a kept frame's last word comes too late for the
  // frame to be delivered. The offsets low and high must fall on either side of it.
  task automatic find_reach(string name, bit by_abort, int port, int low, int high, output int reach,
                            output int latency);
    bit bad;
    bit delivered;
    int probe_latency;

    reach = -1000;
    latency = -1;
    last_word_trial(name, by_abort, LAST_KEPT, port, low, 0, bad, delivered, probe_latency);
    if (!delivered || bad) begin
      fcx_log::error($sformatf("case %s: port %0d: a kept frame whose last word came at %0d was not delivered",
                               name, port, low));
      return;
    end
    latency = probe_latency;
    last_word_trial(name, by_abort, LAST_KEPT, port, high, 0, bad, delivered, probe_latency);
    if (delivered || bad) begin
      fcx_log::error($sformatf("case %s: port %0d: a kept frame whose last word came at %0d was delivered",
                               name, port, high));
      return;
    end
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      last_word_trial(name, by_abort, LAST_KEPT, port, middle, 0, bad, delivered, probe_latency);
      if (bad) begin
        fcx_log::error($sformatf("case %s: port %0d: the search for the window failed at %0d", name, port, middle));
        return;
      end
      if (delivered) begin
        low = middle;
        latency = probe_latency;
      end
      else
        high = middle;
    end
    reach = high;
  endtask

  // Sweep the last word of an empty payload and of a MAC-error frame, one fc_clk cycle per trial,
  // over a window around the cycle in which the ABORT or fc2_rst_n reaches the frame. Port 0 is
  // timed in the first half of the fc_clk2 cycle and port 1 in the second.
  task automatic last_word_cases(string name, bit by_abort, int low, int high, int ahead, int behind);
    int failed[2][$];
    int reach[2];
    int first[2] = '{0, 0};
    int last[2] = '{0, 0};
    int trials = 0;

    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    for (int port = 0; port < 2; port++) begin
      int latency;

      take_counts(port);
      find_reach(name, by_abort, port, low, high, reach[port], latency);
      if (reach[port] == -1000) begin
        failed[port].push_back(low);
        continue;
      end

      // the command reaches the slot no earlier than the first discarded kept frame's last word and
      // no later than the cycle in which its first beat would have come
      first[port] = reach[port] - ahead;
      last[port] = reach[port] + latency + behind;
      fcx_log::note($sformatf("case %s: port %0d: a kept frame is delivered with its last word at %0d, first beat %0d cycles later, and discarded at %0d",
                              name, port, reach[port] - 1, latency, reach[port]));
      fcx_log::note($sformatf("case %s: port %0d: trials %0d to %0d, before the command at %0d to %0d, at it from %0d to %0d and after it at %0d to %0d",
                              name, port, first[port], last[port], first[port], reach[port] - 1, reach[port],
                              reach[port] + latency - 1, reach[port] + latency, last[port]));

      for (int offset = first[port]; offset <= last[port]; offset++)
        for (int kind = LAST_EMPTY; kind <= LAST_MAC_ERROR; kind++) begin
          bit bad;
          bit delivered;
          int ignored;
          last_word_trial(name, by_abort, last_kind_t'(kind), port, offset, failed[0].size() + failed[1].size(),
                          bad, delivered, ignored);
          trials++;
          if (bad)
            failed[port].push_back(offset);
        end
    end
    if (failed[0].size() + failed[1].size() == 0)
      fcx_log::note($sformatf("case %s: %0d trials passed, last words at %0d to %0d on port 0 and %0d to %0d on port 1",
                              name, trials, first[0], last[0], first[1], last[1]));
    else
      fcx_log::error($sformatf("case %s: failed at %s on port 0 and %s on port 1", name, offsets_text(failed[0]),
                               offsets_text(failed[1])));
    drain({"case ", name});
  endtask

  // ABORT against a frame in egress

  // A frame of two to five beats has started egress, and wc_ready is held low after the first
  // taken beats when the ABORT of its RX_ID is written. The frame must be delivered in full with
  // its ACCOUNT dropped, and ABORTED must wait for its last beat. One-beat frames of another RX_ID
  // wait ahead of it as it arrives, so that it takes slot ahead while the block gives out the
  // lowest free slot first.
  task automatic abort_egress_trial(string name, int port, int ahead, int beats, int taken, int earlier,
                                    output bit bad);
    int          rx_id = 304 + port;
    fcx_frame    frame = data_frame(port, rx_id, 16 * beats * taken, 16 * beats, 0, "in egress at the ABORT");
    string       where = $sformatf("port %0d, slot %0d, %0d beats, %0d taken", port, ahead, beats, taken);
    int          mark = model.seen_log.size();
    int unsigned frames_before = model.frames[port];
    int unsigned discards_before = model.discards[port];
    bit [31:0]   drops_before;
    bit [31:0]   drops_after;
    bit [31:0]   frames_after;
    bit [31:0]   discards_after;
    longint      aborted;
    bit          seen;

    bad = 0;
    ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));
    reg_read(REG_ACCOUNT_DROPS, drops_before);

    // hold every beat until the frame has arrived, then let the first ones go
    wc_beat_limit = beats_taken;
    for (int i = 0; i < ahead; i++)
      send_data(port, 308 + port, 16 * i, 16, 0, "ahead of the frame in egress");
    send(frame);
    while (frame.end_cycle < 0)
      @(posedge fc_clk);
    wc_beat_limit = beats_taken + ahead + taken;
    for (int i = 0; i < 400 && !(frame.first_beat_cycle >= 0 && beats_taken == wc_beat_limit && wc_waiting); i++)
      @(posedge fc_clk);
    if (frame.first_beat_cycle < 0 || beats_taken != wc_beat_limit) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: the frame did not stop after its first beats (%0d taken)", name, where,
                             beats_taken - (wc_beat_limit - ahead - taken)), earlier);
    end
    wait_fc(4);

    // abort, and see ABORTED held back while the rest waits
    ctx_abort(rx_id);
    wait_fc(300);
    if (events_of(rx_id, EVT_ABORTED, 0, mark) != 0 || frame.last_beat_cycle >= 0) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: ABORTED came while beat %0d of %0d waited on wc_*", name, where,
                             taken + 1, beats), earlier);
    end

    // release the rest and let ABORTED follow
    wc_beat_limit = -1;
    wait_aborted(rx_id, mark, 3000, seen);
    wait_fc(50);
    aborted = event_cycle(rx_id, EVT_ABORTED, 0, mark);
    if (!frame.delivered) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: the frame in egress was not delivered in full", name, where), earlier);
    end
    if (!seen) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: no ABORTED for rx_id %0d after the last beat", name, where, rx_id),
                   earlier);
    end
    else if (aborted <= frame.last_beat_cycle) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: ABORTED came %0d cycles before the last beat", name, where,
                             frame.last_beat_cycle - aborted), earlier);
    end

    // one frame counted, its ACCOUNT dropped
    reg_read(REG_FRAMES + 16'(4 * port), frames_after);
    reg_read(REG_DISCARDS + 16'(4 * port), discards_after);
    reg_read(REG_ACCOUNT_DROPS, drops_after);
    if (frames_after - frames_before != ahead + 1 || discards_after != discards_before ||
        drops_after - drops_before != 1) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: FRAMES_%0d +%0d, DISCARDS_%0d +%0d and ACCOUNT_DROPS +%0d, expected +%0d, +0 and +1",
                             name, where, port, frames_after - frames_before, port, discards_after - discards_before,
                             drops_after - drops_before, ahead + 1), earlier);
    end
    model.frames[port] = frames_after;
    model.discards[port] = discards_after;
    model.account_drops_low = drops_after;
    model.account_drops_high = drops_after;

    if (!seen) begin
      pulse_resets(1, 1, 0);
      wait_fc2_up();
    end
  endtask

  task automatic abort_egress_cases(string name);
    int failed = 0;
    int trials = 0;

    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    for (int port = 0; port < 2; port++) begin
      ctx_arm(308 + port, new_context(port, random_host(0), 1 << 20));
      take_counts(port);
      for (int ahead = 0; ahead < SLOTS_PER_PORT; ahead++)
        for (int beats = 2; beats <= 5; beats++)
          for (int taken = 0; taken < beats; taken++)
            if (ahead == 0 || (beats == 2 && taken == ahead % 2)) begin
              bit bad;
              abort_egress_trial(name, port, ahead, beats, taken, failed, bad);
              trials++;
              if (bad)
                failed++;
            end
    end
    wc_beat_limit = -1;
    if (failed > 0)
      fcx_log::error($sformatf("case %s: %0d of %0d trials failed", name, failed, trials));
    else
      fcx_log::note($sformatf("case %s: %0d trials passed", name, trials));
    drain({"case ", name});
  endtask

  // The same frame in egress across fc2_rst_n. Its RX_ID is armed again after the sweep and before
  // the rest is taken. The frame must be delivered in full, and its ACCOUNT dropped without a count
  // in ACCOUNT_DROPS and without a change to the new context.
  task automatic fc2_reset_egress_trial(string name, int port, int ahead, int beats, int taken, int earlier,
                                        output bit bad);
    int          rx_id = 304 + port;
    fcx_frame    frame = data_frame(port, rx_id, 16 * beats * taken, 16 * beats, 0, "in egress at fc2_rst_n");
    string       where = $sformatf("port %0d, slot %0d, %0d beats, %0d taken", port, ahead, beats, taken);
    int unsigned frames_before = model.frames[port];
    int          mark;
    bit [31:0]   drops_before;
    bit [31:0]   drops_after;
    bit [31:0]   frames_after;
    bit [127:0]  word;

    bad = 0;
    ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));

    // hold every beat until the frame has arrived, then let the first ones go
    wc_beat_limit = beats_taken;
    for (int i = 0; i < ahead; i++)
      send_data(port, 308 + port, 16 * i, 16, 0, "ahead of the frame in egress");
    send(frame);
    while (frame.end_cycle < 0)
      @(posedge fc_clk);
    wc_beat_limit = beats_taken + ahead + taken;
    for (int i = 0; i < 400 && !(frame.first_beat_cycle >= 0 && beats_taken == wc_beat_limit && wc_waiting); i++)
      @(posedge fc_clk);
    if (frame.first_beat_cycle < 0 || beats_taken != wc_beat_limit) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: the frame did not stop after its first beats (%0d taken)", name, where,
                             beats_taken - (wc_beat_limit - ahead - taken)), earlier);
    end
    wait_fc(4);

    // reset, arm the RX_ID again and release the rest
    pulse_resets(0, 1, 0);
    wait_fc2_up();
    ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));
    reg_read(REG_ACCOUNT_DROPS, drops_before);
    mark = model.seen_log.size();
    wc_beat_limit = -1;
    wait_frames_out(3000);
    wait_fc(200);

    // delivered once, its ACCOUNT gone without a trace
    reg_read(REG_FRAMES + 16'(4 * port), frames_after);
    reg_read(REG_ACCOUNT_DROPS, drops_after);
    ctx_read(rx_id, word);
    if (!frame.delivered || frames_after - frames_before != ahead + 1) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: the frame in egress was %0s and FRAMES_%0d grew by %0d", name, where,
                             either(frame.delivered, "delivered", "not delivered"), port,
                             frames_after - frames_before), earlier);
    end
    if (drops_after != drops_before || word[111:88] != 24'd0 || events_of(rx_id, EVT_COMPLETE, 0, mark) +
        events_of(rx_id, EVT_ERROR, ERR_OVERRUN, mark) != 0) begin
      bad = 1;
      case_failure($sformatf("case %s: %s: ACCOUNT_DROPS +%0d and bytes_rcvd %0d of the new context, expected +0 and 0",
                             name, where, drops_after - drops_before, word[111:88]), earlier);
    end
    model.frames[port] = frames_after;
    model.account_drops_low = drops_after;
    model.account_drops_high = drops_after;
  endtask

  task automatic fc2_reset_egress_cases(string name);
    int failed = 0;
    int trials = 0;

    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    for (int port = 0; port < 2; port++) begin
      take_counts(port);
      for (int ahead = 0; ahead < SLOTS_PER_PORT; ahead++)
        for (int beats = 2; beats <= 3; beats++)
          for (int taken = 0; taken < beats; taken++)
            if (ahead == 0 || (beats == 2 && taken == ahead % 2)) begin
              bit bad;

              // the sweep leaves the RX_ID of the frames ahead invalid
              ctx_arm(308 + port, new_context(port, random_host(0), 1 << 20));
              fc2_reset_egress_trial(name, port, ahead, beats, taken, failed, bad);
              trials++;
              if (bad)
                failed++;
            end
    end
    wc_beat_limit = -1;
    if (failed > 0)
      fcx_log::error($sformatf("case %s: %0d of %0d trials failed", name, failed, trials));
    else
      fcx_log::note($sformatf("case %s: %0d trials passed", name, trials));
    drain({"case ", name});
  endtask

  // A MAC-error frame of the aborted RX_ID sends its first word k cycles after the first byte of
  // the ABORT's WRITE, so that its header arrives while the ABORT runs. Its header is not trusted,
  // so its PORT_ERROR must come whatever the ABORT did.
  task automatic abort_port_error_arriving(string name);
    int failed = 0;
    int trials = 0;

    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    for (int port = 0; port < 2; port++) begin
      int rx_id = 300 + port;

      take_counts(port);
      for (int k = 20; k <= 200; k += 45) begin
        fcx_frame    frame = data_frame(port, rx_id, 0, 13 + k % 27, 0, "MAC error arriving during the ABORT");
        int          mark = model.seen_log.size();
        int unsigned discards_before = model.discards[port];
        bit [31:0]   discards_after;
        bit          seen;

        ctx_arm(rx_id, new_context(port, random_host(0), 1 << 20));
        frame.mac_error = 1;
        frame.pause_word = 0;
        send(frame);
        phased_abort(rx_id, port, -1, frame, k);
        wait_aborted(rx_id, mark, 3000, seen);
        for (int i = 0; i < 2000 && events_of(rx_id, EVT_PORT_ERROR, ERR_MAC, mark) == 0; i++)
          @(posedge fc_clk);
        reg_read(REG_DISCARDS + 16'(4 * port), discards_after);
        trials++;
        if (!seen || events_of(rx_id, EVT_PORT_ERROR, ERR_MAC, mark) != 1 || discards_after - discards_before != 1) begin
          case_failure($sformatf("case %s: port %0d, first word at %0d: %0d PORT_ERROR code 1, ABORTED %0s and DISCARDS_%0d +%0d",
                                 name, port, frame.start_cycle - abort_first_byte,
                                 events_of(rx_id, EVT_PORT_ERROR, ERR_MAC, mark), either(seen, "seen", "missing"),
                                 port, discards_after - discards_before), failed);
          failed++;
        end
        model.discards[port] = discards_after;
        if (!seen) begin
          pulse_resets(1, 1, 0);
          wait_fc2_up();
          take_counts(port);
        end
      end
    end
    if (failed > 0)
      fcx_log::error($sformatf("case %s: %0d of %0d trials failed", name, failed, trials));
    else
      fcx_log::note($sformatf("case %s: %0d trials passed", name, trials));
    drain({"case ", name});
  endtask

  task automatic test_aborts();
    cycle_limit = full_sweeps ? 4500000 : 3000000;
    set_ready(READY_ALWAYS);
    set_event_ready(READY_ALWAYS);
    choose_abort_phases();

    finding("abort_sweep_freed_slot", $sformatf("a one-beat frame of the aborted RX_ID waits on wc_* and is taken %0d to %0d cycles after the ABORT's first ring byte", sweep_first(80), sweep_last(140)));
    abort_at_write_cache("abort_sweep_freed_slot", 0, sweep_first(80), sweep_last(140));

    finding("abort_ahead_released", $sformatf("a beat of another RX_ID waits ahead and is taken %0d to %0d cycles after the ABORT's first ring byte, so that the aborted RX_ID's frame starts as the ABORT acts", sweep_first(80), sweep_last(140)));
    abort_at_write_cache("abort_ahead_released", 1, sweep_first(80), sweep_last(140));

    finding("abort_delivered_and_discarded", $sformatf("the last beat of a frame of three to six beats ahead leaves %0d to %0d cycles after the ABORT's first ring byte, with a one-beat frame of the aborted RX_ID behind it", sweep_first(80), sweep_last(150)));
    abort_behind_long_frame("abort_delivered_and_discarded", sweep_first(80), sweep_last(150));

    finding("abort_empty_payload", "a frame of one to three fill bytes and no payload, paused after word 0, 1 or 2 across an ABORT of its RX_ID, counts in EMPTY alone");
    classified_cases("abort_empty_payload", 1, 0, 0, 2);

    finding("abort_port_error", "a frame of 8 to 39 bytes of payload, paused after word 2 across an ABORT of its RX_ID, ends with a MAC error and raises PORT_ERROR code 1");
    classified_cases("abort_port_error", 1, 1, 2, 2);

    finding("abort_last_word", "the last word of an empty payload or a MAC-error frame of the aborted RX_ID comes in each fc_clk cycle of a window around the ABORT's arrival at its slot");
    last_word_cases("abort_last_word", 1, 40, 220, full_sweeps ? 20 : 4, full_sweeps ? 20 : 4);

    finding("abort_egress_held", "a frame of two to five beats of the aborted RX_ID has started egress and waits on a low wc_ready after none to four beats");
    abort_egress_cases("abort_egress_held");

    finding("abort_port_error_arriving", "a MAC-error frame of the aborted RX_ID sends its first word 20 to 200 cycles after the ABORT's first ring byte");
    abort_port_error_arriving("abort_port_error_arriving");

    phase("check counters");
    check_counters();
  endtask
