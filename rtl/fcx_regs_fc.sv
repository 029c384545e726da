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
  logic [1:0][6:0]  frames_full;
  logic [1:0][6:0]  not_kept_full;
  logic [1:0][6:0]  discards_full;
  logic [1:0][2:0]  empty_full;
  logic [1:0][2:0]  runt_full;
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
  // Every counter steps in fields of four bits. A field steps when its count input is high and each field below it
  // is all ones, which a flag register of each lower field holds in advance, so no carry runs through more than
  // one field between two registers. The top field needs no flag.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [7:0] frames_step;
    logic [7:0] not_kept_step;
    logic [7:0] discards_step;
    logic [3:0] empty_step;
    logic [3:0] runt_step;

    // carry into each field
    assign frames_step[0]   = count_frames[p];
    assign not_kept_step[0] = count_not_kept[p];
    assign discards_step[0] = count_discards[p];
    assign empty_step[0]    = count_empty[p];
    assign runt_step[0]     = count_runt[p];

    for (genvar k = 1; k < 8; k++) begin : g_long_carry
      assign frames_step[k]   = count_frames[p] && &frames_full[p][k-1:0];
      assign not_kept_step[k] = count_not_kept[p] && &not_kept_full[p][k-1:0];
      assign discards_step[k] = count_discards[p] && &discards_full[p][k-1:0];
    end

    for (genvar k = 1; k < 4; k++) begin : g_short_carry
      assign empty_step[k] = count_empty[p] && &empty_full[p][k-1:0];
      assign runt_step[k]  = count_runt[p] && &runt_full[p][k-1:0];
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        frames[p]        <= '0;
        not_kept[p]      <= '0;
        discards[p]      <= '0;
        empty[p]         <= '0;
        runt[p]          <= '0;
        frames_full[p]   <= '0;
        not_kept_full[p] <= '0;
        discards_full[p] <= '0;
        empty_full[p]    <= '0;
        runt_full[p]     <= '0;
      end else begin
        // step the fields
        for (int k = 0; k < 8; k++) begin
          if (frames_step[k]) begin
            frames[p][4*k +: 4] <= frames[p][4*k +: 4] + 4'd1;
          end
          if (not_kept_step[k]) begin
            not_kept[p][4*k +: 4] <= not_kept[p][4*k +: 4] + 4'd1;
          end
          if (discards_step[k]) begin
            discards[p][4*k +: 4] <= discards[p][4*k +: 4] + 4'd1;
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (empty_step[k]) begin
            empty[p][4*k +: 4] <= empty[p][4*k +: 4] + 4'd1;
          end
          if (runt_step[k]) begin
            runt[p][4*k +: 4] <= runt[p][4*k +: 4] + 4'd1;
          end
        end

        // flag the fields that step to all ones
        for (int k = 0; k < 7; k++) begin
          if (frames_step[k]) begin
            frames_full[p][k] <= frames[p][4*k +: 4] == 4'he;
          end
          if (not_kept_step[k]) begin
            not_kept_full[p][k] <= not_kept[p][4*k +: 4] == 4'he;
          end
          if (discards_step[k]) begin
            discards_full[p][k] <= discards[p][4*k +: 4] == 4'he;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (empty_step[k]) begin
            empty_full[p][k] <= empty[p][4*k +: 4] == 4'he;
          end
          if (runt_step[k]) begin
            runt_full[p][k] <= runt[p][4*k +: 4] == 4'he;
          end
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
