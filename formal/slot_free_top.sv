// Free-slot rule of the slot managers

module slot_free_top
  import fcx_cfg_pkg::*;
(
  input logic             clk,
  input logic             rst_next,

  input logic [1:0]       rx_valid,
  input logic [1:0]       rx_start,
  input logic [1:0]       rx_end,
  input logic [1:0][63:0] rx_data,
  input logic [1:0][7:0]  rx_byte_en,
  input logic [1:0]       rx_error,
  input logic [1:0]       port_enable,
  input logic             fc2_up,
  input logic [1:0]       head_pop,

  input logic             res_valid,
  input logic [3:0]       res_slot,
  input logic [3:0]       res_code,
  input logic [63:0]      res_host_addr,
  input logic [23:0]      res_room,
  input logic             sweep_valid,
  input logic [8:0]       sweep_rx_id,
  input logic             err_done_valid,
  input logic [3:0]       err_done_slot,
  input logic [1:0]       err_credit,

  input logic             start_valid,
  input logic [3:0]       start_slot,
  input logic             done_valid,
  input logic [3:0]       done_slot,
  input logic             drop_valid,
  input logic [3:0]       drop_slot,
  input logic [2:0]       look_slot
);

  localparam logic [2:0] END_QUEUE = 3'd0;

  // run a free reset, asserted at the start
  logic rst_q = 1'b1;

  always_ff @(posedge clk) begin
    rst_q <= rst_next;
  end

  // connect each port to its slot manager
  logic [1:0]       slot_free;
  logic [1:0][2:0]  slot_next;
  logic [1:0]       slot_take;
  logic [1:0]       hdr_valid;
  logic [1:0][2:0]  hdr_slot;
  logic [1:0][15:0] hdr_rx_id;
  logic [1:0][7:0]  hdr_seq_id;
  logic [1:0]       hdr_lookup;
  logic [1:0]       end_valid;
  logic [1:0]       end_queue;
  logic [1:0][2:0]  end_slot;
  logic [1:0][2:0]  end_kind;
  logic [1:0][3:0]  end_code;
  logic [1:0][12:0] end_len;

  for (genvar p = 0; p < 2; p++) begin : g_port
    fcx_rx_port #(
      .LINE_BITS        (LINE_BITS),
      .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
      .WRITE_ENTRIES    (WRITE_ENTRIES)
    ) u_rx_port (
      .clk             (clk),
      .rst_q           (rst_q),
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
      .slot_take       (slot_take[p]),
      .credit_overrun  (),
      .hdr_valid       (hdr_valid[p]),
      .hdr_slot        (hdr_slot[p]),
      .hdr_rx_id       (hdr_rx_id[p]),
      .hdr_seq_id      (hdr_seq_id[p]),
      .hdr_lookup      (hdr_lookup[p]),
      .lkp_valid       (),
      .lkp_rx_id       (),
      .lkp_slot        (),
      .lkp_ro          (),
      .end_valid       (end_valid[p]),
      .end_queue       (end_queue[p]),
      .end_slot        (end_slot[p]),
      .end_kind        (end_kind[p]),
      .end_code        (end_code[p]),
      .end_len         (end_len[p]),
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

    fcx_slot_mgr #(
      .PORT (p[0])
    ) u_slot_mgr (
      .clk            (clk),
      .rst_q          (rst_q),
      .scan_en        (1'b0),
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
      .err_push       (),
      .err_port_error (),
      .err_code       (),
      .err_rx_id      (),
      .err_seq_id     (),
      .err_slot       (),
      .err_credit     (err_credit[p]),
      .start_valid    (start_valid),
      .start_slot     (start_slot),
      .done_valid     (done_valid),
      .done_slot      (done_slot),
      .drop_valid     (drop_valid),
      .drop_slot      (drop_slot),
      .look_slot      (look_slot),
      .look_dead      (),
      .look_res_done  (),
      .look_host_addr (),
      .look_room      (),
      .look_code      (),
      .abort_member   (),
      .rrdy_req       (),
      .count_frames   (),
      .count_discards (),
      .slots_free     ()
    );
  end

  // hold a slot until its frame has left the egress
  // This is the rule that both frame buffer harnesses assume, kept here in
  // the same form, with the egress's done and drop left free.
  logic [15:0] held_q;

  always_ff @(posedge clk) begin
    logic [15:0] held;

    held = held_q;
    for (int p = 0; p < 2; p++) begin
      if (end_valid[p] && !end_queue[p]) begin
        held[{p[0], end_slot[p]}] = 1'b0;
      end
    end
    if (done_valid) begin
      held[done_slot] = 1'b0;
    end
    if (drop_valid) begin
      held[drop_slot] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      if (slot_take[p]) begin
        held[{p[0], slot_next[p]}] = 1'b1;
      end
    end
    if (rst_q) begin
      held = '0;
    end
    held_q <= held;
  end

  // check the offered slot and the rules that carry it
  for (genvar p = 0; p < 2; p++) begin : g_rules
    always_comb begin
      if (!rst_q) begin
        offer_not_held: assert (!slot_free[p] || !held_q[{p[0], slot_next[p]}]);
        end_kind_queue: assert (!end_valid[p] || end_queue[p] == (end_kind[p] == END_QUEUE));
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_slot
      always_comb begin
        if (!rst_q) begin
          held_busy: assert (!held_q[{p[0], 3'(e)}] || g_port[p].u_slot_mgr.busy_q[e]);
          held_ended_queued: assert (!held_q[{p[0], 3'(e)}] || !g_port[p].u_slot_mgr.ended_q[e] ||
                                     g_port[p].u_slot_mgr.queued_q[e]);
        end
      end
    end
  end

endmodule
