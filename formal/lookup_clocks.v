// Clocks for the proofs

module lookup_clocks (
  output wire fc_clk,
  output wire fc_clk2
);

  // raise fc_clk2 with every other rising edge of fc_clk
  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign fc_clk  = phase[0];
  assign fc_clk2 = phase[0] ^ phase[1];

endmodule
