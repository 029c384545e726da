// Register ring node

module fcx_ring_node (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // fc_clk register bank
  input  logic        fc_clk,
  input  logic        fc_rst_q,
  output logic        fc_acc_valid,
  output logic        fc_acc_write,
  output logic [7:0]  fc_acc_addr,
  output logic [31:0] fc_acc_wdata,
  input  logic [31:0] fc_acc_rdata,
  input  logic        fc_acc_unmapped,

  // fc_clk2 register bank
  input  logic        fc_clk2,
  input  logic        fc2_rst_q,
  output logic        fc2_acc_valid,
  output logic        fc2_acc_write,
  output logic [7:0]  fc2_acc_addr,
  output logic [31:0] fc2_acc_wdata,
  input  logic [31:0] fc2_acc_rdata,
  input  logic        fc2_acc_unmapped
);

  localparam logic [7:0] CMD_READ      = 8'h01;
  localparam logic [7:0] CMD_WRITE     = 8'h02;
  localparam logic [7:0] RSP_UNMAPPED  = 8'hc3;
  localparam logic [7:0] PAGE_FC       = 8'h00;
  localparam logic [7:0] PAGE_FC2      = 8'h01;
  localparam logic [15:0] ADDR_DROPS   = 16'h0200;

  typedef enum logic [1:0] {
    MODE_FORWARD,
    MODE_CONSUME,
    MODE_DROP
  } packet_mode_t;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_COLLECT,
    NODE_ACCESS,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  // Input register and byte position
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Frame packets by counting bytes from reset
  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_position <= 3'd0;
    end else if (in_valid) begin
      in_position <= in_position + 3'd1;
    end
  end

  // Packet decision at byte 0
  // Byte 0 leaves two cycles after it arrives, while its command byte is
  // still at the pins. The decision therefore takes the command's request bit
  // straight from ring_in_data, which has most of the cycle to settle.
  node_state_t  node_state;
  packet_mode_t packet_mode;
  packet_mode_t byte_mode;
  packet_mode_t first_mode;
  logic         first_byte;
  logic         is_request;
  logic         busy;

  assign busy       = (node_state != NODE_IDLE);
  assign first_byte = in_valid && (in_position == 3'd0);
  assign is_request = !ring_in_data[7];

  always_comb begin
    if (busy) begin
      first_mode = MODE_DROP;
    end else if (is_request && in_data == 8'd0) begin
      first_mode = MODE_CONSUME;
    end else begin
      first_mode = MODE_FORWARD;
    end
  end

  assign byte_mode = first_byte ? first_mode : packet_mode;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      packet_mode <= MODE_DROP;
    end else if (first_byte) begin
      packet_mode <= first_mode;
    end
  end

  // Count dropped packets
  logic [31:0] drops;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drops <= '0;
    end else if (first_byte && busy) begin
      drops <= drops + 32'd1;
    end
  end

  // Collect a request for this node
  logic [7:0]  request_command;
  logic [15:0] request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (node_state == NODE_COLLECT && in_valid) begin
      case (in_position)
        3'd1: request_command <= in_data;
        3'd2: request_addr[15:8] <= in_data;
        3'd3: request_addr[7:0] <= in_data;
        3'd4: request_data[31:24] <= in_data;
        3'd5: request_data[23:16] <= in_data;
        3'd6: request_data[15:8] <= in_data;
        3'd7: request_data[7:0] <= in_data;
        default: ;
      endcase
    end
  end

  // Access the register banks
  logic        known_command;
  logic        is_write;
  logic        to_fc;
  logic        to_fc2;
  logic        to_drops;
  logic        fc_ready;
  logic        fc_done;
  logic        fc_done_reset;
  logic        fc_done_unmapped;
  logic [31:0] fc_done_rdata;
  logic        fc2_ready;
  logic        fc2_done;
  logic        fc2_done_reset;
  logic        fc2_done_unmapped;
  logic [31:0] fc2_done_rdata;
  logic        start_fc;
  logic        start_fc2;
  logic        link_done;
  logic        link_reset;
  logic        link_unmapped;
  logic [31:0] link_rdata;

  assign known_command = (request_command == CMD_READ) || (request_command == CMD_WRITE);
  assign is_write      = (request_command == CMD_WRITE);
  assign to_fc         = known_command && (request_addr[15:8] == PAGE_FC);
  assign to_fc2        = known_command && (request_addr[15:8] == PAGE_FC2);
  assign to_drops      = known_command && (request_addr == ADDR_DROPS);
  assign start_fc      = (node_state == NODE_ACCESS) && to_fc && fc_ready;
  assign start_fc2     = (node_state == NODE_ACCESS) && to_fc2 && fc2_ready;

  fcx_handshake u_fc_link (
    .req_clk       (clk),
    .req_rst_q     (rst_q),
    .start         (start_fc),
    .start_write   (is_write),
    .start_addr    (request_addr[7:0]),
    .start_wdata   (request_data),
    .ready         (fc_ready),
    .done          (fc_done),
    .done_reset    (fc_done_reset),
    .done_unmapped (fc_done_unmapped),
    .done_rdata    (fc_done_rdata),
    .ack_clk       (fc_clk),
    .ack_rst_q     (fc_rst_q),
    .acc_valid     (fc_acc_valid),
    .acc_write     (fc_acc_write),
    .acc_addr      (fc_acc_addr),
    .acc_wdata     (fc_acc_wdata),
    .acc_rdata     (fc_acc_rdata),
    .acc_unmapped  (fc_acc_unmapped)
  );

  fcx_handshake u_fc2_link (
    .req_clk       (clk),
    .req_rst_q     (rst_q),
    .start         (start_fc2),
    .start_write   (is_write),
    .start_addr    (request_addr[7:0]),
    .start_wdata   (request_data),
    .ready         (fc2_ready),
    .done          (fc2_done),
    .done_reset    (fc2_done_reset),
    .done_unmapped (fc2_done_unmapped),
    .done_rdata    (fc2_done_rdata),
    .ack_clk       (fc_clk2),
    .ack_rst_q     (fc2_rst_q),
    .acc_valid     (fc2_acc_valid),
    .acc_write     (fc2_acc_write),
    .acc_addr      (fc2_acc_addr),
    .acc_wdata     (fc2_acc_wdata),
    .acc_rdata     (fc2_acc_rdata),
    .acc_unmapped  (fc2_acc_unmapped)
  );

  assign link_done     = fc_done || fc2_done;
  assign link_reset    = fc_done ? fc_done_reset : fc2_done_reset;
  assign link_unmapped = fc_done ? fc_done_unmapped : fc2_done_unmapped;
  assign link_rdata    = fc_done ? fc_done_rdata : fc2_done_rdata;

  // Build the response
  logic [7:0]  response_code;
  logic [31:0] response_data;
  logic [2:0]  send_index;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      node_state <= NODE_IDLE;
      send_index <= 3'd0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (first_byte && first_mode == MODE_CONSUME) begin
            node_state <= NODE_COLLECT;
          end
        end
        NODE_COLLECT: begin
          if (in_valid && in_position == 3'd7) begin
            node_state <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          if (start_fc || start_fc2) begin
            node_state <= NODE_WAIT;
          end else if (!to_fc && !to_fc2) begin
            node_state <= NODE_SEND;
          end
        end
        NODE_WAIT: begin
          if (link_done) begin
            node_state <= NODE_SEND;
          end
        end
        default: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd7) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (node_state == NODE_ACCESS && !to_fc && !to_fc2) begin
      if (to_drops) begin
        response_code <= 8'h80 | request_command;
        response_data <= is_write ? 32'd0 : drops;
      end else begin
        response_code <= RSP_UNMAPPED;
        response_data <= 32'd0;
      end
    end else if (node_state == NODE_WAIT && link_done) begin
      if (link_reset) begin
        response_code <= 8'hc0 | request_command;
        response_data <= 32'd0;
      end else if (link_unmapped) begin
        response_code <= RSP_UNMAPPED;
        response_data <= 32'd0;
      end else begin
        response_code <= 8'h80 | request_command;
        response_data <= is_write ? 32'd0 : link_rdata;
      end
    end
  end

  // Send a response byte or pass a byte on
  logic [7:0] response_byte;

  always_comb begin
    case (send_index)
      3'd0: response_byte = 8'd0;
      3'd1: response_byte = response_code;
      3'd2: response_byte = request_addr[15:8];
      3'd3: response_byte = request_addr[7:0];
      3'd4: response_byte = response_data[31:24];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (node_state == NODE_SEND) || (in_valid && byte_mode == MODE_FORWARD);
    end
  end

  always_ff @(posedge clk) begin
    if (node_state == NODE_SEND) begin
      ring_out_data <= response_byte;
    end else if (first_byte && is_request && in_data != 8'd0) begin
      ring_out_data <= in_data - 8'd1;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
