// Register access handshake between two clocks

module fcx_handshake #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32
) (
  // requesting side
  input  logic                  req_clk,
  input  logic                  req_rst_q,
  input  logic                  start,
  input  logic                  start_write,
  input  logic [ADDR_WIDTH-1:0] start_addr,
  input  logic [DATA_WIDTH-1:0] start_wdata,
  output logic                  ready,
  output logic                  done,
  output logic                  done_reset,
  output logic                  done_unmapped,
  output logic [DATA_WIDTH-1:0] done_rdata,

  // answering side
  input  logic                  ack_clk,
  input  logic                  ack_rst_q,
  output logic                  acc_valid,
  output logic                  acc_write,
  output logic [ADDR_WIDTH-1:0] acc_addr,
  output logic [DATA_WIDTH-1:0] acc_wdata,
  input  logic [DATA_WIDTH-1:0] acc_rdata,
  input  logic                  acc_unmapped
);

  // Crossing wires, each driven by a flop
  logic                  req_level;
  logic                  req_write;
  logic [ADDR_WIDTH-1:0] req_addr;
  logic [DATA_WIDTH-1:0] req_wdata;
  logic                  ack_level;
  logic                  ack_unmapped;
  logic [DATA_WIDTH-1:0] ack_rdata;

  // Synchronized views of the other side
  logic ack_seen;
  logic ack_side_in_reset;
  logic req_seen;
  logic req_side_in_reset;

  fcx_sync u_sync_ack (
    .clk (req_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  fcx_sync u_sync_ack_rst (
    .clk (req_clk),
    .d   (ack_rst_q),
    .q   (ack_side_in_reset)
  );

  fcx_sync u_sync_req (
    .clk (ack_clk),
    .d   (req_level),
    .q   (req_seen)
  );

  fcx_sync u_sync_req_rst (
    .clk (ack_clk),
    .d   (req_rst_q),
    .q   (req_side_in_reset)
  );

  // Requesting half
  // A new request waits until the previous acknowledge has dropped, so a late
  // acknowledge is never taken for the next access.
  assign ready = !req_level && !ack_seen;

  always_ff @(posedge req_clk) begin
    if (req_rst_q) begin
      req_level     <= 1'b0;
      done          <= 1'b0;
      done_reset    <= 1'b0;
      done_unmapped <= 1'b0;
    end else begin
      done          <= 1'b0;
      done_reset    <= 1'b0;
      done_unmapped <= 1'b0;
      if (!req_level) begin
        if (start && ack_side_in_reset) begin
          done       <= 1'b1;
          done_reset <= 1'b1;
        end else if (start && ready) begin
          req_level <= 1'b1;
        end
      end else if (ack_side_in_reset) begin
        req_level  <= 1'b0;
        done       <= 1'b1;
        done_reset <= 1'b1;
      end else if (ack_seen) begin
        req_level     <= 1'b0;
        done          <= 1'b1;
        done_unmapped <= ack_unmapped;
      end
    end
  end

  // Hold the request fields for the whole access
  always_ff @(posedge req_clk) begin
    if (start && !req_level) begin
      req_write <= start_write;
      req_addr  <= start_addr;
      req_wdata <= start_wdata;
    end
  end

  always_ff @(posedge req_clk) begin
    if (req_level && ack_seen) begin
      done_rdata <= ack_rdata;
    end
  end

  // Answering half
  typedef enum logic [1:0] {
    ANSWER_SETTLE,
    ANSWER_IDLE,
    ANSWER_ACCESS,
    ANSWER_ACK
  } answer_state_t;

  answer_state_t answer_state;

  // Leave reset through ANSWER_SETTLE, which waits for the request to drop,
  // so that a request raised before this side's reset is never executed.
  always_ff @(posedge ack_clk) begin
    if (ack_rst_q) begin
      answer_state <= ANSWER_SETTLE;
      ack_level    <= 1'b0;
    end else begin
      case (answer_state)
        ANSWER_SETTLE: begin
          if (!req_seen && !req_side_in_reset) begin
            answer_state <= ANSWER_IDLE;
          end
        end
        ANSWER_IDLE: begin
          if (req_seen && !req_side_in_reset) begin
            answer_state <= ANSWER_ACCESS;
          end
        end
        ANSWER_ACCESS: begin
          answer_state <= ANSWER_ACK;
          ack_level    <= 1'b1;
        end
        default: begin
          if (!req_seen || req_side_in_reset) begin
            answer_state <= ANSWER_SETTLE;
            ack_level    <= 1'b0;
          end
        end
      endcase
    end
  end

  assign acc_valid = (answer_state == ANSWER_ACCESS);

  // Capture the held request fields once the request is seen
  always_ff @(posedge ack_clk) begin
    if (answer_state == ANSWER_IDLE && req_seen) begin
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // Keep the answer without reset: it changes only in ANSWER_ACCESS, so it is
  // stable whenever the requesting side can still sample it.
  always_ff @(posedge ack_clk) begin
    if (answer_state == ANSWER_ACCESS) begin
      ack_rdata    <= acc_rdata;
      ack_unmapped <= acc_unmapped;
    end
  end

endmodule
