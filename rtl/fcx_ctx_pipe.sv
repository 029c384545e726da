// Context pipeline

module fcx_ctx_pipe (
  // fc_clk side
  input  logic             fc_clk,
  input  logic             fc_rst_q,
  input  logic             scan_en,
  input  logic [1:0]       lkp_valid,
  input  logic [1:0][8:0]  lkp_rx_id,
  input  logic [1:0][3:0]  lkp_slot,
  input  logic [1:0][23:0] lkp_ro,
  output logic             res_valid,
  output logic [3:0]       res_slot,
  output logic [3:0]       res_code,
  output logic [63:0]      res_host_addr,
  output logic [23:0]      res_room,
  output logic             acct_space,
  input  logic             acct_reserve,
  input  logic             op_valid,
  input  logic [1:0]       op_kind,
  input  logic [15:0]      op_rx_id,
  input  logic             op_port,
  input  logic [11:0]      op_len,
  input  logic [3:0]       op_code,
  input  logic [7:0]       op_seq_id,
  input  logic [3:0]       op_slot,
  output logic             err_done_valid,
  output logic [3:0]       err_done_slot,
  output logic             sweep_valid,
  output logic [8:0]       sweep_rx_id,
  output logic             fc2_up,

  // fc_clk2 side
  input  logic             fc_clk2,
  input  logic             fc2_rst_q,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [1:0]       cmd_op,
  input  logic [8:0]       cmd_rx_id,
  input  logic [127:0]     cmd_wdata,
  output logic             cmd_done,
  output logic [127:0]     cmd_rdata,
  output logic             evq_reserve,
  output logic             evq_release,
  input  logic             evq_space,
  output logic             evq_push,
  output logic [63:0]      evq_data,
  output logic             sweeping,
  output logic             account_drop
);

  localparam logic [1:0] OP_ACCOUNT    = 2'd0;
  localparam logic [1:0] OP_ERROR      = 2'd1;
  localparam logic [1:0] OP_PORT_ERROR = 2'd2;
  localparam logic [1:0] OP_ABORT_DONE = 2'd3;

  localparam logic [1:0] CMD_ARM   = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;
  localparam logic [1:0] CMD_ABORT = 2'd3;

  localparam logic [3:0] K_LOOKUP     = 4'd0;
  localparam logic [3:0] K_READ       = 4'd1;
  localparam logic [3:0] K_ARM        = 4'd2;
  localparam logic [3:0] K_ABORT      = 4'd3;
  localparam logic [3:0] K_ACCOUNT    = 4'd4;
  localparam logic [3:0] K_ERR_FLAG   = 4'd5;
  localparam logic [3:0] K_ERR_READ   = 4'd6;
  localparam logic [3:0] K_PORT_ERROR = 4'd7;
  localparam logic [3:0] K_ABORT_DONE = 4'd8;

  localparam int LOOKUP_WIDTH  = 37;
  localparam int ERROR_WIDTH   = 26;
  localparam int ACCOUNT_WIDTH = 30;

  // LOOKUP queue depths, proved exact in formal/. Port 0 goes first, so each
  // of its LOOKUPs leaves before the next one arrives. A port 1 LOOKUP can
  // wait a cycle behind port 0. If an fc_clk2 reset stops the pipeline then,
  // the next one joins it in the cycles before fc2_up falls.
  localparam int LOOKUP_DEPTH_PORT0 = 1;
  localparam int LOOKUP_DEPTH_PORT1 = 2;

  // Track the fc_clk2 edge from fc_clk
  // The toggle keeps running through an fc_clk2 reset, so the fc_clk side
  // keeps its phase. It stops only while the fc_clk side is in reset, and
  // everything that crosses is ignored until fc2_up is set again.
  logic fc2_toggle;
  logic tog_q;
  logic tog_qq;
  logic fc2_edge_next;
  logic take;

  always_ff @(posedge fc_clk2) begin
    if (fc_rst_q) begin
      fc2_toggle <= 1'b0;
    end else begin
      fc2_toggle <= !fc2_toggle;
    end
  end

  always_ff @(posedge fc_clk) begin
    if (fc_rst_q) begin
      tog_q  <= 1'b0;
      tog_qq <= 1'b0;
    end else begin
      tog_q  <= fc2_toggle;
      tog_qq <= tog_q;
    end
  end

  // Take data from fc_clk2 in the first fc_clk cycle after its edge
  assign fc2_edge_next = tog_q ^ tog_qq;
  assign take          = !fc2_edge_next;

  // fc_clk2 pipeline state, set on the fc_clk2 side below
  logic       pipe_up;
  logic [1:0] lookup_pop_q;
  logic       error_pop_q;
  logic       account_pop_q;
  logic       abort_pop_q;

  always_ff @(posedge fc_clk) begin
    if (fc_rst_q) begin
      fc2_up <= 1'b0;
    end else if (take) begin
      fc2_up <= pipe_up;
    end
  end

  // Drop everything queued while either side is down
  logic flush;

  assign flush = fc_rst_q || !fc2_up;

  // Register the egress operations on entry. They come from the far side
  // of the die and fan out to three queues.
  logic        op_q_valid;
  logic [1:0]  op_q_kind;
  logic [15:0] op_q_rx_id;
  logic        op_q_port;
  logic [11:0] op_q_len;
  logic [3:0]  op_q_code;
  logic [7:0]  op_q_seq_id;
  logic [3:0]  op_q_slot;

  always_ff @(posedge fc_clk) begin
    if (fc_rst_q) begin
      op_q_valid <= 1'b0;
    end else begin
      op_q_valid <= op_valid;
    end
  end

  always_ff @(posedge fc_clk) begin
    if (op_valid) begin
      op_q_kind   <= op_kind;
      op_q_rx_id  <= op_rx_id;
      op_q_port   <= op_port;
      op_q_len    <= op_len;
      op_q_code   <= op_code;
      op_q_seq_id <= op_seq_id;
      op_q_slot   <= op_slot;
    end
  end

  // LOOKUP queues, one a port
  logic [1:0]                   lookup_push;
  logic [1:0]                   lookup_pop;
  logic [1:0]                   lookup_head_valid;
  logic [1:0][LOOKUP_WIDTH-1:0] lookup_head;
  // No one reads the fill count, which only the proof watches.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0]              lookup_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                   bypass_taken;
  logic                         bypass_open;
  logic                         first_valid;
  logic                         first_bank;

  // A LOOKUP that arrives in the cycle ending on an fc_clk2 edge, with its
  // queue empty, goes straight into R. This saves an fc_clk2 cycle of the
  // frame's latency. The fc_clk2 side makes the same choice from the same
  // flops, so the LOOKUP is either taken there or queued here.
  assign bypass_open  = fc2_edge_next && fc2_up;
  assign first_valid  = lookup_head_valid[0] || lkp_valid[0];
  assign first_bank   = lookup_head_valid[0] ? lookup_head[0][28] : lkp_rx_id[0][0];

  assign bypass_taken[0] = bypass_open && lkp_valid[0] && !lookup_head_valid[0];
  assign bypass_taken[1] = bypass_open && lkp_valid[1] && !lookup_head_valid[1]
                           && !(first_valid && first_bank == lkp_rx_id[1][0]);

  for (genvar p = 0; p < 2; p++) begin : g_lookup
    localparam int DEPTH = (p == 0) ? LOOKUP_DEPTH_PORT0 : LOOKUP_DEPTH_PORT1;

    logic [$clog2(DEPTH + 1)-1:0] count;

    assign lookup_push[p]  = lkp_valid[p] && fc2_up && !bypass_taken[p];
    assign lookup_pop[p]   = take && lookup_pop_q[p];
    assign lookup_count[p] = 4'(count);

    fcx_ctx_queue #(
      .WIDTH (LOOKUP_WIDTH),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk        (fc_clk),
      .flush      (flush),
      .scan_en    (scan_en),
      .push       (lookup_push[p]),
      .push_data  ({lkp_rx_id[p], lkp_slot[p], lkp_ro[p]}),
      .pop        (lookup_pop[p]),
      .head_valid (lookup_head_valid[p]),
      .head_data  (lookup_head[p]),
      .count      (count)
    );
  end

  // Error queue, one entry a slot
  logic                   error_push;
  logic                   error_pop;
  logic                   error_head_valid;
  logic [ERROR_WIDTH-1:0] error_head;
  // ABORT_DONE follows push and pop counts, so no one reads the fill count.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]             error_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign error_push = op_q_valid && (op_q_kind == OP_ERROR || op_q_kind == OP_PORT_ERROR) && fc2_up;
  assign error_pop  = take && error_pop_q;

  fcx_ctx_queue #(
    .WIDTH (ERROR_WIDTH),
    .DEPTH (16)
  ) u_error_queue (
    .clk        (fc_clk),
    .flush      (flush),
    .scan_en    (scan_en),
    .push       (error_push),
    .push_data  ({op_q_kind == OP_PORT_ERROR, op_q_rx_id, op_q_port, op_q_code, op_q_slot}),
    .pop        (error_pop),
    .head_valid (error_head_valid),
    .head_data  (error_head),
    .count      (error_count)
  );

  always_ff @(posedge fc_clk) begin
    if (flush) begin
      err_done_valid <= 1'b0;
    end else begin
      err_done_valid <= error_pop;
    end
  end

  always_ff @(posedge fc_clk) begin
    if (error_pop) begin
      err_done_slot <= error_head[3:0];
    end
  end

  // Account queue and its reservations
  logic                     account_offer;
  logic                     account_push;
  logic                     account_pop;
  logic                     account_head_valid;
  logic [ACCOUNT_WIDTH-1:0] account_head;
  logic [2:0]               account_count;
  logic [2:0]               reserved;
  logic [2:0]               reserved_next;
  logic [2:0]               stale;

  // Reservations still open when fc_clk2 goes down belong to frames of the
  // old epoch. Their ACCOUNTs arrive in reservation order and are dropped.
  assign account_offer = op_q_valid && op_q_kind == OP_ACCOUNT;
  assign account_push  = account_offer && fc2_up && (stale == 3'd0);
  assign account_pop   = take && account_pop_q;
  assign reserved_next = reserved + {2'd0, acct_reserve} - {2'd0, account_offer};
  assign acct_space    = ({1'b0, reserved} + {1'b0, account_count}) < 4'd4;

  always_ff @(posedge fc_clk) begin
    if (fc_rst_q) begin
      reserved <= 3'd0;
      stale    <= 3'd0;
    end else begin
      reserved <= reserved_next;
      if (!fc2_up) begin
        stale <= reserved_next;
      end else if (account_offer && stale != 3'd0) begin
        stale <= stale - 3'd1;
      end
    end
  end

  fcx_ctx_queue #(
    .WIDTH (ACCOUNT_WIDTH),
    .DEPTH (4)
  ) u_account_queue (
    .clk        (fc_clk),
    .flush      (flush),
    .scan_en    (scan_en),
    .push       (account_push),
    .push_data  ({op_q_rx_id[8:0], op_q_port, op_q_len, op_q_seq_id}),
    .pop        (account_pop),
    .head_valid (account_head_valid),
    .head_data  (account_head),
    .count      (account_count)
  );

  // ABORT_DONE, behind every ACCOUNT and ERROR queued before it
  // Count pushes and pops of both queues and note the push counts when
  // ABORT_DONE arrives. It may leave once the pops have caught up.
  logic       abort_push;
  logic       abort_valid;
  logic [8:0] abort_rx_id;
  logic [2:0] account_pushes;
  logic [2:0] account_pops;
  logic [2:0] account_mark;
  logic [4:0] error_pushes;
  logic [4:0] error_pops;
  logic [4:0] error_mark;
  logic       abort_ready;

  assign abort_push  = op_q_valid && op_q_kind == OP_ABORT_DONE && fc2_up;
  assign abort_ready = abort_valid && account_pops == account_mark && error_pops == error_mark;

  always_ff @(posedge fc_clk) begin
    if (flush) begin
      account_pushes <= 3'd0;
      account_pops   <= 3'd0;
      error_pushes   <= 5'd0;
      error_pops     <= 5'd0;
    end else begin
      account_pushes <= account_pushes + {2'd0, account_push};
      account_pops   <= account_pops + {2'd0, account_pop};
      error_pushes   <= error_pushes + {4'd0, error_push};
      error_pops     <= error_pops + {4'd0, error_pop};
    end
  end

  always_ff @(posedge fc_clk) begin
    if (flush) begin
      abort_valid <= 1'b0;
    end else if (abort_push) begin
      abort_valid <= 1'b1;
    end else if (take && abort_pop_q) begin
      abort_valid <= 1'b0;
    end
  end

  always_ff @(posedge fc_clk) begin
    if (abort_push) begin
      abort_rx_id  <= op_q_rx_id[8:0];
      account_mark <= account_pushes;
      error_mark   <= error_pushes;
    end
  end

  // Return results and sweeps to fc_clk
  logic [1:0]       rec_valid;
  logic [1:0]       rec_sweep;
  logic [1:0][3:0]  rec_slot;
  logic [1:0][3:0]  rec_code;
  logic [1:0][63:0] rec_host_addr;
  logic [1:0][23:0] rec_room;
  logic [1:0][8:0]  rec_rx_id;
  logic             pick;
  logic             pick_result;
  logic             pick_sweep;
  logic             second_sent;

  // A record leaves in the first fc_clk cycle of the fc_clk2 cycle that
  // carries it. When both banks have one, bank 0's goes first and bank 1's
  // follows in the second fc_clk cycle, so the stream keeps pipeline order.
  assign pick        = fc2_edge_next || !rec_valid[0];
  assign pick_result = rec_valid[pick] && !rec_sweep[pick] && !(fc2_edge_next && second_sent);
  assign pick_sweep  = rec_valid[pick] && rec_sweep[pick] && !(fc2_edge_next && second_sent);

  always_ff @(posedge fc_clk) begin
    if (fc_rst_q) begin
      second_sent <= 1'b0;
    end else begin
      second_sent <= !fc2_edge_next && !rec_valid[0] && rec_valid[1];
    end
  end

  always_ff @(posedge fc_clk) begin
    if (fc_rst_q) begin
      res_valid   <= 1'b0;
      sweep_valid <= 1'b0;
    end else begin
      res_valid   <= pick_result;
      sweep_valid <= pick_sweep;
    end
  end

  // Load the fields every cycle, since res_valid and sweep_valid qualify
  // them, so the pick drives the field muxes and no enable tree
  always_ff @(posedge fc_clk) begin
    res_slot      <= rec_slot[pick];
    res_code      <= rec_code[pick];
    res_host_addr <= rec_host_addr[pick];
    res_room      <= rec_room[pick];
    sweep_rx_id   <= rec_rx_id[pick];
  end

  // Sweep both SRAMs after an fc_clk2 reset
  logic [7:0] sweep_addr;

  always_ff @(posedge fc_clk2) begin
    if (fc2_rst_q) begin
      sweeping   <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge fc_clk2) begin
    if (fc2_rst_q) begin
      pipe_up <= 1'b0;
    end else begin
      pipe_up <= !sweeping;
    end
  end

  // Candidates for stage R
  logic accept;
  logic from_fc;

  assign accept  = pipe_up && !fc2_rst_q;
  assign from_fc = accept && fc2_up;

  // LOOKUPs, from the queue head or straight from the port
  logic [1:0]       lookup_valid;
  logic [1:0][8:0]  lookup_rx_id;
  logic [1:0][3:0]  lookup_slot;
  logic [1:0][23:0] lookup_ro;

  for (genvar p = 0; p < 2; p++) begin : g_lookup_source
    assign lookup_valid[p] = from_fc && (lookup_head_valid[p] || lkp_valid[p]);
    assign lookup_rx_id[p] = lookup_head_valid[p] ? lookup_head[p][36:28] : lkp_rx_id[p];
    assign lookup_slot[p]  = lookup_head_valid[p] ? lookup_head[p][27:24] : lkp_slot[p];
    assign lookup_ro[p]    = lookup_head_valid[p] ? lookup_head[p][23:0] : lkp_ro[p];
  end

  // ERROR and PORT_ERROR
  logic        error_valid;
  logic        error_is_port;
  logic [15:0] error_rx_id;
  logic        error_port;
  logic [3:0]  error_code;
  logic [3:0]  error_slot;
  logic        error_flags;
  logic [3:0]  error_kind;

  assign error_valid   = from_fc && error_head_valid;
  assign error_is_port = error_head[25];
  assign error_rx_id   = error_head[24:9];
  assign error_port    = error_head[8];
  assign error_code    = error_head[7:4];
  assign error_slot    = error_head[3:0];
  assign error_flags   = !error_is_port && error_code >= 4'd4 && error_code <= 4'd7;

  always_comb begin
    if (error_is_port) begin
      error_kind = K_PORT_ERROR;
    end else if (error_flags) begin
      error_kind = K_ERR_FLAG;
    end else begin
      error_kind = K_ERR_READ;
    end
  end

  // ACCOUNT
  logic account_valid;

  assign account_valid = from_fc && account_head_valid;

  // ABORT_DONE, from the fc_clk side or raised here after an fc_clk reset
  logic       abort_pending;
  logic       abort_self;
  logic [8:0] abort_pending_rx_id;
  logic       fc_side_down;
  logic       done_valid;
  logic [8:0] done_rx_id;
  logic       done_discard;

  assign done_valid   = accept && (abort_self || (abort_pending && from_fc && abort_ready));
  assign done_rx_id   = abort_self ? abort_pending_rx_id : abort_rx_id;
  assign done_discard = from_fc && abort_ready && !abort_pending;

  // Ring command
  logic command_valid;
  logic command_reads;
  logic command_writes;
  logic [3:0] command_kind;

  // An ABORT also waits while the fc_clk side is down, since that side must
  // take its sweep and answer with ABORT_DONE.
  assign command_valid  = accept && cmd_valid && !(cmd_op == CMD_ABORT && (abort_pending || fc_side_down));
  assign command_reads  = (cmd_op != CMD_ARM);
  assign command_writes = (cmd_op != CMD_READ);

  always_comb begin
    case (cmd_op)
      CMD_ARM:  command_kind = K_ARM;
      CMD_READ: command_kind = K_READ;
      default:  command_kind = K_ABORT;
    endcase
  end

  // Issue into R, bank by bank

  // A LOOKUP goes first, port 0 before port 1. One event-raising operation
  // a cycle is chosen over both banks (ABORT_DONE, then ACCOUNT, then ERROR),
  // so events leave the two banks in different cycles. A ring command takes
  // what is left.
  logic [1:0]       w_writer_next;
  logic [1:0]       d_writer_next;
  logic [1:0]       write_blocked;
  logic [1:0]       lookup0_here;
  logic [1:0]       lookup1_here;
  logic [1:0]       lookup_here;
  logic             done_ok;
  logic             account_ok;
  logic             error_ok;
  logic             done_bank;
  logic             account_bank;
  logic             error_bank;
  logic             event_bank;
  logic             pick_done;
  logic             pick_account;
  logic             pick_error;
  logic             pick_event;
  logic [1:0]       take_lookup0;
  logic [1:0]       take_lookup1;
  logic [1:0]       take_done;
  logic [1:0]       take_account;
  logic [1:0]       take_error;
  logic [1:0]       take_command;
  logic [1:0]       issue_valid;
  logic [1:0][3:0]  issue_kind;
  logic [1:0][15:0] issue_rx_id;
  logic [1:0]       issue_port;
  logic [1:0][3:0]  issue_slot;
  logic [1:0][23:0] issue_arg;

  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    assign write_blocked[b] = w_writer_next[b] || d_writer_next[b];
    assign lookup0_here[b]  = lookup_valid[0] && lookup_rx_id[0][0] == 1'(b);
    assign lookup1_here[b]  = lookup_valid[1] && lookup_rx_id[1][0] == 1'(b);
    assign lookup_here[b]   = lookup0_here[b] || lookup1_here[b];
  end

  // Choose this cycle's event-raising operation
  assign done_bank    = done_rx_id[0];
  assign account_bank = account_head[21];
  assign error_bank   = error_rx_id[0];

  assign done_ok    = done_valid && evq_space && !lookup_here[done_bank] && !w_writer_next[done_bank];
  assign account_ok = account_valid && evq_space && !lookup_here[account_bank] && !write_blocked[account_bank];
  assign error_ok   = error_valid && evq_space && !lookup_here[error_bank]
                      && (error_is_port || (!w_writer_next[error_bank] && !(error_flags && d_writer_next[error_bank])));

  assign pick_done    = done_ok;
  assign pick_account = !done_ok && account_ok;
  assign pick_error   = !done_ok && !account_ok && error_ok;
  assign pick_event   = done_ok || account_ok || error_ok;
  assign event_bank   = done_ok ? done_bank : (account_ok ? account_bank : error_bank);

  for (genvar b = 0; b < 2; b++) begin : g_issue
    logic event_here;
    logic command_ok;

    assign event_here = pick_event && event_bank == 1'(b);
    assign command_ok = command_valid && cmd_rx_id[0] == 1'(b) && !lookup_here[b] && !event_here
                        && !(command_reads && w_writer_next[b]) && !(command_writes && write_blocked[b]);

    assign take_lookup0[b] = lookup0_here[b];
    assign take_lookup1[b] = !lookup0_here[b] && lookup1_here[b];
    assign take_done[b]    = pick_done && done_bank == 1'(b);
    assign take_account[b] = pick_account && account_bank == 1'(b);
    assign take_error[b]   = pick_error && error_bank == 1'(b);
    assign take_command[b] = command_ok;

    assign issue_valid[b] = lookup_here[b] || event_here || command_ok;

    always_comb begin
      issue_kind[b]  = command_kind;
      issue_rx_id[b] = {7'd0, cmd_rx_id};
      issue_port[b]  = 1'b0;
      issue_slot[b]  = 4'd0;
      issue_arg[b]   = 24'd0;
      if (lookup_here[b]) begin
        issue_kind[b]  = K_LOOKUP;
        issue_rx_id[b] = {7'd0, lookup_rx_id[take_lookup1[b]]};
        issue_port[b]  = take_lookup1[b];
        issue_slot[b]  = lookup_slot[take_lookup1[b]];
        issue_arg[b]   = lookup_ro[take_lookup1[b]];
      end else if (event_here && pick_done) begin
        issue_kind[b]  = K_ABORT_DONE;
        issue_rx_id[b] = {7'd0, done_rx_id};
      end else if (event_here && pick_account) begin
        issue_kind[b]  = K_ACCOUNT;
        issue_rx_id[b] = {7'd0, account_head[29:21]};
        issue_port[b]  = account_head[20];
        issue_arg[b]   = {account_head[19:8], account_head[7:0], 4'd0};
      end else if (event_here) begin
        issue_kind[b]  = error_kind;
        issue_rx_id[b] = error_rx_id;
        issue_port[b]  = error_port;
        issue_slot[b]  = error_slot;
        issue_arg[b]   = {20'd0, error_code};
      end
    end
  end

  assign cmd_ready   = |take_command;
  assign evq_reserve = pick_event;

  // Send the pops, which the fc_clk side applies once
  always_ff @(posedge fc_clk2) begin
    if (fc2_rst_q) begin
      lookup_pop_q  <= 2'b00;
      error_pop_q   <= 1'b0;
      account_pop_q <= 1'b0;
      abort_pop_q   <= 1'b0;
    end else begin
      lookup_pop_q[0] <= |take_lookup0 && lookup_head_valid[0];
      lookup_pop_q[1] <= |take_lookup1 && lookup_head_valid[1];
      error_pop_q     <= |take_error;
      account_pop_q   <= |take_account;
      abort_pop_q     <= (|take_done && !abort_self) || done_discard;
    end
  end

  // Keep one ABORT outstanding until its ABORT_DONE enters R. If the fc_clk
  // side goes down meanwhile, it has freed every frame of that RX_ID and
  // will send no ABORT_DONE, so raise it here.
  always_ff @(posedge fc_clk2) begin
    fc_side_down <= fc_rst_q || !fc2_up;
  end

  always_ff @(posedge fc_clk2) begin
    if (fc2_rst_q) begin
      abort_pending <= 1'b0;
      abort_self    <= 1'b0;
    end else if (|take_done) begin
      abort_pending <= 1'b0;
      abort_self    <= 1'b0;
    end else if (|take_command && cmd_op == CMD_ABORT) begin
      abort_pending <= 1'b1;
    end else if (abort_pending && fc_side_down) begin
      abort_self <= 1'b1;
    end
  end

  always_ff @(posedge fc_clk2) begin
    if (|take_command && cmd_op == CMD_ABORT) begin
      abort_pending_rx_id <= cmd_rx_id;
    end
  end

  // Bank pipelines and their SRAMs
  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [1:0][7:0]   sram_addr;
  logic [1:0][127:0] sram_wdata;
  logic [1:0][127:0] sram_rdata;
  logic [1:0]        bank_event_valid;
  logic [1:0][63:0]  bank_event_data;
  logic [1:0]        bank_event_release;
  logic [1:0]        bank_cmd_done;
  logic [1:0]        bank_read_now;
  logic [1:0][127:0] bank_read_word;
  logic [1:0]        bank_account_drop;

  fcx_ctx_bank u_bank_pipe0 (
    .clk           (fc_clk2),
    .rst_q         (fc2_rst_q),
    .scan_en       (scan_en),
    .sweeping      (sweeping),
    .sweep_addr    (sweep_addr),
    .issue_valid   (issue_valid[0]),
    .issue_kind    (issue_kind[0]),
    .issue_rx_id   (issue_rx_id[0]),
    .issue_port    (issue_port[0]),
    .issue_slot    (issue_slot[0]),
    .issue_arg     (issue_arg[0]),
    .arm_word      (cmd_wdata),
    .w_writer_next (w_writer_next[0]),
    .d_writer_next (d_writer_next[0]),
    .sram_ce       (sram_ce[0]),
    .sram_we       (sram_we[0]),
    .sram_addr     (sram_addr[0]),
    .sram_wdata    (sram_wdata[0]),
    .sram_rdata    (sram_rdata[0]),
    .rec_valid     (rec_valid[0]),
    .rec_sweep     (rec_sweep[0]),
    .rec_slot      (rec_slot[0]),
    .rec_code      (rec_code[0]),
    .rec_host_addr (rec_host_addr[0]),
    .rec_room      (rec_room[0]),
    .rec_rx_id     (rec_rx_id[0]),
    .event_valid   (bank_event_valid[0]),
    .event_data    (bank_event_data[0]),
    .event_release (bank_event_release[0]),
    .cmd_done      (bank_cmd_done[0]),
    .read_now      (bank_read_now[0]),
    .read_word     (bank_read_word[0]),
    .account_drop  (bank_account_drop[0])
  );

  fcx_ctx_bank u_bank_pipe1 (
    .clk           (fc_clk2),
    .rst_q         (fc2_rst_q),
    .scan_en       (scan_en),
    .sweeping      (sweeping),
    .sweep_addr    (sweep_addr),
    .issue_valid   (issue_valid[1]),
    .issue_kind    (issue_kind[1]),
    .issue_rx_id   (issue_rx_id[1]),
    .issue_port    (issue_port[1]),
    .issue_slot    (issue_slot[1]),
    .issue_arg     (issue_arg[1]),
    .arm_word      (cmd_wdata),
    .w_writer_next (w_writer_next[1]),
    .d_writer_next (d_writer_next[1]),
    .sram_ce       (sram_ce[1]),
    .sram_we       (sram_we[1]),
    .sram_addr     (sram_addr[1]),
    .sram_wdata    (sram_wdata[1]),
    .sram_rdata    (sram_rdata[1]),
    .rec_valid     (rec_valid[1]),
    .rec_sweep     (rec_sweep[1]),
    .rec_slot      (rec_slot[1]),
    .rec_code      (rec_code[1]),
    .rec_host_addr (rec_host_addr[1]),
    .rec_room      (rec_room[1]),
    .rec_rx_id     (rec_rx_id[1]),
    .event_valid   (bank_event_valid[1]),
    .event_data    (bank_event_data[1]),
    .event_release (bank_event_release[1]),
    .cmd_done      (bank_cmd_done[1]),
    .read_now      (bank_read_now[1]),
    .read_word     (bank_read_word[1]),
    .account_drop  (bank_account_drop[1])
  );

  fcx_sram_256x128 u_ctx_bank0 (
    .clk          (fc_clk2),
    .chip_enable  (sram_ce[0]),
    .write_enable (sram_we[0]),
    .addr         (sram_addr[0]),
    .write_data   (sram_wdata[0]),
    .read_data    (sram_rdata[0])
  );

  fcx_sram_256x128 u_ctx_bank1 (
    .clk          (fc_clk2),
    .chip_enable  (sram_ce[1]),
    .write_enable (sram_we[1]),
    .addr         (sram_addr[1]),
    .write_data   (sram_wdata[1]),
    .read_data    (sram_rdata[1])
  );

  // Merge events, command completion and drops

  // Event-raising operations enter R one a cycle, so at most one bank has an
  // event here in any cycle.
  assign evq_push     = |bank_event_valid;
  assign evq_data     = bank_event_valid[0] ? bank_event_data[0] : bank_event_data[1];
  assign evq_release  = |bank_event_release;
  assign cmd_done     = |bank_cmd_done;
  assign account_drop = |bank_account_drop;

  // Hold a READ's word in one register for both banks, since one ring
  // command runs at a time
  logic read_clk;

  fcx_clock_gate u_read_gate (
    .clk       (fc_clk2),
    .enable    (|bank_read_now),
    .rst_q     (fc2_rst_q),
    .test_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cmd_rdata <= bank_read_now[0] ? bank_read_word[0] : bank_read_word[1];
  end

  // The egress keeps to its reservations and to one ABORT_DONE at a time
  account_reserved: assert property (@(posedge fc_clk) disable iff (fc_rst_q !== 1'b0)
    !(account_offer && reserved == 3'd0 && !acct_reserve));
  one_abort_done: assert property (@(posedge fc_clk) disable iff (flush !== 1'b0)
    !(abort_push && abort_valid && !(take && abort_pop_q)));

  one_event: assert property (@(posedge fc_clk2) disable iff (fc2_rst_q !== 1'b0)
    !(bank_event_valid[0] && bank_event_valid[1]));

endmodule
