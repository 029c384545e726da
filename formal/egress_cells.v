// Clock and clock gate for the egress proofs

module egress_clock (
  output wire clk
);

  // toggle once every global step, starting low
  reg phase = 1'b0;

  always @($global_clock) begin
    phase <= ~phase;
  end

  assign clk = phase;

endmodule

// The latch is a register on the global clock that loads while CLK is low,
// so it holds the enable of the low phase and leaves no undefined value.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @($global_clock) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
