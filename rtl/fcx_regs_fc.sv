// Registers of the fc_clk domain

module fcx_regs_fc (
  input  logic            clk,
  input  logic            rst_q,

  // access from the ring
  input  logic            acc_valid,
  input  logic            acc_write,
  input  logic [7:0]      acc_addr,
  // PORT_ENABLE takes bits 1:0 and SLOTS_FREE bits 17:16.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     acc_rdata,
  output logic            acc_unmapped,

  // ingress and slot managers, one bit or field a port
  output logic [1:0]      port_enable,
  input  logic [1:0]      count_frames,
  input  logic [1:0]      count_not_kept,
  input  logic [1:0]      credit_overrun,
  input  logic [1:0]      count_discards,
  input  logic [1:0]      count_empty,
  input  logic [1:0]      count_runt,
  input  logic [1:0][3:0] slots_free
);

  localparam logic [31:0] ID_VALUE = 32'h4643_5831;

  logic [1:0][31:0] frames;
  logic [1:0][31:0] not_kept;
  logic [1:0][31:0] discards;
  logic [1:0][15:0] empty;
  logic [1:0][15:0] runt;
  logic [1:0]       overrun_clear;
  logic [1:0]       overrun_seen;

  // Port enable
  always_ff @(posedge clk) begin
    if (rst_q) begin
      port_enable <= 2'b11;
    end else if (acc_valid && acc_write && acc_addr == 8'h04) begin
      port_enable <= acc_wdata[1:0];
    end
  end

  // Credit overrun status
  // A set wins over a clear in the same cycle, so that no overrun is lost.
  assign overrun_clear = (acc_valid && acc_write && acc_addr == 8'h30) ? acc_wdata[17:16] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      overrun_seen <= 2'b00;
    end else begin
      overrun_seen <= credit_overrun | (overrun_seen & ~overrun_clear);
    end
  end

  // Count frames
  for (genvar p = 0; p < 2; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst_q) begin
        frames[p]   <= '0;
        not_kept[p] <= '0;
        discards[p] <= '0;
        empty[p]    <= '0;
        runt[p]     <= '0;
      end else begin
        if (count_frames[p]) begin
          frames[p] <= frames[p] + 32'd1;
        end
        if (count_not_kept[p]) begin
          not_kept[p] <= not_kept[p] + 32'd1;
        end
        if (count_discards[p]) begin
          discards[p] <= discards[p] + 32'd1;
        end
        if (count_empty[p]) begin
          empty[p] <= empty[p] + 16'd1;
        end
        if (count_runt[p]) begin
          runt[p] <= runt[p] + 16'd1;
        end
      end
    end
  end

  // Decode reads
  always_comb begin
    acc_rdata    = 32'd0;
    acc_unmapped = 1'b0;
    case (acc_addr)
      8'h00: acc_rdata = ID_VALUE;
      8'h04: acc_rdata = {30'd0, port_enable};
      8'h10: acc_rdata = frames[0];
      8'h14: acc_rdata = frames[1];
      8'h18: acc_rdata = not_kept[0];
      8'h1c: acc_rdata = not_kept[1];
      8'h20: acc_rdata = discards[0];
      8'h24: acc_rdata = discards[1];
      8'h28: acc_rdata = {runt[0], empty[0]};
      8'h2c: acc_rdata = {runt[1], empty[1]};
      8'h30: acc_rdata = {1'b1, 13'd0, overrun_seen, 4'd0, slots_free[1], 4'd0, slots_free[0]};
      default: acc_unmapped = 1'b1;
    endcase
  end

endmodule
