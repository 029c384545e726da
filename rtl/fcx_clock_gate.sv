// Clock gate

module fcx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_q,
  input  logic test_en,
  output logic gated_clk
);

  // Clock the gated flops throughout reset, so that their synchronous reset
  // takes effect.
  logic enable_or_reset;

  assign enable_or_reset = enable | rst_q;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_en),
    .GCLK (gated_clk)
  );

endmodule
