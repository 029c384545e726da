// Egress equivalence miter

module egress_miter (
  input logic                rst_next,
  input logic                scan_en,
  input logic                fc2_up,
  input logic [1:0]          end_queue,
  input logic [1:0][2:0]     end_slot,
  input logic [1:0][12:0]    end_len,
  input logic [1:0][7:0]     end_lines,
  input logic [1:0][15:0]    end_rx_id,
  input logic [1:0][7:0]     end_seq_id,
  input logic [1:0][2:0]     tag_valid,
  input logic [1:0][2:0][2:0] tag_slot,
  input logic [1:0][2:0][6:0] tag_line,
  input logic                grant_valid,
  input logic [3:0]          grant_slot,
  input logic [6:0]          grant_line,
  input logic                grant_next_valid,
  input logic [3:0]          grant_next_slot,
  input logic [6:0]          grant_next_line,
  input logic                bus_valid,
  input logic [127:0]        bus_data,
  input logic [1:0]          look_dead,
  input logic [1:0]          look_res_done,
  input logic [1:0][63:0]    look_host_addr,
  input logic [1:0][23:0]    look_room,
  input logic [1:0][3:0]     look_code,
  input logic [1:0]          abort_member,
  input logic [1:0]          err_push,
  input logic [1:0]          err_port_error,
  input logic [1:0][3:0]     err_code,
  input logic [1:0][15:0]    err_rx_id,
  input logic [1:0][7:0]     err_seq_id,
  input logic [1:0][2:0]     err_slot,
  input logic                res_valid,
  input logic [3:0]          res_slot,
  input logic [3:0]          res_code,
  input logic [63:0]         res_host_addr,
  input logic [23:0]         res_room,
  input logic                sweep_valid,
  input logic [8:0]          sweep_rx_id,
  input logic                acct_space,
  input logic                wc_ready
);

  logic clk;

  egress_clock u_clock (
    .clk (clk)
  );

  // start in reset, then leave the reset free
  logic rst_q = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    rst_q   <= rst_next;
    started <= 1'b1;
  end

  fcx_egress u_new (
    .clk          (clk),
    .rst_q        (rst_q),
    .read_req     (),
    .read_bank    (),
    .read_addr    (),
    .read_bypass  (),
    .look_slot    (),
    .start_valid  (),
    .start_slot   (),
    .done_valid   (),
    .done_slot    (),
    .drop_valid   (),
    .drop_slot    (),
    .err_credit   (),
    .acct_reserve (),
    .op_valid     (),
    .op_kind      (),
    .op_rx_id     (),
    .op_port      (),
    .op_len       (),
    .op_code      (),
    .op_seq_id    (),
    .op_slot      (),
    .wc_valid     (),
    .wc_addr      (),
    .wc_data      (),
    .wc_byte_en   (),
    .*
  );

  fcx_egress_r13 u_old (
    .clk          (clk),
    .rst_q        (rst_q),
    .read_req     (),
    .read_bank    (),
    .read_addr    (),
    .read_bypass  (),
    .look_slot    (),
    .start_valid  (),
    .start_slot   (),
    .done_valid   (),
    .done_slot    (),
    .drop_valid   (),
    .drop_slot    (),
    .err_credit   (),
    .acct_reserve (),
    .op_valid     (),
    .op_kind      (),
    .op_rx_id     (),
    .op_port      (),
    .op_len       (),
    .op_code      (),
    .op_seq_id    (),
    .op_slot      (),
    .wc_valid     (),
    .wc_addr      (),
    .wc_data      (),
    .wc_byte_en   (),
    .*
  );

  // compare the shared registers
  // Each one powers up equal in both designs and must stay equal.
  `define SHARED(name) \
    if (!started) assume (u_new.name == u_old.name); \
    same_``name: assert (u_new.name == u_old.name);

  `define SHARED_AT(name, index) \
    if (!started) assume (u_new.name[index] == u_old.name[index]); \
    same_``name``_``index: assert (u_new.name[index] == u_old.name[index]);

  always_comb begin
    `SHARED(queue_wr_q)
    `SHARED(queue_seq_q)
    `SHARED(queue_fmt_q)
    `SHARED(seq_count_q)
    `SHARED(fmt_count_q)
    `SHARED(seq_active_q)
    `SHARED(seq_slot_q)
    `SHARED(seq_left_q)
    `SHARED_AT(seq_line_q, 0)
    `SHARED_AT(seq_line_q, 1)
    `SHARED_AT(seq_line_q, 2)
    `SHARED(seq_ahead_q)
    `SHARED(seq_tag_q)
    `SHARED(fifo_free_q)
    `SHARED_AT(tag_d_q, 0)
    `SHARED_AT(tag_d_q, 1)
    `SHARED_AT(tag_d_q, 2)
    `SHARED_AT(tag_d_q, 3)
    `SHARED(tag_valid_d_q)
    `SHARED(fifo_valid_q)
    `SHARED(fifo_read_q)
    `SHARED(fmt_state_q)
    `SHARED(fmt_q)
    `SHARED(look_ok_q)
    `SHARED(look_dead_q)
    `SHARED(look_host_q)
    `SHARED(look_room_q)
    `SHARED(look_code_q)
    `SHARED(look_sel_q)
    `SHARED(doomed_q)
    `SHARED(prep_q)
    `SHARED(ok_q)
    `SHARED(extra_q)
    `SHARED(shift_q)
    `SHARED(first_mask_q)
    `SHARED(last_mask_q)
    `SHARED(addr_high_q)
    `SHARED(addr_low_q)
    `SHARED(addr_step_q)
    `SHARED(lines_left_q)
    `SHARED(first_q)
    `SHARED(prev_q)
    `SHARED(prev_clk)
    `SHARED(wc_valid)
    `SHARED(wc_addr)
    `SHARED(wc_data)
    `SHARED(wc_byte_en)
    `SHARED(wc_last_q)
    `SHARED(wc_retire_q)
    `SHARED(skid_valid_q)
    `SHARED(skid_last_q)
    `SHARED(skid_addr_q)
    `SHARED(skid_data_q)
    `SHARED(skid_be_q)
    `SHARED(skid_retire_q)
    `SHARED(read_req)
    `SHARED(read_bank)
    `SHARED(read_addr)
    `SHARED(read_bypass)
    `SHARED(start_valid)
    `SHARED(start_slot)
    `SHARED(done_valid)
    `SHARED(done_slot)
    `SHARED(drop_valid)
    `SHARED(drop_slot)
    `SHARED(acct_req_q)
    `SHARED(acct_retire_q)
    `SHARED(abort_pend_q)
    `SHARED(abort_age_q)
    `SHARED(abort_rx_id_q)
    `SHARED(err_valid_q)
    `SHARED(err_credit)
    `SHARED(err_port_error_q)
    `SHARED_AT(err_code_q, 0)
    `SHARED_AT(err_code_q, 1)
    `SHARED_AT(err_rx_id_q, 0)
    `SHARED_AT(err_rx_id_q, 1)
    `SHARED_AT(err_seq_id_q, 0)
    `SHARED_AT(err_seq_id_q, 1)
    `SHARED_AT(err_slot_q, 0)
    `SHARED_AT(err_slot_q, 1)
    `SHARED(op_valid)
    `SHARED(op_kind)
    `SHARED(op_rx_id)
    `SHARED(op_port)
    `SHARED(op_len)
    `SHARED(op_code)
    `SHARED(op_seq_id)
    `SHARED(op_slot)
  end

  // compare the gated entries and their clocks
  // The gated clocks stand for the latches of the clock gate cells, which a
  // name in this module cannot reach.
  for (genvar i = 0; i < 16; i++) begin : g_queue
    always_comb begin
      if (!started) assume (u_new.g_queue[i].entry_q == u_old.g_queue[i].entry_q);
      if (!started) assume (u_new.g_queue[i].entry_clk == u_old.g_queue[i].entry_clk);
      same_entry_q: assert (u_new.g_queue[i].entry_q == u_old.g_queue[i].entry_q);
      same_entry_clk: assert (u_new.g_queue[i].entry_clk == u_old.g_queue[i].entry_clk);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_fifo
    always_comb begin
      if (!started) assume (u_new.g_fifo[i].data_q == u_old.g_fifo[i].data_q);
      if (!started) assume (u_new.g_fifo[i].entry_clk == u_old.g_fifo[i].entry_clk);
      same_data_q: assert (u_new.g_fifo[i].data_q == u_old.g_fifo[i].data_q);
      same_entry_clk: assert (u_new.g_fifo[i].entry_clk == u_old.g_fifo[i].entry_clk);
    end
  end

  // compare the pins that no register drives
  always_comb begin
    look_slot: assert (u_new.look_slot == u_old.look_slot);
    acct_reserve: assert (u_new.acct_reserve == u_old.acct_reserve);
  end

  // hold the successor to the old one wherever it is read
  // The successor registers power up equal. Afterwards the new one may
  // differ until the block flags are right, and a step never reads it then.
  logic [5:0] page_ones;
  logic       flags_right;
  logic       no_step_before_load;

  for (genvar block = 0; block < 6; block++) begin : g_page_ones
    assign page_ones[block] = &u_old.addr_high_q[8 * block +: 8];
  end

  assign flags_right = u_new.addr_block_ones_q == page_ones;
  assign no_step_before_load = !u_new.addr_step_q &&
                               (u_new.fmt_state_q == 2'd0 || u_new.fmt_state_q == 2'd3 ||
                                (u_new.fmt_state_q == 2'd1 && !u_new.prep_q));

  always_comb begin
    if (!started) begin
      assume (u_new.addr_high_next_q == u_old.addr_high_next_q);
    end
    reset_first: assert (started || rst_q);
    flags: assert (!started || flags_right || no_step_before_load);
    successor: assert (!u_new.addr_step_q || u_new.addr_high_next_q == u_old.addr_high_next_q);
  end

endmodule
