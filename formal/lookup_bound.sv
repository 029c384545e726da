// LOOKUP queue bounds

module lookup_bound #(
  parameter int BOUND0 = 8,
  parameter int BOUND1 = 8
) (
  input logic            fc_clk,
  input logic            fc_clk2,
  input logic            fc_rst_q,
  input logic            fc2_rst_q,
  input logic            fc2_up,
  input logic [1:0]      lkp_valid,
  input logic [1:0][3:0] lookup_count
);

  // note the first reset of each domain
  logic fc_seen  = 1'b0;
  logic fc2_seen = 1'b0;
  logic started;

  always_ff @(posedge fc_clk) begin
    if (fc_rst_q) begin
      fc_seen <= 1'b1;
    end
  end

  always_ff @(posedge fc_clk2) begin
    if (fc2_rst_q) begin
      fc2_seen <= 1'b1;
    end
  end

  assign started = fc_seen && fc2_seen;

  // check the bound of one port, or one entry less, which must fail
`ifdef BELOW_BOUND
  localparam int LIMIT0 = BOUND0 - 1;
  localparam int LIMIT1 = BOUND1 - 1;
`else
  localparam int LIMIT0 = BOUND0;
  localparam int LIMIT1 = BOUND1;
`endif

  always_comb begin
    if (started) begin
`ifdef CHECK_PORT0
      port0_bound: assert (lookup_count[0] <= 4'(LIMIT0));
`endif
`ifdef CHECK_PORT1
      port1_bound: assert (lookup_count[1] <= 4'(LIMIT1));
`endif
    end
  end

  // count each port's LOOKUPs since fc2_up rose, up to 7
  logic [1:0][2:0] lookups;

  for (genvar p = 0; p < 2; p++) begin : g_count
    always_ff @(posedge fc_clk) begin
      if (fc_rst_q || !fc2_up) begin
        lookups[p] <= 3'd0;
      end else if (lkp_valid[p] && lookups[p] != 3'd7) begin
        lookups[p] <= lookups[p] + 3'd1;
      end
    end
  end

  // reach each bound after the sweep, later on, and before a flush
  // The sweep puts these points a thousand steps deep, beyond what cover mode
  // reaches in time. The reach run therefore states each as an assertion,
  // which the prover must break where the point is reachable.
  logic [1:0] full;
  logic [1:0] full_first;
  logic [1:0] full_later;
  logic [1:0] full_stopping;

  assign full[0] = started && lookup_count[0] == 4'(BOUND0);
  assign full[1] = started && lookup_count[1] == 4'(BOUND1);

  for (genvar p = 0; p < 2; p++) begin : g_reach
    assign full_first[p]    = full[p] && fc2_up && lookups[p] <= 3'(p == 0 ? BOUND0 : BOUND1);
    assign full_later[p]    = full[p] && fc2_up && lookups[p] >= 3'd4;
    assign full_stopping[p] = full[p] && !fc2_up;
  end

  always_comb begin
`ifdef REACH
    port0_first: assert (!full_first[0]);
    port0_later: assert (!full_later[0]);
    port0_stopping: assert (!full_stopping[0]);
    port1_first: assert (!full_first[1]);
    port1_later: assert (!full_later[1]);
    port1_running: assert (!(full[1] && fc2_up));
    port1_stopping: assert (!full_stopping[1]);
`else
    port0_first: cover (full_first[0]);
    port0_later: cover (full_later[0]);
    port0_stopping: cover (full_stopping[0]);
    port1_first: cover (full_first[1]);
    port1_later: cover (full_later[1]);
    port1_running: cover (full[1] && fc2_up);
    port1_stopping: cover (full_stopping[1]);
`endif
  end

endmodule
