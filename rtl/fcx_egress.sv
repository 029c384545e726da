// Egress

module fcx_egress (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,
  input  logic         fc2_up,

  // frame ends from the ingress ports
  input  logic [1:0]         end_valid,
  input  logic [1:0][2:0]    end_slot,
  input  logic [1:0][2:0]    end_kind,
  input  logic [1:0][12:0]   end_len,
  input  logic [1:0][7:0]    end_lines,
  input  logic [1:0][15:0]   end_rx_id,
  input  logic [1:0][7:0]    end_seq_id,

  // lines still in the port write buffers
  input  logic [1:0][2:0]         tag_valid,
  input  logic [1:0][2:0][2:0]    tag_slot,
  input  logic [1:0][2:0][6:0]    tag_line,
  input  logic         grant_valid,
  input  logic [3:0]   grant_slot,
  input  logic [6:0]   grant_line,

  // bank reads
  output logic         read_req,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_addr,
  output logic         read_bypass,
  input  logic         bus_valid,
  input  logic [127:0] bus_data,

  // slot managers
  output logic [2:0]         look_slot,
  input  logic [1:0]         look_dead,
  input  logic [1:0]         look_res_done,
  input  logic [1:0][63:0]   look_host_addr,
  input  logic [1:0][23:0]   look_room,
  input  logic [1:0][3:0]    look_code,
  input  logic [1:0]         abort_member,
  output logic         start_valid,
  output logic [3:0]   start_slot,
  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic         drop_valid,
  output logic [3:0]   drop_slot,
  input  logic [1:0]         err_req,
  input  logic [1:0]         err_port_error,
  input  logic [1:0][3:0]    err_code,
  input  logic [1:0][15:0]   err_rx_id,
  input  logic [1:0][7:0]    err_seq_id,
  input  logic [1:0][2:0]    err_slot,
  output logic [1:0]         err_grant,

  // context pipeline
  input  logic         res_valid,
  input  logic [3:0]   res_slot,
  input  logic [3:0]   res_code,
  input  logic [63:0]  res_host_addr,
  input  logic [23:0]  res_room,
  input  logic         sweep_valid,
  input  logic [8:0]   sweep_rx_id,
  input  logic         acct_space,
  output logic         acct_reserve,
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [15:0]  op_rx_id,
  output logic         op_port,
  output logic [11:0]  op_len,
  output logic [3:0]   op_code,
  output logic [7:0]   op_seq_id,
  output logic [3:0]   op_slot,

  // write cache
  output logic         wc_valid,
  input  logic         wc_ready,
  output logic [63:0]  wc_addr,
  output logic [127:0] wc_data,
  output logic [15:0]  wc_byte_en
);

  localparam logic [2:0] END_QUEUE = 3'd0;

  localparam logic [1:0] OP_ACCOUNT    = 2'd0;
  localparam logic [1:0] OP_ERROR      = 2'd1;
  localparam logic [1:0] OP_PORT_ERROR = 2'd2;
  localparam logic [1:0] OP_ABORT_DONE = 2'd3;

  localparam logic [1:0] FMT_IDLE  = 2'd0;
  localparam logic [1:0] FMT_WAIT  = 2'd1;
  localparam logic [1:0] FMT_SEND  = 2'd2;
  localparam logic [1:0] FMT_DRAIN = 2'd3;

  // frame queue entry: slot, length, lines, RX_ID, SEQ_ID
  typedef struct packed {
    logic [3:0]  slot;
    logic [11:0] len;
    logic [7:0]  lines;
    logic [8:0]  rx_id;
    logic [7:0]  seq_id;
  } frame_t;

  frame_t       queue_q [16];
  logic [4:0]   queue_wr_q;
  logic [4:0]   queue_seq_q;
  logic [4:0]   queue_fmt_q;
  logic [1:0]   push;
  frame_t       push_frame [2];
  frame_t       arriving;
  logic         arriving_valid;

  logic         seq_active_q;
  logic [3:0]   seq_slot_q;
  logic [7:0]   seq_lines_q;
  logic [7:0]   seq_line_q [3];
  logic [1:0]   seq_ahead_q;
  logic [3:0]   seq_rob_q;
  logic         seq_load_stored;
  logic         seq_load_arriving;
  logic         seq_issue_ok;
  logic [3:0]   seq_slot;
  logic [7:0]   seq_lines;
  logic [7:0]   seq_line [3];
  logic [1:0]   seq_ahead;
  logic [2:0]   cand_ok;
  logic [2:0]   cand_bypass;
  logic [3:0]   rob_used;
  logic [1:0]   pick;
  logic         issue;
  logic [2:0]   issued_mask;
  logic [1:0]   step;
  logic [1:0]   ahead_next;
  logic [7:0]   line_next [3];

  logic [2:0]   tag_d_q [3];
  logic [2:0]   tag_valid_d_q;

  logic [7:0]   rob_valid_q;
  logic [127:0] rob_data [8];
  logic [3:0]   rob_cons_q;
  logic         rob_head_valid;
  logic [127:0] rob_head;
  logic         consume;

  logic [1:0]   fmt_state_q;
  frame_t       fmt_q;
  logic         fmt_load;
  frame_t       fmt_frame;
  logic         look_ok_q;
  logic         look_dead_q;
  logic         look_res_done_q;
  logic [63:0]  look_host_q;
  logic [23:0]  look_room_q;
  logic [3:0]   look_code_q;
  logic         doomed_q;
  logic         sweep_hit;
  logic         snoop;
  logic         prep_q;
  logic         ok_q;
  logic [3:0]   shift_q;
  logic [15:0]  first_mask_q;
  logic [15:0]  last_mask_q;
  logic [59:0]  beat_addr_q;
  logic [8:0]   beats_left_q;
  logic [7:0]   lines_left_q;
  logic         first_q;
  logic [63:0]  prep_host;
  logic [23:0]  prep_room;
  logic [3:0]   prep_code;
  logic [12:0]  prep_end;
  logic [8:0]   prep_beats;
  logic [127:0] prev_q;
  logic         prev_clk;

  logic         out_free;
  logic         beat;
  logic         beat_first;
  logic         beat_last;
  logic [255:0] beat_pair;
  logic [255:0] beat_shifted;
  logic [15:0]  beat_be;
  logic [127:0] beat_data;
  logic         out_clk;
  logic         wc_last_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic [59:0]  skid_addr_q;
  logic [127:0] skid_data_q;
  logic [15:0]  skid_be_q;
  logic         skid_clk;
  logic         beat_room;
  logic         fmt_pop;
  logic         drain_done;

  logic [3:0]   retire_slot_q;
  logic [11:0]  retire_len_q;
  logic [8:0]   retire_rx_id_q;
  logic [7:0]   retire_seq_id_q;

  logic         acct_req_q;
  logic [3:0]   acct_slot_q;
  logic [11:0]  acct_len_q;
  logic [8:0]   acct_rx_id_q;
  logic [7:0]   acct_seq_id_q;
  logic         abort_pend_q;
  logic [8:0]   abort_rx_id_q;
  logic         abort_ready;
  logic         grant_acct;
  logic         grant_abort;

  // frame queue
  // Frames enter in the order of their last words, port 0 first.
  assign push[0] = end_valid[0] & (end_kind[0] == END_QUEUE);
  assign push[1] = end_valid[1] & (end_kind[1] == END_QUEUE);

  for (genvar p = 0; p < 2; p++) begin : g_push
    assign push_frame[p].slot   = {p[0], end_slot[p]};
    assign push_frame[p].len    = end_len[p][11:0];
    assign push_frame[p].lines  = end_lines[p];
    assign push_frame[p].rx_id  = end_rx_id[p][8:0];
    assign push_frame[p].seq_id = end_seq_id[p];
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      queue_q[queue_wr_q[3:0]] <= push_frame[0];
    end
    if (push[1]) begin
      queue_q[4'(queue_wr_q[3:0] + {3'd0, push[0]})] <= push_frame[1];
    end
  end

  // A frame that arrives at an empty queue goes straight to the sequencer
  // and the formatter, which saves a cycle of latency.
  assign arriving       = push[0] ? push_frame[0] : push_frame[1];
  assign arriving_valid = |push;

  // read sequencer
  assign seq_load_arriving = ~seq_active_q & (queue_seq_q == queue_wr_q) & arriving_valid;
  assign seq_load_stored   = ~seq_active_q & (queue_seq_q != queue_wr_q);
  assign seq_issue_ok      = seq_active_q | seq_load_arriving;

  assign seq_slot     = seq_active_q ? seq_slot_q : arriving.slot;
  assign seq_lines    = seq_active_q ? seq_lines_q : arriving.lines;
  assign seq_line[0]  = seq_active_q ? seq_line_q[0] : 8'd0;
  assign seq_line[1]  = seq_active_q ? seq_line_q[1] : 8'd1;
  assign seq_line[2]  = seq_active_q ? seq_line_q[2] : 8'd2;
  assign seq_ahead    = seq_active_q ? seq_ahead_q : 2'b00;
  assign rob_used     = seq_rob_q - rob_cons_q;

  // A line is read only after it has left its port's write buffer. A line
  // leaving in this cycle is taken from the pair's write register, and no
  // other read goes to the bank that it is written to.
  for (genvar d = 0; d < 3; d++) begin : g_cand
    logic in_buffer;
    logic granted;
    logic bank_busy;

    always_comb begin
      in_buffer = 1'b0;
      for (int e = 0; e < 3; e++) begin
        if (tag_valid[seq_slot[3]][e] && tag_slot[seq_slot[3]][e] == seq_slot[2:0] && tag_line[seq_slot[3]][e] == seq_line[d][6:0]) begin
          in_buffer = 1'b1;
        end
      end
    end

    assign granted   = grant_valid & (grant_slot == seq_slot) & (grant_line == seq_line[d][6:0]);
    assign bank_busy = grant_valid & (grant_line[2:0] == seq_line[d][2:0]);

    assign cand_bypass[d] = granted;
    assign cand_ok[d]     = seq_issue_ok & (seq_line[d] < seq_lines) & (~in_buffer | granted) & (~bank_busy | granted) &
                            ({1'b0, rob_used} + 5'(d) < 5'd8);
  end

  always_comb begin
    issue = 1'b1;
    pick  = 2'd0;
    if (cand_ok[0]) begin
      pick = 2'd0;
    end else if (cand_ok[1] && !seq_ahead[0]) begin
      pick = 2'd1;
    end else if (cand_ok[2] && !seq_ahead[1] && !seq_load_arriving) begin
      pick = 2'd2;
    end else begin
      issue = 1'b0;
    end
  end

  assign read_req    = issue;
  assign read_bank   = seq_line[pick][2:0];
  assign read_addr   = {seq_slot, seq_line[pick][6:3]};
  assign read_bypass = cand_bypass[pick];

  // advance past every issued line
  assign issued_mask = {seq_ahead, 1'b0} | ({2'b00, issue} << pick);

  always_comb begin
    if (!issued_mask[0]) begin
      step       = 2'd0;
      ahead_next = issued_mask[2:1];
    end else if (!issued_mask[1]) begin
      step       = 2'd1;
      ahead_next = {1'b0, issued_mask[2]};
    end else if (!issued_mask[2]) begin
      step       = 2'd2;
      ahead_next = 2'b00;
    end else begin
      step       = 2'd3;
      ahead_next = 2'b00;
    end
  end

  for (genvar d = 0; d < 3; d++) begin : g_line_next
    assign line_next[d] = seq_line[d] + 8'(step);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      seq_active_q <= 1'b0;
      seq_rob_q    <= 4'd0;
    end else begin
      seq_rob_q <= seq_rob_q + 4'(step);
      if (seq_load_stored) begin
        seq_active_q <= 1'b1;
      end else if (seq_issue_ok) begin
        seq_active_q <= line_next[0] < seq_lines;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_load_stored) begin
      seq_slot_q    <= queue_q[queue_seq_q[3:0]].slot;
      seq_lines_q   <= queue_q[queue_seq_q[3:0]].lines;
      seq_line_q[0] <= 8'd0;
      seq_line_q[1] <= 8'd1;
      seq_line_q[2] <= 8'd2;
      seq_ahead_q   <= 2'b00;
    end else if (seq_issue_ok) begin
      seq_slot_q    <= seq_slot;
      seq_lines_q   <= seq_lines;
      seq_line_q[0] <= line_next[0];
      seq_line_q[1] <= line_next[1];
      seq_line_q[2] <= line_next[2];
      seq_ahead_q   <= ahead_next;
    end
  end

  // read tags, matched to the read bus four cycles later
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_valid_d_q <= 3'b000;
    end else begin
      tag_valid_d_q <= {tag_valid_d_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_d_q[0] <= 3'(seq_rob_q + 4'(pick));
    tag_d_q[1] <= tag_d_q[0];
    tag_d_q[2] <= tag_d_q[1];
  end

  // prefetch FIFO
  // Lines may arrive out of order and are taken out in line order.
  for (genvar i = 0; i < 8; i++) begin : g_rob
    logic         load;
    logic         entry_clk;
    logic [127:0] data_q;

    assign load = tag_valid_d_q[2] & bus_valid & (tag_d_q[2] == 3'(i));

    fcx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_q     (rst_q),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= bus_data;
    end

    assign rob_data[i] = data_q;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        rob_valid_q[i] <= 1'b0;
      end else if (load) begin
        rob_valid_q[i] <= 1'b1;
      end else if (consume && rob_cons_q[2:0] == 3'(i)) begin
        rob_valid_q[i] <= 1'b0;
      end
    end
  end

  assign rob_head_valid = rob_valid_q[rob_cons_q[2:0]];
  assign rob_head       = rob_data[rob_cons_q[2:0]];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rob_cons_q <= 4'd0;
    end else if (consume) begin
      rob_cons_q <= rob_cons_q + 4'd1;
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_wr_q  <= 5'd0;
      queue_seq_q <= 5'd0;
      queue_fmt_q <= 5'd0;
    end else begin
      queue_wr_q <= queue_wr_q + {4'd0, push[0]} + {4'd0, push[1]};
      if (seq_load_stored || seq_load_arriving) begin
        queue_seq_q <= queue_seq_q + 5'd1;
      end
      if (fmt_pop) begin
        queue_fmt_q <= queue_fmt_q + 5'd1;
      end
    end
  end

  // formatter frame
  assign fmt_load  = (fmt_state_q == FMT_IDLE) & ((queue_fmt_q != queue_wr_q) | arriving_valid);
  assign fmt_frame = (queue_fmt_q != queue_wr_q) ? queue_q[queue_fmt_q[3:0]] : arriving;

  assign look_slot = fmt_q.slot[2:0];

  always_ff @(posedge clk) begin
    if (fmt_load) begin
      fmt_q <= fmt_frame;
    end
  end

  // The slot managers sit at the west edge, so their view of the frame is
  // registered here and trusted one cycle after the slot changes.
  always_ff @(posedge clk) begin
    look_dead_q     <= look_dead[fmt_q.slot[3]];
    look_res_done_q <= look_res_done[fmt_q.slot[3]];
    look_host_q     <= look_host_addr[fmt_q.slot[3]];
    look_room_q     <= look_room[fmt_q.slot[3]];
    look_code_q     <= look_code[fmt_q.slot[3]];
  end

  always_ff @(posedge clk) begin
    if (rst_q || fmt_load) begin
      look_ok_q <= 1'b0;
    end else begin
      look_ok_q <= 1'b1;
    end
  end

  // LOOKUP result, from the pipeline as it arrives or from the slot manager
  assign snoop     = res_valid & fc2_up & (res_slot == fmt_q.slot);
  assign prep_host = snoop ? res_host_addr : look_host_q;
  assign prep_room = snoop ? res_room : look_room_q;
  assign prep_code = snoop ? res_code : look_code_q;
  assign prep_end  = {9'd0, prep_host[3:0]} + {1'b0, fmt_q.len};
  assign prep_beats = 9'((prep_end + 13'd15) >> 4);

  // An ABORT that catches this frame, or a reset of the fc_clk2 domain,
  // stops it from starting, and the slot manager then discards it. A frame
  // whose LOOKUP result is still to come is not caught.
  assign sweep_hit = sweep_valid & (sweep_rx_id == fmt_q.rx_id);

  always_ff @(posedge clk) begin
    if (rst_q || fmt_load) begin
      doomed_q <= 1'b0;
    end else if (sweep_hit && (prep_q || (look_ok_q && look_res_done_q))) begin
      doomed_q <= 1'b1;
    end
  end

  // beat
  assign out_free   = ~wc_valid | wc_ready;
  assign beat_room  = ~skid_valid_q;
  assign beat_first = (fmt_state_q == FMT_WAIT) & prep_q & ok_q & ~(look_ok_q & look_dead_q) & ~doomed_q & ~sweep_hit &
                      fc2_up & acct_space & beat_room & rob_head_valid;
  assign beat       = beat_first |
                      ((fmt_state_q == FMT_SEND) & beat_room & (rob_head_valid | (lines_left_q == 8'd0)));
  assign beat_last  = beat & (beats_left_q == 9'd1);
  assign drain_done = (fmt_state_q == FMT_DRAIN) & rob_head_valid & (lines_left_q == 8'd1);
  assign consume    = (beat & (lines_left_q != 8'd0)) | ((fmt_state_q == FMT_DRAIN) & rob_head_valid);
  assign fmt_pop    = beat_last | drain_done;

  assign acct_reserve = beat_first;

  // rotate to the host address
  assign beat_pair    = {rob_head, prev_q};
  assign beat_shifted = beat_pair << {shift_q, 3'b000};
  assign beat_be      = (first_q ? first_mask_q : 16'hFFFF) & (beats_left_q == 9'd1 ? last_mask_q : 16'hFFFF);

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      beat_data[8*l +: 8] = beat_be[l] ? beat_shifted[128 + 8*l +: 8] : 8'd0;
    end
  end

  // formatter state
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fmt_state_q <= FMT_IDLE;
      prep_q      <= 1'b0;
    end else begin
      case (fmt_state_q)
        FMT_IDLE: begin
          if (fmt_load) begin
            fmt_state_q <= FMT_WAIT;
            prep_q      <= 1'b0;
          end
        end
        FMT_WAIT: begin
          if (look_ok_q && look_dead_q) begin
            fmt_state_q <= FMT_DRAIN;
          end else if (beat_first) begin
            fmt_state_q <= beat_last ? FMT_IDLE : FMT_SEND;
          end else if (!prep_q && (snoop || (look_ok_q && look_res_done_q))) begin
            prep_q <= 1'b1;
          end
        end
        FMT_SEND: begin
          if (beat_last) begin
            fmt_state_q <= FMT_IDLE;
          end
        end
        default: begin
          if (drain_done) begin
            fmt_state_q <= FMT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fmt_state_q == FMT_WAIT && !prep_q) begin
      ok_q         <= (prep_code == 4'd0) & ({12'd0, fmt_q.len} <= prep_room);
      shift_q      <= prep_host[3:0];
      first_mask_q <= 16'hFFFF << prep_host[3:0];
      last_mask_q  <= (prep_end[3:0] == 4'd0) ? 16'hFFFF : ~(16'hFFFF << prep_end[3:0]);
      beat_addr_q  <= prep_host[63:4];
      beats_left_q <= prep_beats;
      lines_left_q <= fmt_q.lines;
      first_q      <= 1'b1;
    end else if (fmt_state_q == FMT_WAIT && look_ok_q && look_dead_q) begin
      lines_left_q <= fmt_q.lines;
    end else begin
      if (beat) begin
        beat_addr_q  <= beat_addr_q + 60'd1;
        beats_left_q <= beats_left_q - 9'd1;
        first_q      <= 1'b0;
      end
      if (consume) begin
        lines_left_q <= lines_left_q - 8'd1;
      end
    end
  end

  fcx_clock_gate u_prev_gate (
    .clk       (clk),
    .enable    (consume),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_q <= rob_head;
  end

  // output register and skid register
  // wc_ready only loads the output register. The formatter stops on the
  // registered skid state, so the late ready from the east edge drives no
  // other logic.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wc_valid     <= 1'b0;
      wc_last_q    <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
    end else if (out_free) begin
      wc_valid     <= skid_valid_q | beat;
      wc_last_q    <= skid_valid_q ? skid_last_q : beat_last;
      skid_valid_q <= 1'b0;
    end else if (beat) begin
      skid_valid_q <= 1'b1;
      skid_last_q  <= beat_last;
    end
  end

  fcx_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (beat & ~out_free),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr_q <= beat_addr_q;
    skid_data_q <= beat_data;
    skid_be_q   <= beat_be;
  end

  fcx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_free & (skid_valid_q | beat)),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst_q) begin
      wc_addr    <= 64'd0;
      wc_data    <= 128'd0;
      wc_byte_en <= 16'd0;
    end else if (skid_valid_q) begin
      wc_addr    <= {skid_addr_q, 4'd0};
      wc_data    <= skid_data_q;
      wc_byte_en <= skid_be_q;
    end else begin
      wc_addr    <= {beat_addr_q, 4'd0};
      wc_data    <= beat_data;
      wc_byte_en <= beat_be;
    end
  end

  // slot manager pulses
  always_ff @(posedge clk) begin
    if (rst_q) begin
      start_valid <= 1'b0;
      drop_valid  <= 1'b0;
      done_valid  <= 1'b0;
    end else begin
      start_valid <= beat_first;
      drop_valid  <= drain_done;
      done_valid  <= wc_valid & wc_ready & wc_last_q;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= fmt_q.slot;
    drop_slot  <= fmt_q.slot;
    done_slot  <= retire_slot_q;
    if (beat_last) begin
      retire_slot_q   <= fmt_q.slot;
      retire_len_q    <= fmt_q.len;
      retire_rx_id_q  <= fmt_q.rx_id;
      retire_seq_id_q <= fmt_q.seq_id;
    end
  end

  // ABORT_DONE waits until no slot holds a frame that the ABORT caught
  assign abort_ready = abort_pend_q & ~abort_member[0] & ~abort_member[1];

  always_ff @(posedge clk) begin
    if (rst_q || !fc2_up) begin
      abort_pend_q <= 1'b0;
    end else if (sweep_valid) begin
      abort_pend_q <= 1'b1;
    end else if (grant_abort) begin
      abort_pend_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      abort_rx_id_q <= sweep_rx_id;
    end
  end

  // ACCOUNT after the last beat is accepted
  always_ff @(posedge clk) begin
    if (rst_q || !fc2_up) begin
      acct_req_q <= 1'b0;
    end else if (wc_valid && wc_ready && wc_last_q) begin
      acct_req_q <= 1'b1;
    end else if (grant_acct) begin
      acct_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wc_valid && wc_ready && wc_last_q) begin
      acct_slot_q   <= retire_slot_q;
      acct_len_q    <= retire_len_q;
      acct_rx_id_q  <= retire_rx_id_q;
      acct_seq_id_q <= retire_seq_id_q;
    end
  end

  // operation arbiter
  // ACCOUNT goes first, so that it always precedes the ABORT_DONE of its
  // RX_ID. ABORT_DONE precedes the error requests.
  assign grant_acct   = acct_req_q;
  assign grant_abort  = ~acct_req_q & abort_ready;
  assign err_grant[0] = ~acct_req_q & ~abort_ready & err_req[0];
  assign err_grant[1] = ~acct_req_q & ~abort_ready & ~err_req[0] & err_req[1];

  always_ff @(posedge clk) begin
    if (rst_q || !fc2_up) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= grant_acct | grant_abort | (|err_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_acct) begin
      op_kind   <= OP_ACCOUNT;
      op_rx_id  <= {7'd0, acct_rx_id_q};
      op_port   <= acct_slot_q[3];
      op_len    <= acct_len_q;
      op_code   <= 4'd0;
      op_seq_id <= acct_seq_id_q;
      op_slot   <= acct_slot_q;
    end else if (grant_abort) begin
      op_kind   <= OP_ABORT_DONE;
      op_rx_id  <= {7'd0, abort_rx_id_q};
      op_port   <= 1'b0;
      op_len    <= 12'd0;
      op_code   <= 4'd0;
      op_seq_id <= 8'd0;
      op_slot   <= 4'd0;
    end else begin
      op_kind   <= err_grant[1] ? (err_port_error[1] ? OP_PORT_ERROR : OP_ERROR) : (err_port_error[0] ? OP_PORT_ERROR : OP_ERROR);
      op_rx_id  <= err_grant[1] ? err_rx_id[1] : err_rx_id[0];
      op_port   <= err_grant[1];
      op_len    <= 12'd0;
      op_code   <= err_grant[1] ? err_code[1] : err_code[0];
      op_seq_id <= err_grant[1] ? err_seq_id[1] : err_seq_id[0];
      op_slot   <= err_grant[1] ? {1'b1, err_slot[1]} : {1'b0, err_slot[0]};
    end
  end

endmodule
