// Okeechobee-FCX receive exchange engine

module fcx
  import fcx_cfg_pkg::*;
(
  // clocks and resets
  input  logic         fc_clk,
  input  logic         fc_clk2,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         fc_rst_n,
  input  logic         fc2_rst_n,
  input  logic         ring_rst_n,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  // The chains are stitched in layout, so the inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // receive port 0
  input  logic         rx0_valid,
  input  logic         rx0_start,
  input  logic         rx0_end,
  input  logic [63:0]  rx0_data,
  input  logic [7:0]   rx0_byte_en,
  input  logic         rx0_error,
  output logic         rx0_rrdy_req,

  // receive port 1
  input  logic         rx1_valid,
  input  logic         rx1_start,
  input  logic         rx1_end,
  input  logic [63:0]  rx1_data,
  input  logic [7:0]   rx1_byte_en,
  input  logic         rx1_error,
  output logic         rx1_rrdy_req,

  // write cache
  output logic         wc_valid,
  input  logic         wc_ready,
  output logic [63:0]  wc_addr,
  output logic [127:0] wc_data,
  output logic [15:0]  wc_byte_en,

  // events
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // event queue depth, 8 to 32 accepted
  localparam int EVQ_DEPTH = 32;

  // frame buffer banks, two to a pair
  localparam int BANK_BITS = $clog2(2 * BANK_PAIRS);

  logic fc_core_clk;
  logic fc2_core_clk;
  logic ring_core_clk;

  logic fc_rst_sync_n;
  logic fc2_rst_sync_n;
  logic ring_rst_sync_n;
  logic fc_rst_d;
  logic fc2_rst_d;
  logic ring_rst_d;
  logic fc_rst_q;
  logic fc2_rst_q;
  logic ring_rst_q;

  // ingress
  logic [1:0]         rx_valid;
  logic [1:0]         rx_start;
  logic [1:0]         rx_end;
  logic [1:0][63:0]   rx_data;
  logic [1:0][7:0]    rx_byte_en;
  logic [1:0]         rx_error;
  logic [1:0]         port_enable;
  logic               fc2_up;

  logic [1:0]         slot_free;
  logic [1:0][2:0]    slot_next;
  logic [1:0]         slot_take;
  logic [1:0]         hdr_valid;
  logic [1:0][2:0]    hdr_slot;
  logic [1:0][15:0]   hdr_rx_id;
  logic [1:0][7:0]    hdr_seq_id;
  logic [1:0]         hdr_lookup;
  logic [1:0]         lkp_valid;
  logic [1:0][8:0]    lkp_rx_id;
  logic [1:0][2:0]    lkp_port_slot;
  logic [1:0][3:0]    lkp_slot;
  logic [1:0][23:0]   lkp_ro;
  logic [1:0]         end_valid;
  logic [1:0]         end_queue;
  logic [1:0][2:0]    end_slot;
  logic [1:0][2:0]    end_kind;
  logic [1:0][3:0]    end_code;
  logic [1:0][12:0]   end_len;
  logic [1:0][7:0]    end_lines;
  logic [1:0]         count_frames;
  logic [1:0]         count_not_kept;
  logic [1:0]         credit_overrun;
  logic [1:0]         count_discards;
  logic [1:0]         count_empty;
  logic [1:0]         count_runt;
  logic [1:0][3:0]    slots_free;
  logic [1:0]         rrdy_req;

  // write buffers and banks
  logic [1:0]                                          head_valid;
  logic [1:0][2:0]                                     head_slot;
  logic [1:0][LINE_NUMBER_BITS-1:0]                    head_line;
  logic [1:0][LINE_BITS-1:0]                           head_data;
  logic [1:0]                                          head_pop;
  logic [1:0]                                          next_head_valid;
  logic [1:0][2:0]                                     next_head_slot;
  logic [1:0][LINE_NUMBER_BITS-1:0]                    next_head_line;
  logic [1:0][WRITE_ENTRIES-1:0]                       tag_valid;
  logic [1:0][WRITE_ENTRIES-1:0][2:0]                  tag_slot;
  logic [1:0][WRITE_ENTRIES-1:0][LINE_NUMBER_BITS-1:0] tag_line;
  logic                                                grant_valid;
  logic [3:0]                                          grant_slot;
  logic [LINE_NUMBER_BITS-1:0]                         grant_line;
  logic                                                grant_next_valid;
  logic [3:0]                                          grant_next_slot;
  logic [LINE_NUMBER_BITS-1:0]                         grant_next_line;
  logic                                                read_req;
  logic [BANK_BITS-1:0]                                read_bank;
  logic [7:0]                                          read_addr;
  logic                                                read_bypass;
  logic [BANK_PAIRS-1:0]                               pair_write_load;
  logic                                                pair_write_bank;
  logic [7:0]                                          pair_write_addr;
  logic [LINE_BITS-1:0]                                pair_write_data;
  logic [BANK_PAIRS-1:0]                               pair_read_load;
  logic                                                pair_read_bank;
  logic [7:0]                                          pair_read_addr;
  logic                                                pair_read_bypass;
  logic [BANK_PAIRS-1:0]                               pair_read_valid;
  logic [BANK_PAIRS-1:0][127:0]                        pair_read_data;
  logic                                                bus_valid;
  logic [127:0]                                        bus_data;

  // slot managers and egress
  logic [2:0]         look_slot;
  logic [1:0]         look_dead;
  logic [1:0]         look_res_done;
  logic [1:0][63:0]   look_host_addr;
  logic [1:0][23:0]   look_room;
  logic [1:0][3:0]    look_code;
  logic [1:0]         abort_member;
  logic               start_valid;
  logic [3:0]         start_slot;
  logic               done_valid;
  logic [3:0]         done_slot;
  logic               drop_valid;
  logic [3:0]         drop_slot;
  logic [1:0]         err_push;
  logic [1:0]         err_port_error;
  logic [1:0][3:0]    err_code;
  logic [1:0][15:0]   err_rx_id;
  logic [1:0][7:0]    err_seq_id;
  logic [1:0][2:0]    err_slot;
  logic [1:0]         err_credit;

  // context pipeline
  logic               res_valid;
  logic [3:0]         res_slot;
  logic [3:0]         res_code;
  logic [63:0]        res_host_addr;
  logic [23:0]        res_room;
  logic               acct_space;
  logic               acct_reserve;
  logic               op_valid;
  logic [1:0]         op_kind;
  logic [15:0]        op_rx_id;
  logic               op_port;
  logic [11:0]        op_len;
  logic [3:0]         op_code;
  logic [7:0]         op_seq_id;
  logic [3:0]         op_slot;
  logic               err_done_valid;
  logic [3:0]         err_done_slot;
  logic               sweep_valid;
  logic [8:0]         sweep_rx_id;
  logic               cmd_valid;
  logic               cmd_ready;
  logic [1:0]         cmd_op;
  logic [8:0]         cmd_rx_id;
  logic [127:0]       cmd_wdata;
  logic               cmd_done;
  logic [127:0]       cmd_rdata;
  logic               evq_reserve;
  logic               evq_release;
  logic               evq_space;
  logic               evq_push;
  logic [63:0]        evq_data;
  logic [5:0]         evq_count;
  logic               sweeping;
  logic               account_drop;

  // ring
  logic               fc_acc_valid;
  logic               fc_acc_write;
  logic [7:0]         fc_acc_addr;
  logic [31:0]        fc_acc_wdata;
  logic [31:0]        fc_acc_rdata;
  logic               fc_acc_unmapped;
  logic               fc2_acc_valid;
  logic               fc2_acc_write;
  logic [7:0]         fc2_acc_addr;
  logic [31:0]        fc2_acc_wdata;
  logic [31:0]        fc2_acc_rdata;
  logic               fc2_acc_unmapped;

  // tie off the scan outputs
  assign scan_out = 8'd0;

  // select the scan clock in shift
  fcx_clock_mux u_fc_clk_mux (
    .func_clk  (fc_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fc_core_clk)
  );

  fcx_clock_mux u_fc2_clk_mux (
    .func_clk  (fc_clk2),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fc2_core_clk)
  );

  fcx_clock_mux u_ring_clk_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_core_clk)
  );

  // synchronize the resets
  // Two plain flops follow each synchronizer, and only their output is used
  // as a synchronous reset.
  fcx_reset_sync u_fc_rst_sync (
    .clk        (fc_core_clk),
    .rst_n      (fc_rst_n),
    .rst_sync_n (fc_rst_sync_n)
  );

  fcx_reset_sync u_fc2_rst_sync (
    .clk        (fc2_core_clk),
    .rst_n      (fc2_rst_n),
    .rst_sync_n (fc2_rst_sync_n)
  );

  fcx_reset_sync u_ring_rst_sync (
    .clk        (ring_core_clk),
    .rst_n      (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  always_ff @(posedge fc_core_clk) begin
    fc_rst_d <= ~fc_rst_sync_n;
    fc_rst_q <= fc_rst_d;
  end

  always_ff @(posedge fc2_core_clk) begin
    fc2_rst_d <= ~fc2_rst_sync_n;
    fc2_rst_q <= fc2_rst_d;
  end

  always_ff @(posedge ring_core_clk) begin
    ring_rst_d <= ~ring_rst_sync_n;
    ring_rst_q <= ring_rst_d;
  end

  // gather the ports
  assign rx_valid   = {rx1_valid, rx0_valid};
  assign rx_start   = {rx1_start, rx0_start};
  assign rx_end     = {rx1_end, rx0_end};
  assign rx_data    = {rx1_data, rx0_data};
  assign rx_byte_en = {rx1_byte_en, rx0_byte_en};
  assign rx_error   = {rx1_error, rx0_error};

  assign rx0_rrdy_req = rrdy_req[0];
  assign rx1_rrdy_req = rrdy_req[1];

  // ingress ports and slot managers
  for (genvar p = 0; p < 2; p++) begin : g_port
    fcx_rx_port #(
      .LINE_BITS        (LINE_BITS),
      .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
      .WRITE_ENTRIES    (WRITE_ENTRIES)
    ) u_rx_port (
      .clk             (fc_core_clk),
      .rst_q           (fc_rst_q),
      .scan_en         (scan_en),
      .rx_valid        (rx_valid[p]),
      .rx_start        (rx_start[p]),
      .rx_end          (rx_end[p]),
      .rx_data         (rx_data[p]),
      .rx_byte_en      (rx_byte_en[p]),
      .rx_error        (rx_error[p]),
      .port_enable     (port_enable[p]),
      .fc2_up          (fc2_up),
      .slot_free       (slot_free[p]),
      .slot_next       (slot_next[p]),
      .slot_take       (slot_take[p]),
      .credit_overrun  (credit_overrun[p]),
      .hdr_valid       (hdr_valid[p]),
      .hdr_slot        (hdr_slot[p]),
      .hdr_rx_id       (hdr_rx_id[p]),
      .hdr_seq_id      (hdr_seq_id[p]),
      .hdr_lookup      (hdr_lookup[p]),
      .lkp_valid       (lkp_valid[p]),
      .lkp_rx_id       (lkp_rx_id[p]),
      .lkp_slot        (lkp_port_slot[p]),
      .lkp_ro          (lkp_ro[p]),
      .end_valid       (end_valid[p]),
      .end_queue       (end_queue[p]),
      .end_slot        (end_slot[p]),
      .end_kind        (end_kind[p]),
      .end_code        (end_code[p]),
      .end_len         (end_len[p]),
      .end_lines       (end_lines[p]),
      .count_not_kept  (count_not_kept[p]),
      .count_empty     (count_empty[p]),
      .count_runt      (count_runt[p]),
      .head_valid      (head_valid[p]),
      .head_slot       (head_slot[p]),
      .head_line       (head_line[p]),
      .head_data       (head_data[p]),
      .head_pop        (head_pop[p]),
      .next_head_valid (next_head_valid[p]),
      .next_head_slot  (next_head_slot[p]),
      .next_head_line  (next_head_line[p]),
      .tag_valid       (tag_valid[p]),
      .tag_slot        (tag_slot[p]),
      .tag_line        (tag_line[p])
    );

    assign lkp_slot[p] = {p[0], lkp_port_slot[p]};

    fcx_slot_mgr #(
      .PORT (p[0])
    ) u_slot_mgr (
      .clk            (fc_core_clk),
      .rst_q          (fc_rst_q),
      .scan_en        (scan_en),
      .fc2_up         (fc2_up),
      .slot_free      (slot_free[p]),
      .slot_next      (slot_next[p]),
      .slot_take      (slot_take[p]),
      .hdr_valid      (hdr_valid[p]),
      .hdr_slot       (hdr_slot[p]),
      .hdr_rx_id      (hdr_rx_id[p]),
      .hdr_seq_id     (hdr_seq_id[p]),
      .hdr_lookup     (hdr_lookup[p]),
      .end_valid      (end_valid[p]),
      .end_slot       (end_slot[p]),
      .end_kind       (end_kind[p]),
      .end_code       (end_code[p]),
      .end_len        (end_len[p]),
      .res_valid      (res_valid),
      .res_slot       (res_slot),
      .res_code       (res_code),
      .res_host_addr  (res_host_addr),
      .res_room       (res_room),
      .sweep_valid    (sweep_valid),
      .sweep_rx_id    (sweep_rx_id),
      .err_done_valid (err_done_valid),
      .err_done_slot  (err_done_slot),
      .err_push       (err_push[p]),
      .err_port_error (err_port_error[p]),
      .err_code       (err_code[p]),
      .err_rx_id      (err_rx_id[p]),
      .err_seq_id     (err_seq_id[p]),
      .err_slot       (err_slot[p]),
      .err_credit     (err_credit[p]),
      .start_valid    (start_valid),
      .start_slot     (start_slot),
      .done_valid     (done_valid),
      .done_slot      (done_slot),
      .drop_valid     (drop_valid),
      .drop_slot      (drop_slot),
      .look_slot      (look_slot),
      .look_dead      (look_dead[p]),
      .look_res_done  (look_res_done[p]),
      .look_host_addr (look_host_addr[p]),
      .look_room      (look_room[p]),
      .look_code      (look_code[p]),
      .abort_member   (abort_member[p]),
      .rrdy_req       (rrdy_req[p]),
      .count_frames   (count_frames[p]),
      .count_discards (count_discards[p]),
      .slots_free     (slots_free[p])
    );
  end

  // share the frame buffer
  fcx_buf_arbiter #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .BANK_PAIRS       (BANK_PAIRS)
  ) u_buf_arbiter (
    .clk              (fc_core_clk),
    .rst_q            (fc_rst_q),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_line        (head_line),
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

  for (genvar b = 0; b < BANK_PAIRS; b++) begin : g_pair
    fcx_buf_pair #(
      .LINE_BITS (LINE_BITS)
    ) u_buf_pair (
      .clk         (fc_core_clk),
      .rst_q       (fc_rst_q),
      .scan_en     (scan_en),
      .write_load  (pair_write_load[b]),
      .write_bank  (pair_write_bank),
      .write_addr  (pair_write_addr),
      .write_data  (pair_write_data),
      .read_load   (pair_read_load[b]),
      .read_bank   (pair_read_bank),
      .read_addr   (pair_read_addr),
      .read_bypass (pair_read_bypass),
      .read_valid  (pair_read_valid[b]),
      .read_data   (pair_read_data[b])
    );
  end

  // format for the write cache
  fcx_egress #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .BANK_PAIRS       (BANK_PAIRS),
    .WRITE_ENTRIES    (WRITE_ENTRIES),
    .FIFO_ENTRIES     (FIFO_ENTRIES)
  ) u_egress (
    .clk              (fc_core_clk),
    .rst_q            (fc_rst_q),
    .scan_en          (scan_en),
    .fc2_up           (fc2_up),
    .end_queue        (end_queue),
    .end_slot         (end_slot),
    .end_len          (end_len),
    .end_lines        (end_lines),
    .end_rx_id        (hdr_rx_id),
    .end_seq_id       (hdr_seq_id),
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
    .look_slot        (look_slot),
    .look_dead        (look_dead),
    .look_res_done    (look_res_done),
    .look_host_addr   (look_host_addr),
    .look_room        (look_room),
    .look_code        (look_code),
    .abort_member     (abort_member),
    .start_valid      (start_valid),
    .start_slot       (start_slot),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .err_push         (err_push),
    .err_port_error   (err_port_error),
    .err_code         (err_code),
    .err_rx_id        (err_rx_id),
    .err_seq_id       (err_seq_id),
    .err_slot         (err_slot),
    .err_credit       (err_credit),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_code         (res_code),
    .res_host_addr    (res_host_addr),
    .res_room         (res_room),
    .sweep_valid      (sweep_valid),
    .sweep_rx_id      (sweep_rx_id),
    .acct_space       (acct_space),
    .acct_reserve     (acct_reserve),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_rx_id         (op_rx_id),
    .op_port          (op_port),
    .op_len           (op_len),
    .op_code          (op_code),
    .op_seq_id        (op_seq_id),
    .op_slot          (op_slot),
    .wc_valid         (wc_valid),
    .wc_ready         (wc_ready),
    .wc_addr          (wc_addr),
    .wc_data          (wc_data),
    .wc_byte_en       (wc_byte_en)
  );

  // check against the contexts
  fcx_ctx_pipe u_ctx_pipe (
    .fc_clk         (fc_core_clk),
    .fc_rst_q       (fc_rst_q),
    .scan_en        (scan_en),
    .lkp_valid      (lkp_valid),
    .lkp_rx_id      (lkp_rx_id),
    .lkp_slot       (lkp_slot),
    .lkp_ro         (lkp_ro),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_code       (res_code),
    .res_host_addr  (res_host_addr),
    .res_room       (res_room),
    .acct_space     (acct_space),
    .acct_reserve   (acct_reserve),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_rx_id       (op_rx_id),
    .op_port        (op_port),
    .op_len         (op_len),
    .op_code        (op_code),
    .op_seq_id      (op_seq_id),
    .op_slot        (op_slot),
    .err_done_valid (err_done_valid),
    .err_done_slot  (err_done_slot),
    .sweep_valid    (sweep_valid),
    .sweep_rx_id    (sweep_rx_id),
    .fc2_up         (fc2_up),
    .fc_clk2        (fc2_core_clk),
    .fc2_rst_q      (fc2_rst_q),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_rx_id      (cmd_rx_id),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata),
    .evq_reserve    (evq_reserve),
    .evq_release    (evq_release),
    .evq_space      (evq_space),
    .evq_push       (evq_push),
    .evq_data       (evq_data),
    .sweeping       (sweeping),
    .account_drop   (account_drop)
  );

  // queue the events
  fcx_evq #(
    .DEPTH (EVQ_DEPTH)
  ) u_evq (
    .clk           (fc2_core_clk),
    .rst_q         (fc2_rst_q),
    .scan_en       (scan_en),
    .reserve       (evq_reserve),
    .release_entry (evq_release),
    .space         (evq_space),
    .push          (evq_push),
    .push_data     (evq_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .count         (evq_count)
  );

  // serve the register ring
  fcx_ring_node u_ring_node (
    .clk              (ring_core_clk),
    .rst_q            (ring_rst_q),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .fc_clk           (fc_core_clk),
    .fc_rst_q         (fc_rst_q),
    .fc_acc_valid     (fc_acc_valid),
    .fc_acc_write     (fc_acc_write),
    .fc_acc_addr      (fc_acc_addr),
    .fc_acc_wdata     (fc_acc_wdata),
    .fc_acc_rdata     (fc_acc_rdata),
    .fc_acc_unmapped  (fc_acc_unmapped),
    .fc_clk2          (fc2_core_clk),
    .fc2_rst_q        (fc2_rst_q),
    .fc2_acc_valid    (fc2_acc_valid),
    .fc2_acc_write    (fc2_acc_write),
    .fc2_acc_addr     (fc2_acc_addr),
    .fc2_acc_wdata    (fc2_acc_wdata),
    .fc2_acc_rdata    (fc2_acc_rdata),
    .fc2_acc_unmapped (fc2_acc_unmapped)
  );

  fcx_regs_fc u_regs_fc (
    .clk            (fc_core_clk),
    .rst_q          (fc_rst_q),
    .acc_valid      (fc_acc_valid),
    .acc_write      (fc_acc_write),
    .acc_addr       (fc_acc_addr),
    .acc_wdata      (fc_acc_wdata),
    .acc_rdata      (fc_acc_rdata),
    .acc_unmapped   (fc_acc_unmapped),
    .port_enable    (port_enable),
    .count_frames   (count_frames),
    .count_not_kept (count_not_kept),
    .credit_overrun (credit_overrun),
    .count_discards (count_discards),
    .count_empty    (count_empty),
    .count_runt     (count_runt),
    .slots_free     (slots_free)
  );

  fcx_regs_fc2 u_regs_fc2 (
    .clk          (fc2_core_clk),
    .rst_q        (fc2_rst_q),
    .acc_valid    (fc2_acc_valid),
    .acc_write    (fc2_acc_write),
    .acc_addr     (fc2_acc_addr),
    .acc_wdata    (fc2_acc_wdata),
    .acc_rdata    (fc2_acc_rdata),
    .acc_unmapped (fc2_acc_unmapped),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_rx_id    (cmd_rx_id),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .evq_count    (evq_count),
    .sweeping     (sweeping),
    .account_drop (account_drop)
  );

endmodule
