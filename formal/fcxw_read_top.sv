// Read side rules of fcxw

module fcxw_read_top
  import fcx_cfg_pkg::*;
(
`ifdef ONE_CLOCK
  input logic             clock_input,
`endif
  input logic             rst_next,

  input logic [1:0]       start,
  input logic [1:0][2:0]  start_slot,
  input logic [1:0]       push,
  input logic [1:0]       end_queue,
  input logic [1:0]       end_drop,
  input logic [1:0][7:0]  end_lines,
  input logic [1:0][12:0] end_len,
  input logic [1:0][15:0] end_rx_id,
  input logic [1:0][7:0]  end_seq_id,

  input logic             fc2_up,
  input logic [1:0]       look_dead,
  input logic [1:0]       look_res_done,
  input logic [1:0][63:0] look_host_addr,
  input logic [1:0][23:0] look_room,
  input logic [1:0][3:0]  look_code,
  input logic [1:0]       abort_member,
  input logic             res_valid,
  input logic [3:0]       res_slot,
  input logic [3:0]       res_code,
  input logic [63:0]      res_host_addr,
  input logic [23:0]      res_room,
  input logic             sweep_valid,
  input logic [8:0]       sweep_rx_id,
  input logic             acct_space,
  input logic             wc_ready
);

  localparam int LINES     = 2 ** LINE_NUMBER_BITS;
  localparam int BANK_BITS = $clog2(2 * BANK_PAIRS);
  localparam int BANKS     = 2 * BANK_PAIRS;
  localparam int ENTRIES   = $bits(u_egress.fifo_valid_q);
  localparam int TAG_BITS  = $clog2(ENTRIES);

  // run the clock and a free reset
  // The induction takes the clock from a port, because its model has the
  // clock gates' flops turned into enable flops and every step is a cycle.
  logic clk;

`ifdef ONE_CLOCK
  assign clk = clock_input;
`else
  fcxw_clock u_clock (
    .clk (clk)
  );
`endif

  logic rst_q = 1'b1;

  always_ff @(posedge clk) begin
    rst_q <= rst_next;
  end

  // model the ports' line buffers
  // Each port fills one frame at a time in its own slot and pushes the
  // frame's lines in order into a two-entry buffer that the arbiter empties
  // in the port's phase cycles. The frame is queued only after its last push.
  logic [15:0]                                      busy_q;
  logic [15:0]                                      queued_q;
  logic [7:0]                                       halves_q [16];
  logic [1:0]                                       active_q;
  logic [1:0][2:0]                                  slot_q;
  logic [1:0][LINE_NUMBER_BITS:0]                   line_q;
  logic [1:0][1:0]                                  held_valid_q;
  logic [1:0][1:0][2:0]                             held_slot_q;
  logic [1:0][1:0][LINE_NUMBER_BITS-1:0]            held_line_q;
  logic [1:0]                                       head_pop;
  logic [1:0]                                       next_head_valid;
  logic [1:0][2:0]                                  next_head_slot;
  logic [1:0][LINE_NUMBER_BITS-1:0]                 next_head_line;
  logic [1:0][WRITE_ENTRIES-1:0]                    tag_valid;
  logic [1:0][WRITE_ENTRIES-1:0][2:0]               tag_slot;
  logic [1:0][WRITE_ENTRIES-1:0][LINE_NUMBER_BITS-1:0] tag_line;
  logic [1:0][2:0]                                  end_slot;
  logic [1:0][LINE_BITS-1:0]                        head_data;
  logic                                             done_valid;
  logic [3:0]                                       done_slot;
  logic                                             drop_valid;
  logic [3:0]                                       drop_slot;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [3:0] start_id;
    logic [3:0] own_id;

    assign start_id = {p[0], start_slot[p]};
    assign own_id   = {p[0], slot_q[p]};

    // keep to the write side's rules
    always_comb begin
      if (!rst_q) begin
        if (start[p]) begin
          assume (!busy_q[start_id] && (!active_q[p] || end_queue[p] || end_drop[p]));
        end
        if (push[p]) begin
          assume (active_q[p] && line_q[p] < (LINE_NUMBER_BITS + 1)'(LINES) && !held_valid_q[p][1]);
          assume (line_q[p] != '0 || held_valid_q[p] == 2'b00);
        end
        if (end_queue[p] || end_drop[p]) begin
          assume (active_q[p] && !push[p]);
        end
        if (end_queue[p]) begin
          assume (!end_drop[p] && end_lines[p] != 8'd0);
          assume ((9'(end_lines[p]) + 9'd1) >> 1 == 9'(line_q[p]) || (9'(end_lines[p]) + 9'd3) >> 1 == 9'(line_q[p]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        active_q[p] <= 1'b0;
      end else if (start[p]) begin
        active_q[p] <= 1'b1;
      end else if (end_queue[p] || end_drop[p]) begin
        active_q[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start[p]) begin
        slot_q[p] <= start_slot[p];
        line_q[p] <= '0;
      end else if (push[p]) begin
        line_q[p] <= line_q[p] + 1'b1;
      end
    end

    // shift the buffer on each pop
    always_ff @(posedge clk) begin
      logic [1:0]                        valid;
      logic [1:0][2:0]                   slots;
      logic [1:0][LINE_NUMBER_BITS-1:0]  lines;

      valid = held_valid_q[p];
      slots = held_slot_q[p];
      lines = held_line_q[p];
      if (head_pop[p]) begin
        valid    = {1'b0, valid[1]};
        slots[0] = slots[1];
        lines[0] = lines[1];
      end
      if (push[p]) begin
        if (!valid[0]) begin
          valid[0] = 1'b1;
          slots[0] = slot_q[p];
          lines[0] = line_q[p][LINE_NUMBER_BITS-1:0];
        end else begin
          valid[1] = 1'b1;
          slots[1] = slot_q[p];
          lines[1] = line_q[p][LINE_NUMBER_BITS-1:0];
        end
      end
      if (rst_q) begin
        valid = 2'b00;
      end
      held_valid_q[p] <= valid;
      held_slot_q[p]  <= slots;
      held_line_q[p]  <= lines;
    end

    assign next_head_valid[p] = held_valid_q[p][0] | push[p];
    assign next_head_slot[p]  = held_valid_q[p][0] ? held_slot_q[p][0] : slot_q[p];
    assign next_head_line[p]  = held_valid_q[p][0] ? held_line_q[p][0] : line_q[p][LINE_NUMBER_BITS-1:0];
    assign end_slot[p]        = slot_q[p];
    assign head_data[p]       = '0;

    for (genvar e = 0; e < WRITE_ENTRIES; e++) begin : g_tag
      assign tag_valid[p][e] = held_valid_q[p][e];
      assign tag_slot[p][e]  = held_slot_q[p][e];
      assign tag_line[p][e]  = held_line_q[p][e];
    end
  end

  // hold a slot until its frame has left the egress
  // This is the slot managers' rule, and they free a slot no sooner.
  always_ff @(posedge clk) begin
    logic [15:0] busy;
    logic [15:0] queued;

    busy   = busy_q;
    queued = queued_q;
    for (int p = 0; p < 2; p++) begin
      if (end_drop[p]) begin
        busy[{p[0], slot_q[p]}] = 1'b0;
      end
      if (end_queue[p]) begin
        queued[{p[0], slot_q[p]}] = 1'b1;
      end
    end
    if (done_valid) begin
      busy[done_slot]   = 1'b0;
      queued[done_slot] = 1'b0;
    end
    if (drop_valid) begin
      busy[drop_slot]   = 1'b0;
      queued[drop_slot] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      if (start[p]) begin
        busy[{p[0], start_slot[p]}] = 1'b1;
      end
    end
    if (rst_q) begin
      busy   = '0;
      queued = '0;
    end
    busy_q   <= busy;
    queued_q <= queued;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (end_queue[p]) begin
        halves_q[{p[0], slot_q[p]}] <= end_lines[p];
      end
    end
  end

  // connect the arbiter, the pairs and the egress
  logic                                grant_valid;
  logic [3:0]                          grant_slot;
  logic [LINE_NUMBER_BITS-1:0]         grant_line;
  logic                                grant_next_valid;
  logic [3:0]                          grant_next_slot;
  logic [LINE_NUMBER_BITS-1:0]         grant_next_line;
  logic                                read_req;
  logic [BANK_BITS-1:0]                read_bank;
  logic [7:0]                          read_addr;
  logic                                read_bypass;
  logic [BANK_PAIRS-1:0]               pair_write_load;
  logic                                pair_write_bank;
  logic [7:0]                          pair_write_addr;
  logic [LINE_BITS-1:0]                pair_write_data;
  logic [BANK_PAIRS-1:0]               pair_read_load;
  logic                                pair_read_bank;
  logic [7:0]                          pair_read_addr;
  logic                                pair_read_bypass;
  logic [BANK_PAIRS-1:0]               pair_read_valid;
  logic [BANK_PAIRS-1:0][127:0]        pair_read_data;
  logic                                bus_valid;
  logic [127:0]                        bus_data;

  fcx_buf_arbiter #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .BANK_PAIRS       (BANK_PAIRS)
  ) u_buf_arbiter (
    .clk              (clk),
    .rst_q            (rst_q),
    .head_valid       ({held_valid_q[1][0], held_valid_q[0][0]}),
    .head_slot        ({held_slot_q[1][0], held_slot_q[0][0]}),
    .head_line        ({held_line_q[1][0], held_line_q[0][0]}),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .next_head_valid  (next_head_valid),
    .next_head_slot   (next_head_slot),
    .next_head_line   (next_head_line),
    .grant_valid_q    (grant_valid),
    .grant_slot_q     (grant_slot),
    .grant_line_q     (grant_line),
    .grant_next_valid (grant_next_valid),
    .grant_next_slot  (grant_next_slot),
    .grant_next_line  (grant_next_line),
    .read_req         (read_req),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .read_bypass      (read_bypass),
    .pair_write_load  (pair_write_load),
    .pair_write_bank  (pair_write_bank),
    .pair_write_addr  (pair_write_addr),
    .pair_write_data  (pair_write_data),
    .pair_read_load   (pair_read_load),
    .pair_read_bank   (pair_read_bank),
    .pair_read_addr   (pair_read_addr),
    .pair_read_bypass (pair_read_bypass),
    .pair_read_valid  (pair_read_valid),
    .pair_read_data   (pair_read_data),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data)
  );

  for (genvar q = 0; q < BANK_PAIRS; q++) begin : g_pair
    fcx_buf_pair #(
      .LINE_BITS (LINE_BITS)
    ) u_buf_pair (
      .clk         (clk),
      .rst_q       (rst_q),
      .scan_en     (1'b0),
      .write_load  (pair_write_load[q]),
      .write_bank  (pair_write_bank),
      .write_addr  (pair_write_addr),
      .write_data  (pair_write_data),
      .read_load   (pair_read_load[q]),
      .read_bank   (pair_read_bank),
      .read_addr   (pair_read_addr),
      .read_bypass (pair_read_bypass),
      .read_valid  (pair_read_valid[q]),
      .read_data   (pair_read_data[q])
    );
  end

  fcx_egress #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .BANK_PAIRS       (BANK_PAIRS),
    .WRITE_ENTRIES    (WRITE_ENTRIES),
    .FIFO_ENTRIES     (FIFO_ENTRIES)
  ) u_egress (
    .clk              (clk),
    .rst_q            (rst_q),
    .scan_en          (1'b0),
    .fc2_up           (fc2_up),
    .end_queue        (end_queue),
    .end_slot         (end_slot),
    .end_len          (end_len),
    .end_lines        (end_lines),
    .end_rx_id        (end_rx_id),
    .end_seq_id       (end_seq_id),
    .tag_valid        (tag_valid),
    .tag_slot         (tag_slot),
    .tag_line         (tag_line),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .grant_line       (grant_line),
    .grant_next_valid (grant_next_valid),
    .grant_next_slot  (grant_next_slot),
    .grant_next_line  (grant_next_line),
    .read_req         (read_req),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .read_bypass      (read_bypass),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data),
    .look_slot        (),
    .look_dead        (look_dead),
    .look_res_done    (look_res_done),
    .look_host_addr   (look_host_addr),
    .look_room        (look_room),
    .look_code        (look_code),
    .abort_member     (abort_member),
    .start_valid      (),
    .start_slot       (),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .err_push         (2'b00),
    .err_port_error   (2'b00),
    .err_code         ('0),
    .err_rx_id        ('0),
    .err_seq_id       ('0),
    .err_slot         ('0),
    .err_credit       (),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_code         (res_code),
    .res_host_addr    (res_host_addr),
    .res_room         (res_room),
    .sweep_valid      (sweep_valid),
    .sweep_rx_id      (sweep_rx_id),
    .acct_space       (acct_space),
    .acct_reserve     (),
    .op_valid         (),
    .op_kind          (),
    .op_rx_id         (),
    .op_port          (),
    .op_len           (),
    .op_code          (),
    .op_seq_id        (),
    .op_slot          (),
    .wc_valid         (),
    .wc_ready         (wc_ready),
    .wc_addr          (),
    .wc_data          (),
    .wc_byte_en       ()
  );

  // follow one line of one slot from its push to its bank
  localparam logic [1:0] LINE_NONE    = 2'd0;
  localparam logic [1:0] LINE_HELD    = 2'd1;
  localparam logic [1:0] LINE_WRITING = 2'd2;
  localparam logic [1:0] LINE_WRITTEN = 2'd3;

  logic [3:0]                  watch_slot;
  logic [LINE_NUMBER_BITS-1:0] watch_line;

  fcxw_watch u_watch (
    .slot (watch_slot),
    .line (watch_line)
  );

  logic                        watch_port;
  logic [1:0]                  watch_state_q;
  logic                        watch_push;
  logic                        watch_pop;
  logic                        watch_bank_write;
  logic [1:0]                  watch_held;
  logic                        watch_pair;
  logic                        watch_bank;
  logic [7:0]                  watch_addr;

  assign watch_port = watch_slot[3];
  assign watch_pair = watch_line[1];
  assign watch_bank = watch_line[0];
  assign watch_addr = {watch_slot, watch_line[LINE_NUMBER_BITS-1:BANK_BITS]};
  assign watch_push = push[watch_port] & (slot_q[watch_port] == watch_slot[2:0]) &
                      (line_q[watch_port] == {1'b0, watch_line});
  assign watch_pop  = head_pop[watch_port] & (held_slot_q[watch_port][0] == watch_slot[2:0]) &
                      (held_line_q[watch_port][0] == watch_line);

  for (genvar e = 0; e < 2; e++) begin : g_watch_held
    assign watch_held[e] = held_valid_q[watch_port][e] & (held_slot_q[watch_port][e] == watch_slot[2:0]) &
                           (held_line_q[watch_port][e] == watch_line);
  end

  // watch the pairs' write registers and bank ports
  logic [BANK_PAIRS-1:0][1:0]      bank_write;
  logic [BANK_PAIRS-1:0][1:0][7:0] bank_addr;
  logic [BANK_PAIRS-1:0]           write_valid;
  logic [BANK_PAIRS-1:0]           write_bank;
  logic [BANK_PAIRS-1:0][7:0]      write_addr;

  for (genvar q = 0; q < BANK_PAIRS; q++) begin : g_pair_watch
    assign write_valid[q] = g_pair[q].u_buf_pair.write_valid_q;
    assign write_bank[q]  = g_pair[q].u_buf_pair.write_bank_q;
    assign write_addr[q]  = g_pair[q].u_buf_pair.write_addr_q;
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign bank_write[q][b] = g_pair[q].u_buf_pair.bank_write[b];
      assign bank_addr[q][b]  = g_pair[q].u_buf_pair.bank_addr[b];
    end
  end

  assign watch_bank_write = bank_write[watch_pair][watch_bank] & (bank_addr[watch_pair][watch_bank] == watch_addr);

  always_ff @(posedge clk) begin
    if (rst_q || (start[watch_port] && start_slot[watch_port] == watch_slot[2:0])) begin
      watch_state_q <= LINE_NONE;
    end else begin
      case (watch_state_q)
        LINE_NONE:    watch_state_q <= watch_push ? LINE_HELD : LINE_NONE;
        LINE_HELD:    watch_state_q <= watch_pop ? LINE_WRITING : LINE_HELD;
        LINE_WRITING: watch_state_q <= watch_bank_write ? LINE_WRITTEN : LINE_NONE;
        default:      watch_state_q <= LINE_WRITTEN;
      endcase
    end
  end

  // read no line before its write
  // A bank read of the line needs its write in an earlier cycle, and a read
  // from the write register needs the line there now.
  for (genvar q = 0; q < BANK_PAIRS; q++) begin : g_read_check
    logic                        valid;
    logic                        bypass;
    logic                        bank;
    logic [7:0]                  addr;
    logic [LINE_NUMBER_BITS-1:0] line;

    assign valid  = g_pair[q].u_buf_pair.addr_valid_q;
    assign bypass = g_pair[q].u_buf_pair.addr_bypass_q;
    assign bank   = g_pair[q].u_buf_pair.addr_bank_q;
    assign addr   = g_pair[q].u_buf_pair.addr_q;
    assign line   = {addr[3:0], q[0], bank};

    always_comb begin
      if (!rst_q && valid && addr[7:4] == watch_slot && line == watch_line) begin
        read_after_write: assert (bypass ? (watch_state_q == LINE_WRITING && write_valid[q] && write_bank[q] == bank &&
                                            write_addr[q] == addr) :
                                           (watch_state_q == LINE_WRITTEN && !bank_write[q][bank]));
      end
    end
  end

  // follow each read to the read bus
  // The low half reaches the FIFO three cycles after the request register
  // and the high half one cycle later.
  logic [4:0]                   read_valid_d;
  logic [3:0]                   read_slot_d [5];
  logic [LINE_NUMBER_BITS-1:0]  read_line_d [5];
  logic                         read_bypass_d;
  logic [3:0]                   read_slot;
  logic [LINE_NUMBER_BITS-1:0]  read_line;

  assign read_slot = read_addr[7:4];
  assign read_line = {read_addr[3:0], read_bank};

  always_comb begin
    read_valid_d[0] = read_req;
    read_slot_d[0]  = read_slot;
    read_line_d[0]  = read_line;
  end

  always_ff @(posedge clk) begin
    read_bypass_d <= read_bypass;
  end

  for (genvar k = 1; k < 5; k++) begin : g_read_delay
    always_ff @(posedge clk) begin
      if (rst_q) begin
        read_valid_d[k] <= 1'b0;
      end else begin
        read_valid_d[k] <= read_valid_d[k - 1];
      end
      read_slot_d[k] <= read_slot_d[k - 1];
      read_line_d[k] <= read_line_d[k - 1];
    end
  end

  logic       low_due;
  logic       high_due;
  logic [3:0] due_slot;
  logic [7:0] due_half;

  assign low_due  = read_valid_d[3];
  assign high_due = read_valid_d[4] & (9'({read_line_d[4], 1'b1}) < 9'(halves_q[read_slot_d[4]]));
  assign due_slot = low_due ? read_slot_d[3] : read_slot_d[4];
  assign due_half = low_due ? 8'({read_line_d[3], 1'b0}) : 8'({read_line_d[4], 1'b1});

  // find the FIFO's ring
  logic [TAG_BITS-1:0] head_index;
  logic [TAG_BITS:0]   owned;
  logic [ENTRIES-1:0]  fifo_load;
  logic [ENTRIES-1:0]  fifo_valid;
  logic                consume;

  // Count the read pointer in binary beside the egress's one-hot pointer, so
  // that no proof step has to decode it.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_index <= '0;
    end else if (consume) begin
      head_index <= (head_index == TAG_BITS'(ENTRIES - 1)) ? '0 : head_index + 1'b1;
    end
  end

  assign consume    = u_egress.consume;
  assign owned      = (TAG_BITS + 1)'(ENTRIES) - (TAG_BITS + 1)'(u_egress.fifo_free_q);
  assign fifo_valid = u_egress.fifo_valid_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_load
    assign fifo_load[i] = u_egress.g_fifo[i].load;
  end

  // wrap a sum of ring positions below three rounds
  localparam int SUM_BITS = TAG_BITS + 2;

  function automatic logic [TAG_BITS-1:0] ring(logic [SUM_BITS-1:0] sum);
    logic [SUM_BITS-1:0] value;

    value = sum;
    for (int round = 0; round < 2; round++) begin
      if (value >= SUM_BITS'(ENTRIES)) begin
        value = value - SUM_BITS'(ENTRIES);
      end
    end
    return TAG_BITS'(value);
  endfunction

  // view the entries by their position after the read pointer
  // The egress's one-hot read pointer turns each entry's flags into the
  // flags of its position without any sum.
  logic [ENTRIES-1:0] valid_at;
  logic [ENTRIES-1:0] load_at;

  always_comb begin
    valid_at = '0;
    load_at  = '0;
    for (int p = 0; p < ENTRIES; p++) begin
      for (int h = 0; h < ENTRIES; h++) begin
        if (u_egress.fifo_read_q[h] && fifo_valid[(h + p) % ENTRIES]) begin
          valid_at[p] = 1'b1;
        end
        if (u_egress.fifo_read_q[h] && fifo_load[(h + p) % ENTRIES]) begin
          load_at[p] = 1'b1;
        end
      end
    end
  end

  // note the half that each position is reserved for
  // A read's halves go to the positions after the halves already owned, two
  // a line of the window. The notes move down a position at each consume,
  // with the read pointer. A note also keeps its frame's half count and
  // marks the frame's last half.
  logic                 ghost_valid_q [ENTRIES];
  logic [3:0]           ghost_queue_q [ENTRIES];
  logic [3:0]           ghost_slot_q [ENTRIES];
  logic [7:0]           ghost_half_q [ENTRIES];
  logic                 ghost_last_q [ENTRIES];
  logic [7:0]           ghost_lines_q [ENTRIES];
  logic [TAG_BITS:0]    issue_position;
  logic [3:0]           issue_queue;
  logic [3:0]           issue_slot;
  logic [7:0]           issue_half;
  logic                 issue_low_last;
  logic                 issue_high_last;
  logic [7:0]           issue_lines;

  assign issue_position  = owned + (TAG_BITS + 1)'({u_egress.pick, 1'b0});
  assign issue_queue     = u_egress.seq_active_q ? u_egress.queue_seq_q - 4'd1 : u_egress.queue_seq_q;
  assign issue_slot      = u_egress.seq_active_q ? u_egress.seq_slot_q : u_egress.arriving.slot;
  assign issue_half      = u_egress.seq_active_q ? 8'({u_egress.pick_line, 1'b0}) : 8'd0;
  assign issue_lines     = u_egress.seq_active_q ? u_egress.queue_q[issue_queue].lines : u_egress.arriving.lines;
  assign issue_low_last  = ~u_egress.pick_high;
  assign issue_high_last = u_egress.seq_active_q ? (u_egress.seq_left_q == 8'(u_egress.pick) + 8'd1) :
                                                   (u_egress.arriving_count == 8'd1);

  always_ff @(posedge clk) begin
    for (int p = 0; p < ENTRIES; p++) begin
      logic       valid;
      logic [3:0] queue;
      logic [3:0] slot;
      logic [7:0] half;
      logic       last;
      logic [7:0] lines;

      if (consume) begin
        valid = (p + 1 < ENTRIES) ? ghost_valid_q[(p + 1) % ENTRIES] : 1'b0;
        queue = ghost_queue_q[(p + 1) % ENTRIES];
        slot  = ghost_slot_q[(p + 1) % ENTRIES];
        half  = ghost_half_q[(p + 1) % ENTRIES];
        last  = ghost_last_q[(p + 1) % ENTRIES];
        lines = ghost_lines_q[(p + 1) % ENTRIES];
      end else begin
        valid = ghost_valid_q[p];
        queue = ghost_queue_q[p];
        slot  = ghost_slot_q[p];
        half  = ghost_half_q[p];
        last  = ghost_last_q[p];
        lines = ghost_lines_q[p];
      end
      if (u_egress.issue && issue_position == (TAG_BITS + 1)'(p) + (TAG_BITS + 1)'(consume)) begin
        valid = 1'b1;
        queue = issue_queue;
        slot  = issue_slot;
        half  = issue_half;
        last  = issue_low_last;
        lines = issue_lines;
      end
      if (u_egress.issue && u_egress.pick_high &&
          issue_position + 1'b1 == (TAG_BITS + 1)'(p) + (TAG_BITS + 1)'(consume)) begin
        valid = 1'b1;
        queue = issue_queue;
        slot  = issue_slot;
        half  = issue_half + 8'd1;
        last  = issue_high_last;
        lines = issue_lines;
      end
      if (rst_q) begin
        valid = 1'b0;
      end
      ghost_valid_q[p] <= valid;
      ghost_queue_q[p] <= queue;
      ghost_slot_q[p]  <= slot;
      ghost_half_q[p]  <= half;
      ghost_last_q[p]  <= last;
      ghost_lines_q[p] <= lines;
    end
  end

  // count the halves that the formatter consumes
  logic [7:0] consumed_q;

  always_ff @(posedge clk) begin
    if (u_egress.fmt_load) begin
      consumed_q <= 8'd0;
    end else if (consume) begin
      consumed_q <= consumed_q + 8'd1;
    end
  end

  // load and consume exactly the frame's halves
  // Each half due on the read bus goes to the entry reserved for it, the
  // high half of an odd last line is never due, and the formatter takes a
  // frame's halves in order and leaves after the last.
  logic [3:0] fmt_slot;

  assign fmt_slot = u_egress.fmt_q.slot;

  logic load_count_right;
  logic load_right;
  logic consume_right;
  logic leave_right;

  always_comb begin
    load_right = 1'b1;
    for (int p = 0; p < ENTRIES; p++) begin
      if (load_at[p] && !(ghost_valid_q[p] && ghost_slot_q[p] == due_slot && ghost_half_q[p] == due_half)) begin
        load_right = 1'b0;
      end
    end
  end

  assign load_count_right = $countones(fifo_load) == 32'(low_due) + 32'(high_due);
  assign consume_right    = ~consume | (ghost_valid_q[0] & (ghost_slot_q[0] == fmt_slot) &
                                        (ghost_half_q[0] == consumed_q) & queued_q[fmt_slot]);
  assign leave_right      = ~u_egress.fmt_pop | (consumed_q + 8'(consume) == halves_q[fmt_slot]);

  always_comb begin
    if (!rst_q) begin
      halves_exact: assert (load_count_right && load_right && consume_right && leave_right);
    end
  end

  // load no entry that is still valid
  for (genvar i = 0; i < ENTRIES; i++) begin : g_load_check
    always_comb begin
      if (!rst_q && fifo_load[i]) begin
        no_load_while_valid: assert (!fifo_valid[i]);
      end
    end
  end

  // tie the state to the model
  // These hold in every reachable state and make the proof inductive. The
  // mutant searches leave them out, so that each counterexample ends at the
  // rule that it names.
  logic [LINE_NUMBER_BITS:0] watch_lines;

  assign watch_lines = (LINE_NUMBER_BITS + 1)'((9'(halves_q[watch_slot]) + 9'd1) >> 1);

  // tie the arbiter's grant register to the head of its phase
  logic grant_phase;

  assign grant_phase = u_buf_arbiter.phase_q;

  always_comb begin
    if (!rst_q) begin
      grant_is_head: assert (grant_valid == held_valid_q[grant_phase][0] &&
                             (!grant_valid || (grant_slot == {grant_phase, held_slot_q[grant_phase][0]} &&
                                               grant_line == held_line_q[grant_phase][0])));
    end
  end

  // keep the model's buffers and slots
  for (genvar p = 0; p < 2; p++) begin : g_port_rules
    logic [3:0]                  held_id;
    logic [LINE_NUMBER_BITS-1:0] tail_line;
    logic [LINE_NUMBER_BITS:0]   held_lines;
    logic                        filling;

    assign held_id    = {p[0], held_slot_q[p][0]};
    assign tail_line  = held_valid_q[p][1] ? held_line_q[p][1] : held_line_q[p][0];
    assign held_lines = (LINE_NUMBER_BITS + 1)'((9'(halves_q[held_id]) + 9'd1) >> 1);
    assign filling    = active_q[p] & (line_q[p] != '0);

    always_comb begin
      if (!rst_q) begin
        buffer_in_order: assert (!held_valid_q[p][1] || (held_valid_q[p][0] && held_slot_q[p][1] == held_slot_q[p][0] &&
                                                         held_line_q[p][1] == held_line_q[p][0] + 1'b1));
        if (active_q[p]) begin
          frame_owns_slot: assert (busy_q[{p[0], slot_q[p]}] && !queued_q[{p[0], slot_q[p]}] &&
                                   line_q[p] <= (LINE_NUMBER_BITS + 1)'(LINES));
        end
        if (held_valid_q[p][0] && filling) begin
          buffer_of_frame: assert (held_slot_q[p][0] == slot_q[p] && {1'b0, tail_line} == line_q[p] - 1'b1);
        end
        if (held_valid_q[p][0] && !filling && queued_q[held_id]) begin
          buffer_of_queued: assert ({1'b0, tail_line} == held_lines - 1'b1 || {1'b0, tail_line} == held_lines);
        end
      end
    end
  end

  always_comb begin
    if (!rst_q) begin
      queued_busy: assert ((queued_q & ~busy_q) == '0);
    end
  end

  // follow the watched line
  logic watch_filling;
  logic watch_current;

  assign watch_filling = active_q[watch_port] & (slot_q[watch_port] == watch_slot[2:0]);
  assign watch_current = queued_q[watch_slot] | (watch_filling & (line_q[watch_port] != '0));

  always_comb begin
    if (!rst_q) begin
      if (watch_state_q == LINE_HELD) begin
        watch_held_right: assert (|watch_held);
      end
      if (watch_current && |watch_held) begin
        watch_held_state: assert (watch_state_q == LINE_HELD);
      end
      if (watch_state_q == LINE_WRITING) begin
        watch_writing: assert (write_valid[watch_pair] && write_bank[watch_pair] == watch_bank &&
                               write_addr[watch_pair] == watch_addr);
      end
      if (watch_state_q != LINE_NONE) begin
        watch_pushed: assert ((!watch_filling || {1'b0, watch_line} < line_q[watch_port]) &&
                              (!queued_q[watch_slot] || {1'b0, watch_line} <= watch_lines));
      end
      if ((queued_q[watch_slot] && {1'b0, watch_line} < watch_lines) ||
          (watch_filling && {1'b0, watch_line} < line_q[watch_port])) begin
        watch_not_lost: assert (watch_state_q != LINE_NONE);
      end
      if (read_req && read_slot == watch_slot && read_line == watch_line) begin
        watch_request: assert (read_bypass ? (watch_state_q == LINE_HELD && watch_pop) :
                                             (watch_state_q == LINE_WRITTEN ||
                                              (watch_state_q == LINE_WRITING && watch_bank_write)));
      end
    end
  end

  // keep bank reads off the bank written in their cycle
  always_comb begin
    if (!rst_q && read_req && !read_bypass) begin
      request_bank_free: assert (!(|pair_write_load && {pair_write_load[1], pair_write_bank} == read_bank));
    end
    if (!rst_q && read_req && read_bypass) begin
      request_bypass: assert (|pair_write_load && {pair_write_load[1], pair_write_bank} == read_bank &&
                              pair_write_addr == read_addr);
    end
  end

  // keep the queue of frames
  function automatic logic live(logic [3:0] index);
    logic [3:0] distance;

    distance = index - u_egress.queue_fmt_q;
    return {1'b0, distance} < u_egress.fmt_count_q;
  endfunction

  logic [3:0] seq_index;

  assign seq_index = u_egress.queue_seq_q - 4'd1;

  always_comb begin
    if (!rst_q) begin
      queue_counts: assert (u_egress.fmt_count_q <= 5'd16 && u_egress.seq_count_q <= u_egress.fmt_count_q &&
                            4'(u_egress.queue_seq_q - u_egress.queue_fmt_q) ==
                            4'(u_egress.fmt_count_q - u_egress.seq_count_q) &&
                            (u_egress.fmt_count_q != 5'd16 || u_egress.seq_count_q == 5'd16 ||
                             u_egress.seq_count_q == 5'd0 || u_egress.queue_seq_q != u_egress.queue_fmt_q));
      queue_write: assert (u_egress.queue_wr_q == 16'd1 << 4'(u_egress.queue_fmt_q + 4'(u_egress.fmt_count_q)));
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_queue_rules
    logic [3:0] slot;
    logic [7:0] lines;

    assign slot  = u_egress.queue_q[k].slot;
    assign lines = u_egress.queue_q[k].lines;

    always_comb begin
      logic distinct;

      distinct = 1'b1;
      for (int j = k + 1; j < 16; j++) begin
        if (live(4'(j)) && u_egress.queue_q[j].slot == slot) begin
          distinct = 1'b0;
        end
      end
      if (!rst_q && live(4'(k))) begin
        queue_entry: assert (queued_q[slot] && lines == halves_q[slot] && lines != 8'd0 && lines <= 8'(2 * LINES));
        queue_distinct: assert (distinct);
      end
    end
  end

  // leave a queued slot only through the egress's retirement
  // A queued slot sits in exactly one place: a live queue entry or one of
  // the four retiring registers. The rules avoid a count of places, which
  // the solver cannot carry through a step.
  logic [3:0]      retire_valid;
  logic [3:0][3:0] retire_slot;

  assign retire_valid = {drop_valid, done_valid, u_egress.wc_valid & u_egress.wc_last_q,
                         u_egress.skid_valid_q & u_egress.skid_last_q};
  assign retire_slot  = {drop_slot, done_slot, u_egress.wc_retire_q.slot, u_egress.skid_retire_q.slot};

  for (genvar r = 0; r < 4; r++) begin : g_retire_rules
    logic alone;

    always_comb begin
      alone = queued_q[retire_slot[r]];
      for (int k = 0; k < 16; k++) begin
        if (live(4'(k)) && u_egress.queue_q[k].slot == retire_slot[r]) begin
          alone = 1'b0;
        end
      end
      for (int j = r + 1; j < 4; j++) begin
        if (retire_valid[j] && retire_slot[j] == retire_slot[r]) begin
          alone = 1'b0;
        end
      end
      if (!rst_q && retire_valid[r]) begin
        slot_retiring: assert (alone);
      end
    end
  end

  // count the queued slots
  // The count rules out a push into a full queue without a search over the
  // queue's slots, which the solver cannot finish.
  always_comb begin
    if (!rst_q) begin
      slot_count: assert (6'(u_egress.fmt_count_q) + 6'($countones(retire_valid)) == 6'($countones(queued_q)));
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot_rules
    logic found;

    always_comb begin
      found = 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (live(4'(k)) && u_egress.queue_q[k].slot == 4'(s)) begin
          found = 1'b1;
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (retire_valid[r] && retire_slot[r] == 4'(s)) begin
          found = 1'b1;
        end
      end
      if (!rst_q && queued_q[s]) begin
        slot_in_egress: assert (found);
      end
    end
  end

  // keep the sequencer's window
  logic [3:0] seq_slot;
  logic [7:0] seq_halves;
  logic [7:0] seq_lines;

  assign seq_slot   = u_egress.seq_slot_q;
  assign seq_halves = halves_q[seq_slot];
  assign seq_lines  = 8'((9'(seq_halves) + 9'd1) >> 1);

  always_comb begin
    if (!rst_q && u_egress.seq_active_q) begin
      window_frame: assert (live(seq_index) && u_egress.queue_q[seq_index].slot == seq_slot &&
                            u_egress.seq_odd_q == seq_halves[0]);
      window_lines: assert (u_egress.seq_left_q != 8'd0 &&
                            9'(u_egress.seq_line_q[0]) + 9'(u_egress.seq_left_q) == 9'(seq_lines) &&
                            u_egress.seq_line_q[1] == u_egress.seq_line_q[0] + 1'b1 &&
                            u_egress.seq_line_q[2] == u_egress.seq_line_q[0] + 2'd2);
      window_ahead: assert ((!u_egress.seq_ahead_q[0] || (u_egress.seq_left_q >= 8'd2 && u_egress.fifo_free_q >= 4'd4)) &&
                            (!u_egress.seq_ahead_q[1] || (u_egress.seq_left_q >= 8'd3 && u_egress.fifo_free_q >= 4'd6)));
    end
  end

  // keep the formatter's frame
  logic       fmt_busy;
  logic [7:0] fmt_halves;

  assign fmt_busy   = u_egress.fmt_state_q != 2'd0;
  assign fmt_halves = halves_q[fmt_slot];

  always_comb begin
    if (!rst_q && fmt_busy) begin
      formatter_frame: assert (u_egress.seq_count_q < u_egress.fmt_count_q && u_egress.queue_q[u_egress.queue_fmt_q].slot == fmt_slot &&
                               consumed_q <= fmt_halves && u_egress.lines_left_q == fmt_halves - consumed_q);
      formatter_state: assert ((u_egress.fmt_state_q != 2'd1 || consumed_q == 8'd0) &&
                               (u_egress.fmt_state_q != 2'd3 || u_egress.lines_left_q != 8'd0) &&
                               (u_egress.fmt_state_q != 2'd2 ||
                                (u_egress.prep_q && (u_egress.lines_left_q != 8'd0 || u_egress.extra_q))));
    end
  end

  // keep the FIFO's ring
  // The positions from the read pointer on are owned by halves already
  // stepped past, in the order of the frames and their halves, and after
  // them come the window's lines, two positions each.
  logic [3:0] fmt_next_queue;
  logic [7:0] fmt_next_half;
  logic [3:0] seq_next_queue;
  logic [7:0] seq_next_half;
  logic [1:0] window_halves [3];
  logic [2:0] window_issued;

  always_comb begin
    if (fmt_busy && consumed_q < fmt_halves) begin
      fmt_next_queue = u_egress.queue_fmt_q;
      fmt_next_half  = consumed_q;
    end else if (fmt_busy) begin
      fmt_next_queue = u_egress.queue_fmt_q + 4'd1;
      fmt_next_half  = 8'd0;
    end else begin
      fmt_next_queue = u_egress.queue_fmt_q;
      fmt_next_half  = 8'd0;
    end
    if (u_egress.seq_active_q) begin
      seq_next_queue = seq_index;
      seq_next_half  = 8'({u_egress.seq_line_q[0], 1'b0});
    end else begin
      seq_next_queue = u_egress.queue_seq_q;
      seq_next_half  = 8'd0;
    end
    for (int d = 0; d < 3; d++) begin
      window_halves[d] = (u_egress.seq_odd_q && u_egress.seq_left_q == 8'(d + 1)) ? 2'd1 : 2'd2;
    end
    window_issued = {u_egress.seq_ahead_q & {2{u_egress.seq_active_q}}, 1'b0};
  end

  logic tags_in_range;

  always_comb begin
    tags_in_range = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ((u_egress.tag_valid_d_q[k] || u_egress.high_d_q[k]) && 32'(u_egress.tag_d_q[k]) >= ENTRIES) begin
        tags_in_range = 1'b0;
      end
    end
  end

  always_comb begin
    if (!rst_q) begin
      ring_read_one_hot: assert (u_egress.fifo_read_q == ENTRIES'(1) << head_index && 32'(head_index) < ENTRIES);
      ring_free: assert (u_egress.fifo_free_q <= 4'(ENTRIES));
      ring_tags_in_range: assert ((2 ** TAG_BITS == ENTRIES || 32'(u_egress.seq_tag_q) < ENTRIES) &&
                                  (!u_egress.high_d_q[4] || 32'(u_egress.high_tag_q) < ENTRIES) &&
                                  tags_in_range);
      ring_tag: assert (ring(SUM_BITS'(u_egress.seq_tag_q)) == ring(SUM_BITS'(head_index) + SUM_BITS'(owned)));
      if (owned == '0) begin
        ring_meets_window: assert (fmt_next_queue == seq_next_queue && fmt_next_half == seq_next_half);
      end
    end
  end

  // find the half after each position's
  logic [3:0] next_queue [ENTRIES];
  logic [7:0] next_half [ENTRIES];

  always_comb begin
    for (int p = 0; p < ENTRIES; p++) begin
      next_queue[p] = ghost_last_q[p] ? ghost_queue_q[p] + 4'd1 : ghost_queue_q[p];
      next_half[p]  = ghost_last_q[p] ? 8'd0 : ghost_half_q[p] + 8'd1;
    end
  end

  for (genvar p = 0; p < ENTRIES; p++) begin : g_ring_rules
    logic [TAG_BITS:0] offset;
    logic              in_owned;
    logic [2:0]        in_line;
    logic              reserved;
    logic [7:0]        line_half;

    assign offset   = (TAG_BITS + 1)'(p) - owned;
    assign in_owned = (TAG_BITS + 1)'(p) < owned;

    always_comb begin
      in_line   = '0;
      line_half = '0;
      for (int d = 0; d < 3; d++) begin
        if (!in_owned && u_egress.seq_active_q && u_egress.seq_left_q > 8'(d) &&
            offset >= (TAG_BITS + 1)'(2 * d) && offset < (TAG_BITS + 1)'(2 * d) + (TAG_BITS + 1)'(window_halves[d])) begin
          in_line[d] = 1'b1;
          line_half  = 8'({u_egress.seq_line_q[d], 1'b0}) + 8'(offset - (TAG_BITS + 1)'(2 * d));
        end
      end
    end

    assign reserved = in_owned | |(in_line & window_issued);

    always_comb begin
      if (!rst_q) begin
        ring_reserved: assert (ghost_valid_q[p] == reserved);
        ring_valid: assert (!valid_at[p] || reserved);
        if (in_owned && p == 0) begin
          ring_first: assert (ghost_queue_q[p] == fmt_next_queue && ghost_half_q[p] == fmt_next_half);
        end
        if (in_owned && p != 0) begin
          ring_next: assert (ghost_queue_q[p] == next_queue[(p + ENTRIES - 1) % ENTRIES] &&
                             ghost_half_q[p] == next_half[(p + ENTRIES - 1) % ENTRIES]);
        end
        if (in_owned && (TAG_BITS + 1)'(p) == owned - 1'b1) begin
          ring_to_window: assert (next_queue[p] == seq_next_queue && next_half[p] == seq_next_half);
        end
        if (|(in_line & window_issued)) begin
          ring_ahead: assert (ghost_queue_q[p] == seq_index && ghost_slot_q[p] == seq_slot && ghost_half_q[p] == line_half);
        end
        if (ghost_valid_q[p]) begin
          ring_frame_live: assert ({1'b0, 4'(ghost_queue_q[p] - u_egress.queue_fmt_q)} <
                                   u_egress.fmt_count_q - u_egress.seq_count_q);
          ring_frame_slot: assert (u_egress.queue_q[ghost_queue_q[p]].slot == ghost_slot_q[p] &&
                                   u_egress.queue_q[ghost_queue_q[p]].lines == ghost_lines_q[p]);
          ring_frame_bound: assert (ghost_half_q[p] < ghost_lines_q[p]);
          ring_frame_last: assert (ghost_last_q[p] == (ghost_half_q[p] + 8'd1 == ghost_lines_q[p]));
        end
      end
    end
  end

  // space the reads two cycles apart
  always_comb begin
    if (!rst_q) begin
      read_spacing: assert (u_egress.read_gap_q == read_req &&
                            (read_valid_d[3:0] & read_valid_d[4:1]) == '0);
    end
  end

  // tie the pairs' read registers to the requests
  for (genvar q = 0; q < BANK_PAIRS; q++) begin : g_pair_rules
    logic [3:0] here;

    for (genvar k = 1; k < 5; k++) begin : g_stage
      assign here[k - 1] = read_valid_d[k] & (read_line_d[k][1] == q[0]);
    end

    always_comb begin
      if (!rst_q) begin
        pair_address: assert (g_pair[q].u_buf_pair.addr_valid_q == here[0] &&
                              (!here[0] || (g_pair[q].u_buf_pair.addr_q == {read_slot_d[1], read_line_d[1][5:2]} &&
                                            g_pair[q].u_buf_pair.addr_bank_q == read_line_d[1][0] &&
                                            g_pair[q].u_buf_pair.addr_bypass_q == read_bypass_d)));
        pair_bank: assert (g_pair[q].u_buf_pair.sram_valid_q == here[1]);
        pair_low: assert ((g_pair[q].u_buf_pair.read_valid && !g_pair[q].u_buf_pair.read_half_q) == here[2]);
        pair_high: assert (g_pair[q].u_buf_pair.read_half_q == here[3] &&
                           (!g_pair[q].u_buf_pair.read_half_q || g_pair[q].u_buf_pair.read_valid));
      end
    end
  end

  // keep the pairs' own rules at every step
  for (genvar q = 0; q < BANK_PAIRS; q++) begin : g_pair_own
    always_comb begin
      if (!rst_q) begin
        pair_bypass: assert (!(g_pair[q].u_buf_pair.addr_valid_q && g_pair[q].u_buf_pair.addr_bypass_q) ||
                             (g_pair[q].u_buf_pair.write_valid_q &&
                              g_pair[q].u_buf_pair.write_bank_q == g_pair[q].u_buf_pair.addr_bank_q &&
                              g_pair[q].u_buf_pair.write_addr_q == g_pair[q].u_buf_pair.addr_q));
        pair_collision: assert (!(g_pair[q].u_buf_pair.write_valid_q && g_pair[q].u_buf_pair.addr_valid_q &&
                                  g_pair[q].u_buf_pair.write_bank_q == g_pair[q].u_buf_pair.addr_bank_q &&
                                  !g_pair[q].u_buf_pair.addr_bypass_q));
      end
    end
  end

  // follow each read's position to its entry
  // A read's low half is reserved at the position where it was issued, and
  // the position moves down at each consume.
  logic [TAG_BITS:0] read_position_d [5];

  always_ff @(posedge clk) begin
    read_position_d[0] <= issue_position - (TAG_BITS + 1)'(consume);
    for (int k = 1; k < 5; k++) begin
      read_position_d[k] <= read_position_d[k - 1] - (TAG_BITS + 1)'(consume);
    end
  end

  // tie the read pipeline to the reserved positions
  // Each half on its way is reserved at its position, its entry is not yet
  // valid and no two halves on their way share a position.
  logic [9:0]              way_valid;
  logic [9:0][TAG_BITS:0]  way_position;

  for (genvar k = 0; k < 5; k++) begin : g_pipe_rules
    logic              high;
    logic [TAG_BITS:0] low_position;
    logic [TAG_BITS:0] high_position;

    assign high          = 9'({read_line_d[k], 1'b1}) < 9'(halves_q[read_slot_d[k]]);
    assign low_position  = read_position_d[k];
    assign high_position = read_position_d[k] + 1'b1;
    assign way_valid[2 * k]        = (k < 4) && read_valid_d[k];
    assign way_position[2 * k]     = low_position;
    assign way_valid[2 * k + 1]    = read_valid_d[k] && high;
    assign way_position[2 * k + 1] = high_position;

    always_comb begin
      if (!rst_q) begin
        if (k < 4) begin
          pipe_low: assert (u_egress.tag_valid_d_q[k < 4 ? k : 0] == read_valid_d[k]);
          if (read_valid_d[k]) begin
            pipe_low_entry: assert (32'(low_position) < ENTRIES &&
                                    u_egress.tag_d_q[k < 4 ? k : 0] == ring(SUM_BITS'(head_index) + SUM_BITS'(low_position)) &&
                                    ghost_valid_q[low_position] && !valid_at[low_position] &&
                                    ghost_slot_q[low_position] == read_slot_d[k] &&
                                    ghost_half_q[low_position] == 8'({read_line_d[k], 1'b0}));
          end
        end
        pipe_high: assert (u_egress.high_d_q[k] == (read_valid_d[k] && high));
        if (read_valid_d[k] && high) begin
          pipe_high_entry: assert (32'(high_position) < ENTRIES &&
                                   (k < 4 ? u_egress.tag_d_q[k < 4 ? k : 0] == ring(SUM_BITS'(head_index) + SUM_BITS'(low_position)) :
                                            u_egress.high_tag_q == ring(SUM_BITS'(head_index) + SUM_BITS'(high_position))) &&
                                   ghost_valid_q[high_position] && !valid_at[high_position] &&
                                   ghost_slot_q[high_position] == read_slot_d[k] &&
                                   ghost_half_q[high_position] == 8'({read_line_d[k], 1'b1}));
        end
      end
    end
  end

  always_comb begin
    logic distinct;

    distinct = 1'b1;
    for (int a = 0; a < 10; a++) begin
      for (int b = a + 1; b < 10; b++) begin
        if (way_valid[a] && way_valid[b] && way_position[a] == way_position[b]) begin
          distinct = 1'b0;
        end
      end
    end
    if (!rst_q) begin
      pipe_distinct: assert (distinct);
    end
  end

endmodule
