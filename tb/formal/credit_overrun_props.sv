// Credit overrun properties of the fc_clk registers

module credit_overrun_props (
  input logic        clk,
  input logic        rst_q,
  input logic        acc_valid,
  input logic        acc_write,
  input logic [7:0]  acc_addr,
  input logic [31:0] acc_wdata,
  input logic [1:0]  credit_overrun
);

  logic [31:0]      acc_rdata;
  logic             acc_unmapped;
  logic [1:0]       port_enable;
  logic [1:0][3:0]  slots_free;
  logic             past_valid = 1'b0;
  logic             clear_write;

  assign slots_free  = '0;
  assign clear_write = acc_valid && acc_write && acc_addr == 8'h30;

  fcx_regs_fc dut (
    .clk            (clk),
    .rst_q          (rst_q),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .acc_unmapped   (acc_unmapped),
    .port_enable    (port_enable),
    .count_frames   (2'b00),
    .count_not_kept (2'b00),
    .credit_overrun (credit_overrun),
    .count_discards (2'b00),
    .count_empty    (2'b00),
    .count_runt     (2'b00),
    .slots_free     (slots_free)
  );

  // Model the two bits from the interface's rules, starting in reset.
  logic [1:0] model_bits;
  logic [1:0] model_clear;

  assign model_clear = clear_write ? acc_wdata[17:16] : 2'b00;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    if (rst_q) begin
      model_bits <= 2'b00;
    end else begin
      model_bits <= credit_overrun | (model_bits & ~model_clear);
    end
  end

  always_comb begin
    if (!past_valid) begin
      assume (rst_q);
    end
  end

  // check every read of SLOTS_FREE after the first reset
  always_comb begin
    if (past_valid && acc_addr == 8'h30) begin
      assert (acc_rdata[31] == 1'b1);
      assert (acc_rdata[30:18] == 13'd0);
      assert (acc_rdata[17:16] == model_bits);
    end
  end

  // reach a set and a clear of one bit in one cycle
  for (genvar p = 0; p < 2; p++) begin : g_port
    always_ff @(posedge clk) begin
      cover (past_valid && !rst_q && credit_overrun[p] && model_clear[p]);
    end
  end

endmodule
