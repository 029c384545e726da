// Frame buffer bank pair

module fcx_buf_pair #(
  parameter int LINE_BITS = 128
) (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,

  // write bus, one line a cycle for the whole buffer
  input  logic                 write_load,
  input  logic                 write_bank,
  input  logic [7:0]           write_addr,
  input  logic [LINE_BITS-1:0] write_data,

  // read request
  input  logic         read_load,
  input  logic         read_bank,
  input  logic [7:0]   read_addr,
  input  logic         read_bypass,

  // read register, a line a cycle or a line as two halves
  output logic         read_valid,
  output logic [127:0] read_data
);

  localparam int HALVES       = LINE_BITS / 128;
  localparam int NARROW_BANKS = (HALVES == 1) ? 2 : 0;
  localparam int WIDE_BANKS   = (HALVES == 1) ? 0 : 2;

  logic         write_valid_q;
  logic         write_bank_q;
  logic [7:0]   write_addr_q;
  logic [LINE_BITS-1:0] write_data_q;
  logic         write_clk;

  logic         addr_valid_q;
  logic         addr_bank_q;
  logic [7:0]   addr_q;
  logic         addr_bypass_q;

  logic         sram_valid_q;
  logic         sram_bank_q;
  logic         sram_bypass_q;
  logic [LINE_BITS-1:0] bypass_data_q;
  logic         bypass_clk;

  logic [1:0]   bank_write;
  logic [1:0]   bank_enable;
  logic [7:0]   bank_addr [2];
  logic [LINE_BITS-1:0] bank_data [2];

  logic         read_clk;
  logic [LINE_BITS-1:0] read_line;
  logic         read_half_q;

  // hold the line to be written
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_bank_q <= write_bank;
      write_addr_q <= write_addr;
    end
  end

  fcx_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // hold the read address
  always_ff @(posedge clk) begin
    if (rst_q) begin
      addr_valid_q <= 1'b0;
    end else begin
      addr_valid_q <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      addr_bank_q   <= read_bank;
      addr_q        <= read_addr;
      addr_bypass_q <= read_bypass;
    end
  end

  // drive the bank ports
  // Chip enables are held off in shift, so that scan patterns never write
  // the banks.
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_write[b]  = write_valid_q & (write_bank_q == b[0]);
    assign bank_enable[b] = ~scan_en & (bank_write[b] | (addr_valid_q & ~addr_bypass_q & (addr_bank_q == b[0])));
    assign bank_addr[b]   = bank_write[b] ? write_addr_q : addr_q;
  end

  for (genvar b = 0; b < NARROW_BANKS; b++) begin : g_bank
    fcx_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .addr         (bank_addr[b]),
      .write_data   (write_data_q),
      .read_data    (bank_data[b])
    );
  end

  for (genvar b = 0; b < WIDE_BANKS; b++) begin : g_wide_bank
    fcx_sram_256x256 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .addr         (bank_addr[b]),
      .write_data   (write_data_q),
      .read_data    (bank_data[b])
    );
  end

  // The sequencer keeps reads off the bank that is being written, except
  // the read of the line that is being written, which takes it from the
  // write register.
  no_collision: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    !(write_valid_q && addr_valid_q && (write_bank_q == addr_bank_q) && !addr_bypass_q));

  // A read from the write register finds its line there.
  bypass_hit: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    !(addr_valid_q && addr_bypass_q) || (write_valid_q && (write_bank_q == addr_bank_q) && (write_addr_q == addr_q)));

  // hold a line read from the write register
  // The write register can be loaded again at the next edge, so the line
  // waits here for the cycle in which a bank would deliver it.
  fcx_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (addr_valid_q & addr_bypass_q),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data_q <= write_data_q;
  end

  // track the bank read
  always_ff @(posedge clk) begin
    if (rst_q) begin
      sram_valid_q <= 1'b0;
    end else begin
      sram_valid_q <= addr_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_valid_q) begin
      sram_bank_q   <= addr_bank_q;
      sram_bypass_q <= addr_bypass_q;
    end
  end

  // mark the read register
  // A line in halves stays valid for a second cycle, in which the high half
  // is driven. Reads come at most every other cycle, so none overlaps it.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
    end else if (HALVES > 1) begin
      read_valid <= sram_valid_q | (read_valid & ~read_half_q);
    end else begin
      read_valid <= sram_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_half_q <= 1'b0;
    end else begin
      read_half_q <= read_valid & ~read_half_q;
    end
  end

  fcx_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (sram_valid_q),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (read_clk)
  );

  // capture the read data
  assign read_line = sram_bypass_q ? bypass_data_q : bank_data[sram_bank_q];

  if (HALVES == 1) begin : g_read_line
    always_ff @(posedge read_clk) begin
      read_data <= read_line;
    end
  end else begin : g_read_halves
    logic [LINE_BITS-1:0] line_q;

    always_ff @(posedge read_clk) begin
      line_q <= read_line;
    end

    assign read_data = read_half_q ? line_q[255:128] : line_q[127:0];

    one_read: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
      !(sram_valid_q && read_valid && !read_half_q));
  end

endmodule
