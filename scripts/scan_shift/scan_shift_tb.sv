// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime HALF = 5.0;
  localparam int EXTRA = 64;
  localparam int SHIFTS = LONGEST + EXTRA;
  localparam int REPORT_LIMIT = 10;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // Every chain gets its own random pattern, long enough to pass the whole
  // chain and then EXTRA bits more.
  bit pattern [CHAINS][SHIFTS];
  int failures = 0;
  int compared = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom);
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts at scan_clk %0.0f ns",
             CHAINS, LONGEST, SHIFTS, 2 * HALF);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      // drive the next bit while scan_clk is low
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(HALF);
      scan_clk = 1'b1;
      #(HALF);
      scan_clk = 1'b0;

      // After shift k + 1 the bit driven at shift k + 1 - LENGTH is at scan_out.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = shift + 1 - LENGTH[chain];
        if (source >= 0) begin
          compared++;
          if (scan_out[chain] !== (pattern[chain][source] ^ INVERTS[chain])) begin
            failures++;
            if (failures <= REPORT_LIMIT) begin
              $display("scan shift: chain %0d after shift %0d: scan_out is %b, expected %b",
                       chain, shift + 1, scan_out[chain], pattern[chain][source] ^ INVERTS[chain]);
            end
          end
        end
      end
      if ((shift + 1) % 500 == 0) begin
        $display("scan shift: %0d shifts, %0d bits compared, %0d wrong", shift + 1, compared, failures);
      end
    end

    $display("scan shift: %0d bits compared, %0d wrong", compared, failures);
    if (compared != CHAINS * (EXTRA + 1) + (CHAINS * LONGEST - LENGTH.sum())) begin
      $error("scan shift: FAIL, %0d bits compared", compared);
    end else if (failures != 0) begin
      $error("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
