// Context bank pipeline

module fcx_ctx_bank (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,
  input  logic         sweeping,
  input  logic [7:0]   sweep_addr,

  // operation entering R
  input  logic         issue_valid,
  input  logic [3:0]   issue_kind,
  input  logic [15:0]  issue_rx_id,
  input  logic         issue_port,
  input  logic [3:0]   issue_slot,
  input  logic [23:0]  issue_arg,
  input  logic [127:0] arm_word,

  // hazard state for the next issue
  output logic         w_writer_next,
  output logic         d_writer_next,

  // SRAM port
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,

  // LOOKUP result or ABORT sweep, one fc_clk2 cycle
  output logic         rec_valid,
  output logic         rec_sweep,
  output logic [3:0]   rec_slot,
  output logic [3:0]   rec_code,
  output logic [63:0]  rec_host_addr,
  output logic [23:0]  rec_room,
  output logic [8:0]   rec_rx_id,

  // event, or a reservation given back
  output logic         event_valid,
  output logic [63:0]  event_data,
  output logic         event_release,

  // ring command finished, and the word of a READ while it is in D
  output logic         cmd_done,
  output logic         read_now,
  output logic [127:0] read_word,
  output logic         account_drop
);

  localparam logic [3:0] K_LOOKUP     = 4'd0;
  localparam logic [3:0] K_READ       = 4'd1;
  localparam logic [3:0] K_ARM        = 4'd2;
  localparam logic [3:0] K_ABORT      = 4'd3;
  localparam logic [3:0] K_ACCOUNT    = 4'd4;
  localparam logic [3:0] K_ERR_FLAG   = 4'd5;
  localparam logic [3:0] K_ERR_READ   = 4'd6;
  localparam logic [3:0] K_PORT_ERROR = 4'd7;
  localparam logic [3:0] K_ABORT_DONE = 4'd8;

  localparam logic [3:0] EVENT_COMPLETE   = 4'd1;
  localparam logic [3:0] EVENT_ERROR      = 4'd2;
  localparam logic [3:0] EVENT_ABORTED    = 4'd3;
  localparam logic [3:0] EVENT_PORT_ERROR = 4'd4;

  localparam logic [3:0] CODE_NOT_ARMED = 4'd3;
  localparam logic [3:0] CODE_PORT      = 4'd4;
  localparam logic [3:0] CODE_OFFSET    = 4'd5;
  localparam logic [3:0] CODE_OVERRUN   = 4'd6;
  localparam logic [3:0] CODE_COMPLETE  = 4'd8;
  localparam logic [3:0] CODE_IN_ERROR  = 4'd9;

  // Context word fields
  localparam int HOST_LSB     = 0;
  localparam int BURST_LSB    = 64;
  localparam int BYTES_LSB    = 88;
  localparam int VALID_BIT    = 112;
  localparam int PORT_BIT     = 113;
  localparam int ERROR_BIT    = 114;
  localparam int COMPLETE_BIT = 115;
  localparam int SEQ_LSB      = 116;

  // Stage registers
  logic         r_valid;
  logic [3:0]   r_kind;
  logic [15:0]  r_rx_id;
  logic         r_port;
  logic [3:0]   r_slot;
  logic [23:0]  r_arg;

  logic         d_valid;
  logic [3:0]   d_kind;
  logic [15:0]  d_rx_id;
  logic         d_port;
  logic [3:0]   d_slot;
  logic [23:0]  d_arg;

  logic         w_valid;
  logic [7:0]   w_addr;
  logic [127:0] w_word;

  // Operation classes
  function automatic logic reads_sram(input logic [3:0] kind);
    return (kind != K_ARM) && (kind != K_PORT_ERROR);
  endfunction

  function automatic logic writes_sram(input logic [3:0] kind);
    return (kind == K_ARM) || (kind == K_ABORT) || (kind == K_ACCOUNT) || (kind == K_ERR_FLAG);
  endfunction

  function automatic logic raises_event(input logic [3:0] kind);
    return (kind == K_ACCOUNT) || (kind == K_ERR_FLAG) || (kind == K_ERR_READ) || (kind == K_PORT_ERROR) || (kind == K_ABORT_DONE);
  endfunction

  // SRAM port: a read in R goes first, then the write waiting in W
  logic r_reads;
  logic w_writes;

  assign r_reads  = r_valid && reads_sram(r_kind);
  assign w_writes = w_valid && !r_reads;

  assign w_writer_next = (w_valid && r_reads) || (d_valid && writes_sram(d_kind));
  assign d_writer_next = r_valid && writes_sram(r_kind);

  always_comb begin
    if (sweeping) begin
      sram_ce    = !rst_q;
      sram_we    = !rst_q;
      sram_addr  = sweep_addr;
      sram_wdata = '0;
    end else begin
      sram_ce    = r_reads || w_valid;
      sram_we    = w_writes;
      sram_addr  = r_reads ? r_rx_id[8:1] : w_addr;
      sram_wdata = w_word;
    end
  end

  // R and D
  always_ff @(posedge clk) begin
    if (rst_q) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      r_valid <= issue_valid;
      d_valid <= r_valid;
    end
  end

  // Load the fields every cycle, so that the issue choice drives only the
  // field muxes and not an enable on every R flop. r_valid and d_valid
  // qualify them.
  always_ff @(posedge clk) begin
    r_kind  <= issue_kind;
    r_rx_id <= issue_rx_id;
    r_port  <= issue_port;
    r_slot  <= issue_slot;
    r_arg   <= issue_arg;
    d_kind  <= r_kind;
    d_rx_id <= r_rx_id;
    d_port  <= r_port;
    d_slot  <= r_slot;
    d_arg   <= r_arg;
  end

  // Forward the write waiting in W to D
  logic [127:0] word;
  logic [63:0]  host_addr;
  logic [23:0]  burst_len;
  logic [23:0]  bytes_rcvd;
  logic         ctx_valid;
  logic         ctx_port;
  logic         ctx_error;
  logic         ctx_complete;

  assign word         = (w_valid && w_addr == d_rx_id[8:1]) ? w_word : sram_rdata;
  assign host_addr    = word[HOST_LSB +: 64];
  assign burst_len    = word[BURST_LSB +: 24];
  assign bytes_rcvd   = word[BYTES_LSB +: 24];
  assign ctx_valid    = word[VALID_BIT];
  assign ctx_port     = word[PORT_BIT];
  assign ctx_error    = word[ERROR_BIT];
  assign ctx_complete = word[COMPLETE_BIT];

  // Operation arguments
  logic [23:0] ro;
  logic [11:0] length;
  logic [7:0]  seq_id;
  logic [3:0]  code;

  assign ro     = d_arg;
  assign length = d_arg[23:12];
  assign seq_id = d_arg[11:4];
  assign code   = d_arg[3:0];

  // Check a LOOKUP, lowest code first
  logic [3:0] lookup_code;

  always_comb begin
    if (!ctx_valid) begin
      lookup_code = CODE_NOT_ARMED;
    end else if (ctx_port != d_port) begin
      lookup_code = CODE_PORT;
    end else if (ro >= burst_len) begin
      lookup_code = CODE_OFFSET;
    end else if (ctx_complete) begin
      lookup_code = CODE_COMPLETE;
    end else if (ctx_error) begin
      lookup_code = CODE_IN_ERROR;
    end else begin
      lookup_code = 4'd0;
    end
  end

  // Apply the ACCOUNT rules
  logic [24:0] new_bytes;
  logic        overrun;
  logic        completes;
  logic        account_counts;

  assign new_bytes      = {1'b0, bytes_rcvd} + {13'd0, length};
  assign overrun        = new_bytes > {1'b0, burst_len};
  assign completes      = new_bytes == {1'b0, burst_len};
  assign account_counts = ctx_valid && !ctx_error;

  // Form the updated word
  logic [127:0] new_word;

  always_comb begin
    new_word = word;
    case (d_kind)
      K_ARM: begin
        new_word = arm_word;
      end
      K_ABORT: begin
        new_word[VALID_BIT] = 1'b0;
      end
      K_ERR_FLAG: begin
        new_word[ERROR_BIT] = 1'b1;
      end
      K_ACCOUNT: begin
        if (account_counts && overrun) begin
          new_word[ERROR_BIT] = 1'b1;
        end else if (account_counts) begin
          new_word[BYTES_LSB +: 24] = new_bytes[23:0];
          new_word[SEQ_LSB +: 8]    = seq_id;
          new_word[COMPLETE_BIT]    = completes;
        end
      end
      default: ;
    endcase
  end

  // Form the event of the operation leaving D
  logic        raise;
  logic [3:0]  event_kind;
  logic [3:0]  event_code;
  logic        event_port;
  logic [23:0] event_bytes;

  always_comb begin
    raise       = 1'b1;
    event_kind  = EVENT_ERROR;
    event_code  = code;
    event_port  = d_port;
    event_bytes = bytes_rcvd;
    case (d_kind)
      K_ACCOUNT: begin
        raise = account_counts && (overrun || completes);
        if (!overrun) begin
          event_kind  = EVENT_COMPLETE;
          event_code  = 4'd0;
          event_bytes = new_bytes[23:0];
        end else begin
          event_code = CODE_OVERRUN;
        end
      end
      K_PORT_ERROR: begin
        event_kind  = EVENT_PORT_ERROR;
        event_bytes = 24'd0;
      end
      K_ABORT_DONE: begin
        event_kind = EVENT_ABORTED;
        event_code = 4'd0;
        event_port = ctx_port;
      end
      default: ;
    endcase
  end

  // Classify the operation leaving D
  logic d_write;
  logic d_result;
  logic d_event;

  assign d_write  = d_valid && writes_sram(d_kind);
  assign d_result = d_valid && (d_kind == K_LOOKUP || d_kind == K_ABORT);
  assign d_event  = d_valid && raises_event(d_kind);

  // W: the updated word waits here until the port is free
  always_ff @(posedge clk) begin
    if (rst_q) begin
      w_valid <= 1'b0;
    end else if (d_write) begin
      w_valid <= 1'b1;
    end else if (w_writes) begin
      w_valid <= 1'b0;
    end
  end

  // Clock the wide registers only when they load
  logic w_clk;
  logic rec_clk;
  logic event_clk;

  fcx_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (d_write),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (w_clk)
  );

  fcx_clock_gate u_rec_gate (
    .clk       (clk),
    .enable    (d_result),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (rec_clk)
  );

  fcx_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (d_event),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge w_clk) begin
    w_addr <= d_rx_id[8:1];
    w_word <= new_word;
  end

  // Register results, events and command completion
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rec_valid     <= 1'b0;
      event_valid   <= 1'b0;
      event_release <= 1'b0;
      cmd_done      <= 1'b0;
      account_drop  <= 1'b0;
    end else begin
      rec_valid     <= d_result;
      event_valid   <= d_event && raise;
      event_release <= d_event && !raise;
      cmd_done      <= d_valid && (d_kind == K_ARM || d_kind == K_READ || d_kind == K_ABORT);
      account_drop  <= d_valid && (d_kind == K_ACCOUNT) && !ctx_valid;
    end
  end

  always_ff @(posedge rec_clk) begin
    rec_sweep     <= (d_kind == K_ABORT);
    rec_slot      <= d_slot;
    rec_code      <= lookup_code;
    rec_host_addr <= host_addr + {40'd0, ro};
    rec_room      <= burst_len - ro;
    rec_rx_id     <= d_rx_id[8:0];
  end

  // Register only the defined event fields
  logic [3:0]  event_kind_q;
  logic [3:0]  event_code_q;
  logic        event_port_q;
  logic [15:0] event_rx_id_q;
  logic [23:0] event_bytes_q;

  always_ff @(posedge event_clk) begin
    event_kind_q  <= event_kind;
    event_code_q  <= event_code;
    event_port_q  <= event_port;
    event_rx_id_q <= d_rx_id;
    event_bytes_q <= event_bytes;
  end

  assign event_data = {event_kind_q, event_code_q, event_port_q, 7'd0, event_rx_id_q, 8'd0, event_bytes_q};
  assign read_now   = d_valid && d_kind == K_READ;
  assign read_word  = word;

  // Rule 2 leaves at most one writer in R, D and W
  one_writer: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    !(d_valid && writes_sram(d_kind) && w_valid && !w_writes));
  writer_in_r_alone: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    !(r_valid && writes_sram(r_kind) && (w_valid || (d_valid && writes_sram(d_kind)))));
  writer_in_d_alone: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    !(d_valid && writes_sram(d_kind) && w_valid));

endmodule
