// Ingress port

module fcx_rx_port #(
  parameter int LINE_BITS        = 128,
  parameter int LINE_NUMBER_BITS = 7,
  parameter int WRITE_ENTRIES    = 3
) (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,

  // MAC
  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic         rx_end,
  input  logic [63:0]  rx_data,
  input  logic [7:0]   rx_byte_en,
  input  logic         rx_error,

  input  logic         port_enable,
  input  logic         fc2_up,

  // slot allocation
  input  logic         slot_free,
  input  logic [2:0]   slot_next,
  output logic         slot_take,
  output logic         credit_overrun,

  // header seen, and LOOKUP request
  output logic         hdr_valid,
  output logic [2:0]   hdr_slot,
  output logic [15:0]  hdr_rx_id,
  output logic [7:0]   hdr_seq_id,
  output logic         hdr_lookup,
  output logic         lkp_valid,
  output logic [8:0]   lkp_rx_id,
  output logic [2:0]   lkp_slot,
  output logic [23:0]  lkp_ro,

  // frame end
  output logic         end_valid,
  output logic         end_queue,
  output logic [2:0]   end_slot,
  output logic [2:0]   end_kind,
  output logic [3:0]   end_code,
  output logic [12:0]  end_len,
  output logic [7:0]   end_lines,

  // counters
  output logic         count_not_kept,
  output logic         count_empty,
  output logic         count_runt,

  // write buffer
  output logic                                           head_valid,
  output logic [2:0]                                     head_slot,
  output logic [LINE_NUMBER_BITS-1:0]                    head_line,
  output logic [LINE_BITS-1:0]                           head_data,
  input  logic                                           head_pop,
  output logic                                           next_head_valid,
  output logic [2:0]                                     next_head_slot,
  output logic [LINE_NUMBER_BITS-1:0]                    next_head_line,
  output logic [WRITE_ENTRIES-1:0]                       tag_valid,
  output logic [WRITE_ENTRIES-1:0][2:0]                  tag_slot,
  output logic [WRITE_ENTRIES-1:0][LINE_NUMBER_BITS-1:0] tag_line
);

  // A line holds two payload words in fcx and four in fcxw. Two-word lines
  // are pushed whole, and longer ones are assembled in place, a lane a word.
  localparam int LANES       = LINE_BITS / 64;
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int ENTRY_BITS  = $clog2(WRITE_ENTRIES);
  localparam int WHOLE_LINES = (LANES == 2) ? WRITE_ENTRIES : 0;
  localparam int LANE_LINES  = (LANES == 2) ? 0 : WRITE_ENTRIES;

  localparam logic [2:0] END_QUEUE   = 3'd0;
  localparam logic [2:0] END_PORTERR = 3'd1;
  localparam logic [2:0] END_ERROR   = 3'd2;
  localparam logic [2:0] END_DISCARD = 3'd3;
  localparam logic [2:0] END_DROP    = 3'd4;

  logic         in_valid_q;
  logic         in_start_q;
  logic         in_end_q;
  logic         in_error_q;
  logic [63:0]  in_data_q;
  logic [7:0]   in_be_q;

  logic         in_frame_q;
  logic [1:0]   word_q;
  logic [1:0]   word;
  logic         word_take;

  logic         own_q;
  logic [2:0]   slot_q;
  logic         enable_q;
  logic         rctl_ok_q;
  logic         kept_q;
  logic [1:0]   fill_q;
  logic [7:0]   seq_id_q;
  logic         id_big_q;
  logic         ro_big_q;
  logic         lookup_q;

  logic         own;
  logic [2:0]   slot;
  logic         enable_now;

  logic [15:0]  rx_id;
  logic [31:0]  ro;
  logic         lookup_go;

  logic signed [13:0] len_acc_q;
  logic signed [13:0] lines_acc_q;
  logic [12:0]  data_acc_q;
  logic [3:0]   lanes;
  logic signed [13:0] len_end;
  // The low four bits are the bytes of the last line, and bits 13:12 are
  // never set for a frame short enough to be queued.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] lines_end;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         half_q;
  logic [LANE_BITS-1:0] lane_q;
  logic         line_full;
  logic [63:0]  low_q;
  logic         low_clk;
  logic [LINE_NUMBER_BITS:0] line_q;
  logic         writing;
  logic         lane_write;
  logic         push;
  // Lines assembled in place take no whole-line data.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] push_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [WRITE_ENTRIES-1:0]    buf_valid_q;
  logic [2:0]                  buf_slot_q [WRITE_ENTRIES];
  logic [LINE_NUMBER_BITS-1:0] buf_line_q [WRITE_ENTRIES];
  logic [LINE_BITS-1:0]        buf_data [WRITE_ENTRIES];
  logic [ENTRY_BITS-1:0]       wr_ptr_q;
  logic [ENTRY_BITS-1:0]       rd_ptr_q;

  logic         frame_end;
  logic         runt;
  logic         empty;
  logic         too_long;

  // register the inputs
  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_start_q <= rx_start;
    in_end_q   <= rx_end;
    in_error_q <= rx_error;
    in_data_q  <= rx_data;
    in_be_q    <= rx_byte_en;
  end

  // count the words
  // Words 0 to 2 are the header and word 3 stands for every payload word.
  assign word_take = in_valid_q & (in_start_q | in_frame_q);
  assign word      = in_start_q ? 2'd0 : word_q;
  assign frame_end = word_take & in_end_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_frame_q <= 1'b0;
      word_q     <= 2'd0;
    end else if (word_take) begin
      in_frame_q <= ~in_end_q;
      word_q     <= (word == 2'd3) ? 2'd3 : word + 2'd1;
    end
  end

  // take a slot
  assign slot_take      = in_valid_q & in_start_q & slot_free;
  assign credit_overrun = in_valid_q & in_start_q & ~slot_free;
  assign own        = (word == 2'd0) ? slot_free : own_q;
  assign slot       = (word == 2'd0) ? slot_next : slot_q;
  assign enable_now = (word == 2'd0) ? port_enable : enable_q;

  // parse the header
  assign rx_id = {in_data_q[23:16], in_data_q[31:24]};
  assign ro    = {in_data_q[39:32], in_data_q[47:40], in_data_q[55:48], in_data_q[63:56]};

  always_ff @(posedge clk) begin
    if (word_take && word == 2'd0) begin
      own_q     <= slot_free;
      slot_q    <= slot_next;
      enable_q  <= port_enable;
      rctl_ok_q <= in_data_q[7:0] == 8'h01;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take && word == 2'd1) begin
      kept_q   <= rctl_ok_q & (in_data_q[7:0] == 8'h08) & ~in_data_q[15] & in_data_q[27] & (in_data_q[47:40] == 8'h00);
      fill_q   <= in_data_q[25:24];
      seq_id_q <= in_data_q[39:32];
    end
  end

  // request the LOOKUP
  // The request goes out from the input register itself, because the
  // shortest frames need its result a cycle sooner than a further register
  // would allow. A header that ends the frame has no payload, so it issues
  // none.
  assign lookup_go = word_take & (word == 2'd2) & ~in_end_q & own_q & enable_q & kept_q & (rx_id[15:9] == 7'd0) & fc2_up;
  assign lkp_valid = lookup_go;
  assign lkp_rx_id = rx_id[8:0];
  assign lkp_slot  = slot_q;
  assign lkp_ro    = ro[23:0];

  // note the header
  always_ff @(posedge clk) begin
    if (rst_q) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= word_take & (word == 2'd2) & own_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take && word == 2'd2) begin
      hdr_slot   <= slot_q;
      hdr_rx_id  <= rx_id;
      hdr_seq_id <= seq_id_q;
      hdr_lookup <= lookup_go;
      id_big_q   <= rx_id[15:9] != 7'd0;
      ro_big_q   <= ro[31:24] != 8'd0;
      lookup_q   <= lookup_go;
    end
  end

  // count the payload
  // The payload and line counts carry the fill bytes from word 2 on, so the
  // last word only adds its own lanes.
  always_comb begin
    lanes = 4'd8;
    for (int l = 7; l >= 0; l--) begin
      if (!in_be_q[l]) begin
        lanes = 4'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      if (word == 2'd2) begin
        len_acc_q   <= -14'(fill_q);
        lines_acc_q <= 14'sd15 - 14'(fill_q);
        data_acc_q  <= 13'd0;
      end else if (word == 2'd3 && !data_acc_q[12]) begin
        len_acc_q   <= len_acc_q + 14'sd8;
        lines_acc_q <= lines_acc_q + 14'sd8;
        data_acc_q  <= data_acc_q + 13'd8;
      end
    end
  end

  assign len_end   = len_acc_q + 14'(lanes);
  assign lines_end = lines_acc_q + 14'(lanes);

  // assemble the lines
  assign writing    = own_q & enable_q & kept_q & ~line_q[LINE_NUMBER_BITS];
  assign line_full  = (LANES == 2) ? half_q : (lane_q == LANE_BITS'(LANES - 1));
  assign lane_write = word_take & (word == 2'd3) & writing;
  assign push       = lane_write & (line_full | in_end_q);

  always_ff @(posedge clk) begin
    if (word_take && word == 2'd2) begin
      half_q <= 1'b0;
      line_q <= '0;
    end else if (word_take && word == 2'd3) begin
      half_q <= ~half_q;
      if (line_full || in_end_q) begin
        line_q <= line_q[LINE_NUMBER_BITS] ? line_q : line_q + 1'b1;
      end
    end
  end

  // count the lanes of a long line
  always_ff @(posedge clk) begin
    if (word_take && word == 2'd2) begin
      lane_q <= '0;
    end else if (word_take && word == 2'd3) begin
      lane_q <= lane_q + 1'b1;
    end
  end

  fcx_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (word_take & (word == 2'd3) & ~half_q),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= in_data_q;
  end

  assign push_data = half_q ? {in_data_q, low_q} : {64'd0, in_data_q};

  // buffer the lines
  // Three whole lines cover the wait for the port's write phase, because a
  // frame's last half line can follow a full line at once. A line that is
  // assembled in place takes four cycles, so two entries are enough.
  for (genvar e = 0; e < WHOLE_LINES; e++) begin : g_buf
    logic entry_clk;

    fcx_clock_gate u_buf_gate (
      .clk       (clk),
      .enable    (push & (wr_ptr_q == ENTRY_BITS'(e))),
      .rst_q     (rst_q),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [LINE_BITS-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign buf_data[e] = data_q;
  end

  // write each payload word straight into its lane
  for (genvar e = 0; e < LANE_LINES; e++) begin : g_line
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic        lane_clk;
      logic [63:0] data_q;

      fcx_clock_gate u_gate (
        .clk       (clk),
        .enable    (lane_write & (wr_ptr_q == ENTRY_BITS'(e)) & (lane_q == LANE_BITS'(l))),
        .rst_q     (rst_q),
        .test_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data_q <= in_data_q;
      end

      assign buf_data[e][64 * l +: 64] = data_q;
    end
  end

  for (genvar e = 0; e < WRITE_ENTRIES; e++) begin : g_tag
    always_ff @(posedge clk) begin
      if (push && wr_ptr_q == ENTRY_BITS'(e)) begin
        buf_slot_q[e] <= slot_q;
        buf_line_q[e] <= line_q[LINE_NUMBER_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        buf_valid_q[e] <= 1'b0;
      end else if (push && wr_ptr_q == ENTRY_BITS'(e)) begin
        buf_valid_q[e] <= 1'b1;
      end else if (head_pop && rd_ptr_q == ENTRY_BITS'(e)) begin
        buf_valid_q[e] <= 1'b0;
      end
    end

    assign tag_valid[e] = buf_valid_q[e];
    assign tag_slot[e]  = buf_slot_q[e];
    assign tag_line[e]  = buf_line_q[e];
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) !(push && buf_valid_q[wr_ptr_q]));

  // A lane is written only into an entry that has left for its bank.
  if (LANE_LINES != 0) begin : g_lane_check
    no_overwrite: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) !(lane_write && buf_valid_q[wr_ptr_q]));
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= (wr_ptr_q == ENTRY_BITS'(WRITE_ENTRIES - 1)) ? '0 : wr_ptr_q + 1'b1;
      end
      if (head_pop) begin
        rd_ptr_q <= (rd_ptr_q == ENTRY_BITS'(WRITE_ENTRIES - 1)) ? '0 : rd_ptr_q + 1'b1;
      end
    end
  end

  // show the head and the next head
  always_comb begin
    head_valid = buf_valid_q[0];
    head_slot  = buf_slot_q[0];
    head_line  = buf_line_q[0];
    head_data  = buf_data[0];
    for (int e = 1; e < WRITE_ENTRIES; e++) begin
      if (rd_ptr_q == ENTRY_BITS'(e)) begin
        head_valid = buf_valid_q[e];
        head_slot  = buf_slot_q[e];
        head_line  = buf_line_q[e];
        head_data  = buf_data[e];
      end
    end
  end

  assign next_head_valid = head_valid | push;
  assign next_head_slot  = head_valid ? head_slot : slot_q;
  assign next_head_line  = head_valid ? head_line : line_q[LINE_NUMBER_BITS-1:0];

  // classify the frame
  // The data field before the last word is a multiple of 8, so it alone
  // decides the length limit, and only a frame whose last word is its first
  // payload word can come out empty.
  assign runt     = (word != 2'd3) & ~((word == 2'd2) & (in_be_q == 8'hFF));
  assign empty    = (word != 2'd3) | ((data_acc_q == 13'd0) & ({2'd0, fill_q} >= lanes));
  assign too_long = data_acc_q[12:11] != 2'd0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      end_valid      <= 1'b0;
      end_queue      <= 1'b0;
      count_not_kept <= 1'b0;
      count_empty    <= 1'b0;
      count_runt     <= 1'b0;
    end else begin
      end_valid      <= frame_end & own;
      end_queue      <= frame_end & own & enable_now & ~runt & ~in_error_q & kept_q & ~empty &
                        ~id_big_q & lookup_q & ~ro_big_q & ~too_long;
      count_not_kept <= credit_overrun |
                        (frame_end & own & (~enable_now | (~runt & ~in_error_q & ~kept_q)));
      count_empty    <= frame_end & own & enable_now & ~runt & ~in_error_q & kept_q & empty;
      count_runt     <= frame_end & own & enable_now & runt;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      end_slot  <= slot;
      end_len   <= len_end[13] ? 13'd0 : len_end[12:0];
      end_lines <= lines_end[11:4];
      end_code  <= 4'd0;
      if (!enable_now || runt) begin
        end_kind <= END_DROP;
      end else if (in_error_q) begin
        end_kind <= END_PORTERR;
        end_code <= 4'd1;
      end else if (!kept_q || empty) begin
        end_kind <= END_DROP;
      end else if (id_big_q) begin
        end_kind <= END_PORTERR;
        end_code <= 4'd2;
      end else if (!lookup_q) begin
        end_kind <= END_DISCARD;
      end else if (ro_big_q) begin
        end_kind <= END_ERROR;
        end_code <= 4'd5;
      end else if (too_long) begin
        end_kind <= END_ERROR;
        end_code <= 4'd7;
      end else begin
        end_kind <= END_QUEUE;
      end
    end
  end

endmodule
