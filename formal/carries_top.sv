// Frame counters against release 1.3

module carries_top (
  input logic            clk,
  input logic            rst_q,
  input logic            acc_valid,
  input logic            acc_write,
  input logic [7:0]      acc_addr,
  input logic [31:0]     acc_wdata,
  input logic [1:0]      count_frames,
  input logic [1:0]      count_not_kept,
  input logic [1:0]      credit_overrun,
  input logic [1:0]      count_discards,
  input logic [1:0]      count_empty,
  input logic [1:0]      count_runt,
  input logic [1:0][3:0] slots_free
);

  logic [31:0] new_rdata;
  logic        new_unmapped;
  logic [1:0]  new_enable;
  logic [31:0] old_rdata;
  logic        old_unmapped;
  logic [1:0]  old_enable;

  fcx_regs_fc u_new (
    .clk            (clk),
    .rst_q          (rst_q),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (new_rdata),
    .acc_unmapped   (new_unmapped),
    .port_enable    (new_enable),
    .count_frames   (count_frames),
    .count_not_kept (count_not_kept),
    .credit_overrun (credit_overrun),
    .count_discards (count_discards),
    .count_empty    (count_empty),
    .count_runt     (count_runt),
    .slots_free     (slots_free)
  );

  fcx_regs_fc_1v3 u_old (
    .clk            (clk),
    .rst_q          (rst_q),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (old_rdata),
    .acc_unmapped   (old_unmapped),
    .port_enable    (old_enable),
    .count_frames   (count_frames),
    .count_not_kept (count_not_kept),
    .credit_overrun (credit_overrun),
    .count_discards (count_discards),
    .count_empty    (count_empty),
    .count_runt     (count_runt),
    .slots_free     (slots_free)
  );

  // note the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  // compare every output
  always_comb begin
    if (reset_seen) begin
      rdata: assert (new_rdata == old_rdata);
      unmapped: assert (new_unmapped == old_unmapped);
      enable: assert (new_enable == old_enable);
    end
  end

  // Hold every register of the old module equal to its counterpart, and each field flag to its field. The pins
  // alone are not inductive, because a counter that nobody reads may differ. The mutants leave these out, so
  // that each counterexample ends at a pin.
`ifndef PINS_ONLY
  always_comb begin
    if (reset_seen) begin
      frames: assert (u_new.frames == u_old.frames);
      not_kept: assert (u_new.not_kept == u_old.not_kept);
      discards: assert (u_new.discards == u_old.discards);
      empty: assert (u_new.empty == u_old.empty);
      runt: assert (u_new.runt == u_old.runt);
      overrun: assert (u_new.overrun_seen == u_old.overrun_seen);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar k = 0; k < 7; k++) begin : g_long
      always_comb begin
        if (reset_seen) begin
          frames_full: assert (u_new.frames_full[p][k] == &u_new.frames[p][4*k +: 4]);
          not_kept_full: assert (u_new.not_kept_full[p][k] == &u_new.not_kept[p][4*k +: 4]);
          discards_full: assert (u_new.discards_full[p][k] == &u_new.discards[p][4*k +: 4]);
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_short
      always_comb begin
        if (reset_seen) begin
          empty_full: assert (u_new.empty_full[p][k] == &u_new.empty[p][4*k +: 4]);
          runt_full: assert (u_new.runt_full[p][k] == &u_new.runt[p][4*k +: 4]);
        end
      end
    end
  end
`endif

endmodule
