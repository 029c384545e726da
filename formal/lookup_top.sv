// LOOKUP queue proof harness

module lookup_top (
  input logic             fc_rst_next,
  input logic             fc2_rst_next,

  input logic [1:0]       rx_valid,
  input logic [1:0]       rx_start,
  input logic [1:0]       rx_end,
  input logic [1:0][63:0] rx_data,
  input logic [1:0][7:0]  rx_byte_en,
  input logic [1:0]       rx_error,

  input logic [1:0]       port_enable,
  input logic [1:0]       slot_free,
  input logic [1:0][2:0]  slot_next,
  input logic [1:0]       head_pop,

  input logic             acct_reserve,
  input logic             op_valid,
  input logic [1:0]       op_kind,
  input logic [15:0]      op_rx_id,
  input logic             op_port,
  input logic [11:0]      op_len,
  input logic [3:0]       op_code,
  input logic [7:0]       op_seq_id,
  input logic [3:0]       op_slot,
  input logic             cmd_valid,
  input logic [1:0]       cmd_op,
  input logic [8:0]       cmd_rx_id,
  input logic [127:0]     cmd_wdata,
  input logic             evq_space
);

  // run fc_clk2 at half fc_clk, rising edges aligned
  logic fc_clk;
  logic fc_clk2;

  lookup_clocks u_clocks (
    .fc_clk  (fc_clk),
    .fc_clk2 (fc_clk2)
  );

  // start with both resets asserted, then leave them free
  logic fc_rst_q  = 1'b1;
  logic fc2_rst_q = 1'b1;

  always_ff @(posedge fc_clk) begin
    fc_rst_q <= fc_rst_next;
  end

  always_ff @(posedge fc_clk2) begin
    fc2_rst_q <= fc2_rst_next;
  end

  // keep to the MAC stream rules
  logic [1:0] mac_in_frame;

  for (genvar p = 0; p < 2; p++) begin : g_mac
    logic word_of_frame;

    assign word_of_frame = rx_valid[p] && (rx_start[p] || mac_in_frame[p]);

    always_ff @(posedge fc_clk) begin
      if (word_of_frame) begin
        mac_in_frame[p] <= !rx_end[p];
      end
    end

    always_comb begin
      assume (!(rx_valid[p] && rx_start[p] && mac_in_frame[p]));
      if (word_of_frame && !rx_end[p]) begin
        assume (rx_byte_en[p] == 8'hFF);
      end
      if (word_of_frame && rx_end[p]) begin
        assume (rx_byte_en[p][0] && ((rx_byte_en[p] & (rx_byte_en[p] + 8'd1)) == 8'd0));
      end
    end
  end

  // connect both ingress ports
  logic             fc2_up;
  logic [1:0]       lkp_valid;
  logic [1:0][8:0]  lkp_rx_id;
  logic [1:0][2:0]  lkp_port_slot;
  logic [1:0][3:0]  lkp_slot;
  logic [1:0][23:0] lkp_ro;

  for (genvar p = 0; p < 2; p++) begin : g_port
    fcx_rx_port u_rx_port (
      .clk             (fc_clk),
      .rst_q           (fc_rst_q),
      .scan_en         (1'b0),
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
      .slot_take       (),
      .credit_overrun  (),
      .hdr_valid       (),
      .hdr_slot        (),
      .hdr_rx_id       (),
      .hdr_seq_id      (),
      .hdr_lookup      (),
      .lkp_valid       (lkp_valid[p]),
      .lkp_rx_id       (lkp_rx_id[p]),
      .lkp_slot        (lkp_port_slot[p]),
      .lkp_ro          (lkp_ro[p]),
      .end_valid       (),
      .end_queue       (),
      .end_slot        (),
      .end_kind        (),
      .end_code        (),
      .end_len         (),
      .end_lines       (),
      .count_not_kept  (),
      .count_empty     (),
      .count_runt      (),
      .head_valid      (),
      .head_slot       (),
      .head_line       (),
      .head_data       (),
      .head_pop        (head_pop[p]),
      .next_head_valid (),
      .next_head_slot  (),
      .next_head_line  (),
      .tag_valid       (),
      .tag_slot        (),
      .tag_line        ()
    );

    assign lkp_slot[p] = {p[0], lkp_port_slot[p]};
  end

  // connect the context pipeline
  fcx_ctx_pipe u_ctx_pipe (
    .fc_clk         (fc_clk),
    .fc_rst_q       (fc_rst_q),
    .scan_en        (1'b0),
    .lkp_valid      (lkp_valid),
    .lkp_rx_id      (lkp_rx_id),
    .lkp_slot       (lkp_slot),
    .lkp_ro         (lkp_ro),
    .res_valid      (),
    .res_slot       (),
    .res_code       (),
    .res_host_addr  (),
    .res_room       (),
    .acct_space     (),
    .acct_reserve   (acct_reserve),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_rx_id       (op_rx_id),
    .op_port        (op_port),
    .op_len         (op_len),
    .op_code        (op_code),
    .op_seq_id      (op_seq_id),
    .op_slot        (op_slot),
    .err_done_valid (),
    .err_done_slot  (),
    .sweep_valid    (),
    .sweep_rx_id    (),
    .fc2_up         (fc2_up),
    .fc_clk2        (fc_clk2),
    .fc2_rst_q      (fc2_rst_q),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (),
    .cmd_op         (cmd_op),
    .cmd_rx_id      (cmd_rx_id),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (),
    .cmd_rdata      (),
    .evq_reserve    (),
    .evq_release    (),
    .evq_space      (evq_space),
    .evq_push       (),
    .evq_data       (),
    .sweeping       (),
    .account_drop   ()
  );

endmodule

bind fcx_ctx_pipe lookup_bound #(
  .BOUND0 (LOOKUP_DEPTH_PORT0),
  .BOUND1 (LOOKUP_DEPTH_PORT1)
) u_lookup_bound (
  .fc_clk       (fc_clk),
  .fc_clk2      (fc_clk2),
  .fc_rst_q     (fc_rst_q),
  .fc2_rst_q    (fc2_rst_q),
  .fc2_up       (fc2_up),
  .lkp_valid    (lkp_valid),
  .lookup_count (lookup_count)
);
