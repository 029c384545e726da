// Slot manager

module fcx_slot_mgr #(
  parameter bit PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,
  input  logic         fc2_up,

  // ingress port
  output logic         slot_free,
  output logic [2:0]   slot_next,
  input  logic         slot_take,
  input  logic         hdr_valid,
  input  logic [2:0]   hdr_slot,
  input  logic [15:0]  hdr_rx_id,
  input  logic [7:0]   hdr_seq_id,
  input  logic         hdr_lookup,
  input  logic         end_valid,
  input  logic [2:0]   end_slot,
  input  logic [2:0]   end_kind,
  input  logic [3:0]   end_code,
  input  logic [12:0]  end_len,

  // context pipeline
  input  logic         res_valid,
  input  logic [3:0]   res_slot,
  input  logic [3:0]   res_code,
  input  logic [63:0]  res_host_addr,
  input  logic [23:0]  res_room,
  input  logic         sweep_valid,
  input  logic [8:0]   sweep_rx_id,
  input  logic         err_done_valid,
  input  logic [3:0]   err_done_slot,

  // ERROR and PORT_ERROR operations
  output logic         err_push,
  output logic         err_port_error,
  output logic [3:0]   err_code,
  output logic [15:0]  err_rx_id,
  output logic [7:0]   err_seq_id,
  output logic [2:0]   err_slot,
  input  logic         err_credit,

  // egress
  input  logic         start_valid,
  input  logic [3:0]   start_slot,
  input  logic         done_valid,
  input  logic [3:0]   done_slot,
  input  logic         drop_valid,
  input  logic [3:0]   drop_slot,
  input  logic [2:0]   look_slot,
  output logic         look_dead,
  output logic         look_res_done,
  output logic [63:0]  look_host_addr,
  output logic [23:0]  look_room,
  output logic [3:0]   look_code,
  output logic         abort_member,

  // credits and counters
  output logic         rrdy_req,
  output logic         count_frames,
  output logic         count_discards,
  output logic [3:0]   slots_free
);

  localparam logic [2:0] END_QUEUE   = 3'd0;
  localparam logic [2:0] END_PORTERR = 3'd1;
  localparam logic [2:0] END_ERROR   = 3'd2;
  localparam logic [2:0] END_DISCARD = 3'd3;
  localparam logic [2:0] END_DROP    = 3'd4;

  logic [7:0]   busy_q;
  logic [7:0]   ended_q;
  logic [7:0]   queued_q;
  logic [7:0]   lookup_sent_q;
  logic [7:0]   lookup_wait_q;
  logic [7:0]   res_done_q;
  logic [7:0]   started_q;
  logic [7:0]   discard_q;
  logic [7:0]   silent_q;
  logic [7:0]   held_q;
  logic [7:0]   err_need_q;
  logic [7:0]   err_wait_q;
  logic [7:0]   member_q;
  logic [7:0]   header_q;
  logic [7:0]   sweep_wait_q;
  logic [7:0]   checked_q;
  logic [7:0]   checked2_q;
  logic [3:0]   code_low_q  [8];
  logic [7:0]   room_ok_q;
  logic [7:0]   verdict_wait_q;
  logic [7:0]   port_error_q;
  logic [3:0]   end_code_q  [8];
  logic [3:0]   res_code_q  [8];
  logic [3:0]   err_code_q  [8];
  logic [15:0]  rx_id_q     [8];
  logic [7:0]   seq_id_q    [8];
  logic [12:0]  len_q       [8];
  logic [63:0]  host_addr_q [8];
  logic [23:0]  room_q      [8];

  logic         fc2_up_q;
  logic [8:0]   sweep_rx_id_q;
  logic         fc2_fall;
  logic [7:0]   free_now;
  logic [7:0]   discard_new;
  logic [7:0]   discard_new_q;
  logic         credit_q;
  logic         err_take;
  logic [3:0]   verdict_code [8];
  logic [7:0]   verdict_bad;
  logic [2:0]   err_pick;

  logic [3:0]   rrdy_count_q;
  logic [3:0]   freed_count;
  logic [3:0]   discarded_count;
  logic [3:0]   idle_count;
  logic [4:0]   rrdy_pending;
  logic [3:0]   discard_count_q;
  logic [4:0]   discard_pending;

  // watch for a new epoch
  // A fall of fc2_up starts a new epoch. Frames whose LOOKUP was issued in
  // the old one and that have not started egress are discarded.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fc2_up_q <= 1'b0;
    end else begin
      fc2_up_q <= fc2_up;
    end
  end

  assign fc2_fall = fc2_up_q & ~fc2_up;

  // keep the RX_ID of the last sweep
  // A frame that held its slot before the sweep but had no header yet is
  // judged against it when the header arrives.
  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      sweep_rx_id_q <= sweep_rx_id;
    end
  end

  // offer the lowest free slot
  always_comb begin
    slot_free = 1'b0;
    slot_next = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (!busy_q[e]) begin
        slot_free = 1'b1;
        slot_next = 3'(e);
      end
    end
  end

  // keep the frame table
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic take;
    logic hdr;
    logic fin;
    logic res;
    logic start;
    logic done;
    logic drop;
    logic grant;
    logic err_done;
    logic kept_end;
    logic unkept;
    logic sweep;
    logic sweep_early;
    logic catch;
    logic stale;
    logic swept;
    logic settled;
    logic act;
    logic [3:0] code_res;
    logic [3:0] code_room;
    logic [3:0] code_end;
    logic [3:0] code_low;

    assign take     = slot_take & (slot_next == 3'(e));
    assign hdr      = hdr_valid & (hdr_slot == 3'(e));
    assign fin      = end_valid & (end_slot == 3'(e));
    assign res      = res_valid & (res_slot == {PORT, 3'(e)}) & fc2_up & lookup_wait_q[e];
    assign start    = start_valid & (start_slot == {PORT, 3'(e)});
    assign done     = done_valid & (done_slot == {PORT, 3'(e)});
    assign drop     = drop_valid & (drop_slot == {PORT, 3'(e)});
    assign grant    = err_take & (err_pick == 3'(e));
    assign err_done = err_done_valid & (err_done_slot == {PORT, 3'(e)}) & err_wait_q[e] & fc2_up;
    assign kept_end = fin & ((end_kind == END_QUEUE) | (end_kind == END_ERROR));
    assign unkept   = (ended_q[e] & ~verdict_wait_q[e] & ~started_q[e]) | (fin & ~kept_end);
    assign stale    = fc2_fall & busy_q[e] & ~free_now[e] & ~unkept & (lookup_sent_q[e] | (hdr & hdr_lookup)) &
                      ~started_q[e] & ~start;

    // match an abort
    // A sweep catches every kept frame of its RX_ID that holds a slot, with
    // or without its LOOKUP result. A frame whose header is still to come is
    // held as a member until the header shows whether it is one.
    assign sweep       = sweep_valid & busy_q[e] & ~free_now[e] & ~unkept &
                         (lookup_sent_q[e] ? (rx_id_q[e][8:0] == sweep_rx_id) :
                                             (hdr & hdr_lookup & (hdr_rx_id[8:0] == sweep_rx_id)));
    assign sweep_early = sweep_valid & busy_q[e] & ~free_now[e] & ~header_q[e] & ~hdr;
    assign catch       = hdr & sweep_wait_q[e] & hdr_lookup & ~unkept & (hdr_rx_id[8:0] == sweep_rx_id_q);

    // hold a silent discard until the frame ends
    // A frame that ends with an empty payload or rxN_error is classified by
    // its end, so a sweep or an epoch change before then only takes effect
    // once the end shows the frame kept.
    assign swept   = stale | (sweep & ~started_q[e] & ~start) | catch;
    assign settled = ended_q[e] | fin;
    assign act     = (swept & settled) | (held_q[e] & kept_end);

    // take the lowest code
    assign code_res  = (res_code_q[e] != 4'd0) ? res_code_q[e] : 4'd15;
    assign code_room = room_ok_q[e] ? 4'd15 : 4'd5;
    assign code_end  = (end_code_q[e] != 4'd0) ? end_code_q[e] : 4'd15;

    always_comb begin
      code_low = code_res;
      if (code_room < code_low) begin
        code_low = code_room;
      end
      if (code_end < code_low) begin
        code_low = code_end;
      end
    end

    // The check runs two cycles after the frame's end and its LOOKUP result
    // are both in, with the room comparison and the lowest code registered.
    assign verdict_code[e] = code_low_q[e];
    assign verdict_bad[e]  = busy_q[e] & checked2_q[e] & verdict_wait_q[e] & ~discard_q[e] & ~started_q[e] & ~start &
                             (code_low_q[e] != 4'd15);

    // A slot is held until its frame has ended, left the egress, had its
    // LOOKUP answered and its error operation taken.
    assign free_now[e] = busy_q[e] & ended_q[e] & (~queued_q[e] | done | drop) & ~lookup_wait_q[e] &
                         ~err_need_q[e] & ~err_wait_q[e] & ~(verdict_wait_q[e] & ~discard_q[e]);

    assign discard_new[e] = ~discard_q[e] & busy_q[e] &
                            (verdict_bad[e] | act |
                             (fin & ((end_kind == END_PORTERR) | (end_kind == END_DISCARD))));

    // update the state flags
    always_ff @(posedge clk) begin
      if (rst_q) begin
        busy_q[e]         <= 1'b0;
        ended_q[e]        <= 1'b0;
        queued_q[e]       <= 1'b0;
        lookup_sent_q[e]  <= 1'b0;
        lookup_wait_q[e]  <= 1'b0;
        res_done_q[e]     <= 1'b0;
        started_q[e]      <= 1'b0;
        discard_q[e]      <= 1'b0;
        silent_q[e]       <= 1'b0;
        held_q[e]         <= 1'b0;
        err_need_q[e]     <= 1'b0;
        err_wait_q[e]     <= 1'b0;
        member_q[e]       <= 1'b0;
        header_q[e]       <= 1'b0;
        sweep_wait_q[e]   <= 1'b0;
        checked_q[e]      <= 1'b0;
        checked2_q[e]     <= 1'b0;
        verdict_wait_q[e] <= 1'b0;
        port_error_q[e]   <= 1'b0;
      end else if (take) begin
        busy_q[e]         <= 1'b1;
        ended_q[e]        <= 1'b0;
        queued_q[e]       <= 1'b0;
        lookup_sent_q[e]  <= 1'b0;
        lookup_wait_q[e]  <= 1'b0;
        res_done_q[e]     <= 1'b0;
        started_q[e]      <= 1'b0;
        discard_q[e]      <= 1'b0;
        silent_q[e]       <= 1'b0;
        held_q[e]         <= 1'b0;
        err_need_q[e]     <= 1'b0;
        err_wait_q[e]     <= 1'b0;
        member_q[e]       <= 1'b0;
        header_q[e]       <= 1'b0;
        sweep_wait_q[e]   <= 1'b0;
        checked_q[e]      <= 1'b0;
        checked2_q[e]     <= 1'b0;
        verdict_wait_q[e] <= 1'b0;
        port_error_q[e]   <= 1'b0;
      end else begin
        checked_q[e]  <= busy_q[e] & ended_q[e] & res_done_q[e];
        checked2_q[e] <= checked_q[e];

        if (hdr) begin
          header_q[e] <= 1'b1;
        end

        if (hdr && hdr_lookup) begin
          lookup_sent_q[e] <= 1'b1;
          lookup_wait_q[e] <= ~fc2_fall;
        end

        if (res) begin
          lookup_wait_q[e] <= 1'b0;
          res_done_q[e]    <= 1'b1;
        end

        if (start) begin
          started_q[e]      <= 1'b1;
          verdict_wait_q[e] <= 1'b0;
        end

        if (done || drop) begin
          queued_q[e] <= 1'b0;
        end

        // note the frame end
        if (fin) begin
          ended_q[e] <= 1'b1;
          case (end_kind)
            END_QUEUE: begin
              queued_q[e]       <= 1'b1;
              verdict_wait_q[e] <= 1'b1;
            end
            END_PORTERR: begin
              port_error_q[e] <= 1'b1;
              discard_q[e]    <= 1'b1;
              err_need_q[e]   <= ~discard_q[e] & fc2_up;
            end
            END_ERROR: begin
              verdict_wait_q[e] <= 1'b1;
            end
            END_DISCARD: begin
              discard_q[e] <= 1'b1;
              silent_q[e]  <= 1'b1;
            end
            default: begin
            end
          endcase
        end

        // discard on a failed check
        if (verdict_bad[e]) begin
          discard_q[e]  <= 1'b1;
          err_need_q[e] <= ~silent_q[e] & fc2_up;
        end

        // join an abort
        if (sweep) begin
          member_q[e] <= 1'b1;
        end

        if (sweep_early) begin
          member_q[e]     <= 1'b1;
          sweep_wait_q[e] <= 1'b1;
        end

        // judge a frame swept before its header
        if (hdr && sweep_wait_q[e]) begin
          sweep_wait_q[e] <= 1'b0;
          if (!catch) begin
            member_q[e] <= 1'b0;
          end
        end

        if (grant) begin
          err_need_q[e] <= 1'b0;
          err_wait_q[e] <= 1'b1;
        end

        if (err_done) begin
          err_wait_q[e] <= 1'b0;
        end

        // The context pipeline drops every queued request when its domain
        // resets, so nothing is waited for after a fall of fc2_up. A running
        // ABORT is abandoned with it.
        if (fc2_fall) begin
          lookup_wait_q[e] <= 1'b0;
          err_need_q[e]    <= 1'b0;
          err_wait_q[e]    <= 1'b0;
          member_q[e]      <= 1'b0;
          sweep_wait_q[e]  <= 1'b0;
        end

        // discard on an abort or a new epoch
        if (swept && !settled) begin
          held_q[e] <= 1'b1;
        end

        if (act) begin
          discard_q[e]  <= 1'b1;
          silent_q[e]   <= 1'b1;
          err_need_q[e] <= 1'b0;
        end

        // free the slot
        // This comes last, so that no sweep, epoch change or error of the
        // same cycle leaves state on a free slot.
        if (free_now[e]) begin
          busy_q[e]       <= 1'b0;
          member_q[e]     <= 1'b0;
          sweep_wait_q[e] <= 1'b0;
        end
      end
    end

    // store the frame fields
    // The header fields and the end fields have separate clock gates,
    // because they are written in different cycles of a frame.
    logic        hdr_clk;
    logic        fin_clk;
    logic [15:0] hdr_rx_id_q;
    logic [7:0]  hdr_seq_id_q;
    logic [3:0]  fin_code_q;
    logic [12:0] fin_len_q;

    fcx_clock_gate u_hdr_gate (
      .clk       (clk),
      .enable    (hdr),
      .rst_q     (rst_q),
      .test_en   (scan_en),
      .gated_clk (hdr_clk)
    );

    always_ff @(posedge hdr_clk) begin
      hdr_rx_id_q  <= hdr_rx_id;
      hdr_seq_id_q <= hdr_seq_id;
    end

    fcx_clock_gate u_fin_gate (
      .clk       (clk),
      .enable    (fin),
      .rst_q     (rst_q),
      .test_en   (scan_en),
      .gated_clk (fin_clk)
    );

    always_ff @(posedge fin_clk) begin
      fin_code_q <= end_code;
      fin_len_q  <= end_len;
    end

    assign rx_id_q[e]    = hdr_rx_id_q;
    assign seq_id_q[e]   = hdr_seq_id_q;
    assign end_code_q[e] = fin_code_q;
    assign len_q[e]      = fin_len_q;

    // store the LOOKUP result
    logic        result_clk;
    logic [3:0]  result_code_q;
    logic [63:0] result_host_q;
    logic [23:0] result_room_q;

    fcx_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (res),
      .rst_q     (rst_q),
      .test_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_code_q <= res_code;
      result_host_q <= res_host_addr;
      result_room_q <= res_room;
    end

    assign res_code_q[e]  = result_code_q;
    assign host_addr_q[e] = result_host_q;
    assign room_q[e]      = result_room_q;

    always_ff @(posedge clk) begin
      room_ok_q[e]  <= {11'd0, len_q[e]} <= room_q[e];
      code_low_q[e] <= code_low;
      if (verdict_bad[e] || (fin && end_kind == END_PORTERR)) begin
        err_code_q[e] <= fin ? end_code : verdict_code[e];
      end
    end
  end

  // hand over the error operations
  // One operation at a time is handed to the egress, which returns the
  // credit once the operation has left for the context pipeline.
  always_comb begin
    err_pick = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (err_need_q[e]) begin
        err_pick = 3'(e);
      end
    end
  end

  assign err_take = credit_q & (|err_need_q) & fc2_up;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credit_q <= 1'b1;
      err_push <= 1'b0;
    end else begin
      err_push <= err_take;
      if (err_take) begin
        credit_q <= 1'b0;
      end else if (err_credit) begin
        credit_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (err_take) begin
      err_port_error <= port_error_q[err_pick];
      err_code       <= err_code_q[err_pick];
      err_rx_id      <= rx_id_q[err_pick];
      err_seq_id     <= seq_id_q[err_pick];
      err_slot       <= err_pick;
    end
  end

  // show one slot to the egress
  assign look_dead      = discard_q[look_slot];
  assign look_res_done  = res_done_q[look_slot];
  assign look_host_addr = host_addr_q[look_slot];
  assign look_room      = room_q[look_slot];
  assign look_code      = res_code_q[look_slot];

  // count the freed, discarded and idle slots
  always_comb begin
    freed_count     = 4'd0;
    discarded_count = 4'd0;
    idle_count      = 4'd0;
    for (int e = 0; e < 8; e++) begin
      freed_count     = freed_count + {3'd0, free_now[e]};
      discarded_count = discarded_count + {3'd0, discard_new_q[e]};
      idle_count      = idle_count + {3'd0, ~busy_q[e]};
    end
  end

  // return one credit a cycle
  assign rrdy_pending = {1'b0, rrdy_count_q} + {1'b0, freed_count};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rrdy_count_q <= 4'd0;
      rrdy_req     <= 1'b0;
    end else begin
      rrdy_req     <= rrdy_pending != 5'd0;
      rrdy_count_q <= (rrdy_pending != 5'd0) ? 4'(rrdy_pending - 5'd1) : 4'd0;
    end
  end

  // pulse the counters
  assign discard_pending = {1'b0, discard_count_q} + {1'b0, discarded_count};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      discard_new_q   <= 8'd0;
      discard_count_q <= 4'd0;
      count_discards  <= 1'b0;
      count_frames    <= 1'b0;
      slots_free      <= 4'd8;
      abort_member    <= 1'b0;
    end else begin
      discard_new_q   <= discard_new;
      abort_member    <= |member_q;
      count_discards  <= discard_pending != 5'd0;
      discard_count_q <= (discard_pending != 5'd0) ? 4'(discard_pending - 5'd1) : 4'd0;
      count_frames    <= done_valid & (done_slot[3] == PORT);
      slots_free      <= idle_count;
    end
  end

endmodule
