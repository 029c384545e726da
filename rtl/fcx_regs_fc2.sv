// Registers of the fc_clk2 domain

module fcx_regs_fc2 (
  input  logic         clk,
  input  logic         rst_q,

  // access from the ring
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [7:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,
  output logic         acc_unmapped,

  // context commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [8:0]   cmd_rx_id,
  output logic [127:0] cmd_wdata,
  input  logic         cmd_done,
  input  logic [127:0] cmd_rdata,

  // status
  input  logic [5:0]   evq_count,
  input  logic         sweeping,
  input  logic         account_drop
);

  localparam logic [1:0] OP_READ = 2'd2;

  logic [3:0][31:0] context_data;
  logic             busy;
  logic             refused;
  logic [31:0]      account_drops;

  logic command_write;

  // A command of 0 is no command, and is neither started nor refused.
  assign command_write = acc_valid && acc_write && acc_addr == 8'h00 && acc_wdata[1:0] != 2'd0;

  // Post and finish commands
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cmd_valid <= 1'b0;
      busy      <= 1'b0;
      refused   <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (cmd_done) begin
        busy <= 1'b0;
      end
      if (command_write && busy) begin
        refused <= 1'b1;
      end else if (command_write) begin
        refused   <= 1'b0;
        busy      <= 1'b1;
        cmd_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_write && !busy) begin
      cmd_op    <= acc_wdata[1:0];
      cmd_rx_id <= acc_wdata[24:16];
    end
  end

  // Context data, written by the ring or by a finished READ
  for (genvar i = 0; i < 4; i++) begin : g_data
    always_ff @(posedge clk) begin
      if (rst_q) begin
        context_data[i] <= '0;
      end else if (cmd_done && cmd_op == OP_READ) begin
        context_data[i] <= cmd_rdata[32*i +: 32];
      end else if (acc_valid && acc_write && acc_addr == 8'h10 + 8'(4 * i)) begin
        context_data[i] <= acc_wdata;
      end
    end
  end

  assign cmd_wdata = context_data;

  // Count dropped ACCOUNTs
  always_ff @(posedge clk) begin
    if (rst_q) begin
      account_drops <= '0;
    end else if (account_drop) begin
      account_drops <= account_drops + 32'd1;
    end
  end

  // Decode reads
  always_comb begin
    acc_rdata    = 32'd0;
    acc_unmapped = 1'b0;
    case (acc_addr)
      8'h00: acc_rdata = 32'd0;
      8'h04: acc_rdata = {29'd0, refused, sweeping, busy};
      8'h10: acc_rdata = context_data[0];
      8'h14: acc_rdata = context_data[1];
      8'h18: acc_rdata = context_data[2];
      8'h1c: acc_rdata = context_data[3];
      8'h20: acc_rdata = {26'd0, evq_count};
      8'h24: acc_rdata = account_drops;
      default: acc_unmapped = 1'b1;
    endcase
  end

endmodule
