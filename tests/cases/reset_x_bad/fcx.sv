// Top with an unreset write-cache valid

module fcx (
  input  logic         fc_clk,
  input  logic         fc_clk2,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         fc_rst_n,
  input  logic         fc2_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         rx0_valid,
  input  logic         rx0_start,
  input  logic         rx0_end,
  input  logic [63:0]  rx0_data,
  input  logic [7:0]   rx0_byte_en,
  input  logic         rx0_error,
  output logic         rx0_rrdy_req,
  input  logic         rx1_valid,
  input  logic         rx1_start,
  input  logic         rx1_end,
  input  logic [63:0]  rx1_data,
  input  logic [7:0]   rx1_byte_en,
  input  logic         rx1_error,
  output logic         rx1_rrdy_req,
  output logic         wc_valid,
  input  logic         wc_ready,
  output logic [63:0]  wc_addr,
  output logic [127:0] wc_data,
  output logic [15:0]  wc_byte_en,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  assign scan_out = '0;

  // Every output is reset except wc_valid, which only follows wc_ready.
  always_ff @(posedge fc_clk) begin
    if (!fc_rst_n) begin
      rx0_rrdy_req <= 1'b0;
      rx1_rrdy_req <= 1'b0;
    end else begin
      rx0_rrdy_req <= rx0_valid & rx0_end;
      rx1_rrdy_req <= rx1_valid & rx1_end;
    end
    if (wc_ready) begin
      wc_valid <= wc_valid;
    end
    wc_addr <= '0;
    wc_data <= '0;
    wc_byte_en <= '0;
  end

  always_ff @(posedge fc_clk2) begin
    if (!fc2_rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= 1'b0;
    end
    evt_data <= '0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
    ring_out_data <= '0;
  end

endmodule
