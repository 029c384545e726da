// Line stop of the fcxw ingress port

module rx_line_stop_tb;

  import fcx_cfg_pkg::*;

  localparam int ENTRY_BITS = $clog2(WRITE_ENTRIES);

  logic        clk = 1'b0;
  logic        rst_q = 1'b1;
  logic        rx_valid = 1'b0;
  logic        rx_start = 1'b0;
  logic        rx_end = 1'b0;
  logic [63:0] rx_data = '0;
  logic [7:0]  rx_byte_en = '0;

  logic                        head_valid;
  logic [2:0]                  head_slot;
  logic [LINE_NUMBER_BITS-1:0] head_line;
  logic                        end_valid;
  logic [2:0]                  end_kind;
  logic [3:0]                  end_code;

  /* verilator lint_off PINCONNECTEMPTY */
  fcx_rx_port #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .WRITE_ENTRIES    (WRITE_ENTRIES)
  ) u_port (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (1'b0),
    .rx_valid        (rx_valid),
    .rx_start        (rx_start),
    .rx_end          (rx_end),
    .rx_data         (rx_data),
    .rx_byte_en      (rx_byte_en),
    .rx_error        (1'b0),
    .port_enable     (1'b1),
    .fc2_up          (1'b1),
    .slot_free       (1'b1),
    .slot_next       (3'd5),
    .slot_take       (),
    .credit_overrun  (),
    .hdr_valid       (),
    .hdr_slot        (),
    .hdr_rx_id       (),
    .hdr_seq_id      (),
    .hdr_lookup      (),
    .lkp_valid       (),
    .lkp_rx_id       (),
    .lkp_slot        (),
    .lkp_ro          (),
    .end_valid       (end_valid),
    .end_queue       (),
    .end_slot        (),
    .end_kind        (end_kind),
    .end_code        (end_code),
    .end_len         (),
    .end_lines       (),
    .count_not_kept  (),
    .count_empty     (),
    .count_runt      (),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_line       (head_line),
    .head_data       (),
    .head_pop        (head_valid),
    .next_head_valid (),
    .next_head_slot  (),
    .next_head_line  (),
    .tag_valid       (),
    .tag_slot        (),
    .tag_line        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #1 clk = ~clk;

  int errors = 0;
  int lines_seen = 0;
  int last_kind = -1;
  int last_code = -1;

  // take every line as it reaches the head
  always @(posedge clk) begin
    if (!rst_q && head_valid) begin
      if (head_line != LINE_NUMBER_BITS'(lines_seen) || head_slot != 3'd5) begin
        $display("MISMATCH line %0d of slot %0d at the head, expected line %0d of slot 5",
                 head_line, head_slot, lines_seen);
        errors++;
      end
      lines_seen++;
    end
    if (!rst_q && end_valid) begin
      last_kind = end_kind;
      last_code = end_code;
    end
  end

  task automatic word(logic start, logic last, logic [63:0] data);
    rx_valid   <= 1'b1;
    rx_start   <= start;
    rx_end     <= last;
    rx_data    <= data;
    rx_byte_en <= 8'hFF;
    @(posedge clk);
  endtask

  // Send an FCP_DATA frame of whole payload words and count the lines that leave the line buffer
  task automatic frame(int payload_words, int lines_expected, int code_expected);
    lines_seen = 0;
    last_kind = -1;
    last_code = -1;
    word(1'b1, 1'b0, 64'h0000_0000_0000_0001);
    word(1'b0, 1'b0, 64'h0000_0000_0800_0008);
    word(1'b0, 1'b0, 64'h0000_0000_0C00_0000);
    for (int w = 0; w < payload_words; w++)
      word(1'b0, w == payload_words - 1, {32'(w), 32'hA5A5_0000 | 32'(w)});
    rx_valid <= 1'b0;
    rx_end   <= 1'b0;
    repeat (12) @(posedge clk);

    $display("frame of %0d payload bytes: %0d lines written, end code %0d", 8 * payload_words, lines_seen, last_code);
    if (lines_seen != lines_expected) begin
      $display("MISMATCH %0d lines left the line buffer, expected %0d", lines_seen, lines_expected);
      errors++;
    end
    if (last_code != code_expected) begin
      $display("MISMATCH end code %0d, expected %0d", last_code, code_expected);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_q <= 1'b0;
    repeat (4) @(posedge clk);

    $display("line stop at %0d lines of %0d bytes", 2 ** LINE_NUMBER_BITS, LINE_BITS / 8);
    frame(4, 1, 0);
    frame(256, 64, 0);
    frame(257, 64, 7);
    frame(264, 64, 7);
    frame(5, 2, 0);

    if (errors == 0)
      $display("LINE STOP PASS");
    else
      $display("LINE STOP FAIL");
    $finish;
  end

endmodule
