// Two-flop synchronizer

module fcx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_hold;

  // Leave both stages without reset or enable, so that the first stage
  // (sync_meta) feeds the second and nothing else.
  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_hold <= sync_meta;
  end

  assign q = sync_hold;

endmodule
