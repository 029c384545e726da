// Clock, clock gate and SRAM for the fcxw proofs

module fcxw_clock (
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

// The rules are about control, so read data are left free. The harness
// watches the ports of each instance.
module fcx_sram_256x256 (
  input  wire         clk,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [7:0]   addr,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  (* anyseq *) wire [255:0] free_data;

  assign read_data = free_data;

endmodule

// The slot and line that the read proof watches, chosen freely and held
module fcxw_watch (
  output wire [3:0] slot,
  output wire [5:0] line
);

  (* anyconst *) reg [3:0] chosen_slot;
  (* anyconst *) reg [5:0] chosen_line;

  assign slot = chosen_slot;
  assign line = chosen_line;

endmodule
