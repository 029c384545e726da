// Frame buffer bank arbiter

module fcx_buf_arbiter #(
  parameter int LINE_BITS        = 128,
  parameter int LINE_NUMBER_BITS = 7,
  parameter int BANK_PAIRS       = 4,
  localparam int PAIR_BITS       = $clog2(BANK_PAIRS),
  localparam int BANK_BITS       = PAIR_BITS + 1
) (
  input  logic         clk,
  input  logic         rst_q,

  // heads of the port write buffers
  input  logic [1:0]                         head_valid,
  input  logic [1:0][2:0]                    head_slot,
  input  logic [1:0][LINE_NUMBER_BITS-1:0]   head_line,
  input  logic [1:0][LINE_BITS-1:0]          head_data,
  output logic [1:0]                         head_pop,
  input  logic [1:0]                         next_head_valid,
  input  logic [1:0][2:0]                    next_head_slot,
  input  logic [1:0][LINE_NUMBER_BITS-1:0]   next_head_line,

  // write granted this cycle, and the bank that the next grant writes
  output logic                        grant_valid_q,
  output logic [3:0]                  grant_slot_q,
  output logic [LINE_NUMBER_BITS-1:0] grant_line_q,
  output logic                        grant_next_valid,
  output logic [3:0]                  grant_next_slot,
  output logic [LINE_NUMBER_BITS-1:0] grant_next_line,

  // read request from the egress sequencer
  input  logic                 read_req,
  input  logic [BANK_BITS-1:0] read_bank,
  input  logic [7:0]           read_addr,
  input  logic                 read_bypass,

  // bank pairs
  output logic [BANK_PAIRS-1:0]        pair_write_load,
  output logic                         pair_write_bank,
  output logic [7:0]                   pair_write_addr,
  output logic [LINE_BITS-1:0]         pair_write_data,
  output logic [BANK_PAIRS-1:0]        pair_read_load,
  output logic                         pair_read_bank,
  output logic [7:0]                   pair_read_addr,
  output logic                         pair_read_bypass,
  input  logic [BANK_PAIRS-1:0]        pair_read_valid,
  input  logic [BANK_PAIRS-1:0][127:0] pair_read_data,

  // read bus
  output logic         bus_valid,
  output logic [127:0] bus_data
);

  logic                        phase_q;
  logic                        grant_valid;
  logic [3:0]                  grant_slot;
  logic [LINE_NUMBER_BITS-1:0] grant_line;

  // alternate the write phase
  // Port 0 writes in even cycles and port 1 in odd cycles, so one write bus
  // serves both ports.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // grant the port of this phase
  assign head_pop[0] = head_valid[0] & ~phase_q;
  assign head_pop[1] = head_valid[1] & phase_q;

  assign grant_valid = |head_pop;
  assign grant_slot  = {phase_q, head_slot[phase_q]};
  assign grant_line  = head_line[phase_q];

  // predict the next grant
  // The other port writes next cycle. It pops nothing in this one, so its
  // next write is its head or the line that it takes in now.
  assign grant_next_valid = next_head_valid[~phase_q];
  assign grant_next_slot  = {~phase_q, next_head_slot[~phase_q]};
  assign grant_next_line  = next_head_line[~phase_q];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= grant_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_slot_q <= grant_next_slot;
    grant_line_q <= grant_next_line;
  end

  // drive the write bus
  // Line i of slot k goes to bank i mod n of the n banks, word
  // 16k + i div n.
  for (genvar p = 0; p < BANK_PAIRS; p++) begin : g_write
    assign pair_write_load[p] = grant_valid & (grant_line[PAIR_BITS:1] == p[PAIR_BITS-1:0]);
  end

  assign pair_write_bank = grant_line[0];
  assign pair_write_addr = {grant_slot, grant_line[LINE_NUMBER_BITS-1:BANK_BITS]};
  assign pair_write_data = head_data[phase_q];

  // steer the read request
  for (genvar p = 0; p < BANK_PAIRS; p++) begin : g_read
    assign pair_read_load[p] = read_req & (read_bank[PAIR_BITS:1] == p[PAIR_BITS-1:0]);
  end

  assign pair_read_bank   = read_bank[0];
  assign pair_read_addr   = read_addr;
  assign pair_read_bypass = read_bypass;

  // merge the read registers
  always_comb begin
    bus_data = '0;
    for (int p = 0; p < BANK_PAIRS; p++) begin
      bus_data = bus_data | ({128{pair_read_valid[p]}} & pair_read_data[p]);
    end
  end

  assign bus_valid = |pair_read_valid;

endmodule
