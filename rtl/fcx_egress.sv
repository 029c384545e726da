// Egress

module fcx_egress #(
  parameter int LINE_BITS        = 128,
  parameter int LINE_NUMBER_BITS = 7,
  parameter int BANK_PAIRS       = 4,
  parameter int WRITE_ENTRIES    = 3,
  parameter int FIFO_ENTRIES     = 8,
  localparam int BANK_BITS       = $clog2(2 * BANK_PAIRS)
) (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,
  input  logic         fc2_up,

  // frames ended on the ingress ports and ready for egress
  input  logic [1:0]         end_queue,
  input  logic [1:0][2:0]    end_slot,
  input  logic [1:0][12:0]   end_len,
  input  logic [1:0][7:0]    end_lines,
  input  logic [1:0][15:0]   end_rx_id,
  input  logic [1:0][7:0]    end_seq_id,

  // lines still in the port write buffers
  input  logic [1:0][WRITE_ENTRIES-1:0]                       tag_valid,
  input  logic [1:0][WRITE_ENTRIES-1:0][2:0]                  tag_slot,
  input  logic [1:0][WRITE_ENTRIES-1:0][LINE_NUMBER_BITS-1:0] tag_line,
  input  logic                                                grant_valid,
  input  logic [3:0]                                          grant_slot,
  input  logic [LINE_NUMBER_BITS-1:0]                         grant_line,
  input  logic                                                grant_next_valid,
  input  logic [3:0]                                          grant_next_slot,
  input  logic [LINE_NUMBER_BITS-1:0]                         grant_next_line,

  // bank reads
  output logic                 read_req,
  output logic [BANK_BITS-1:0] read_bank,
  output logic [7:0]           read_addr,
  output logic                 read_bypass,
  input  logic                 bus_valid,
  input  logic [127:0]         bus_data,

  // slot managers
  output logic [2:0]         look_slot,
  input  logic [1:0]         look_dead,
  input  logic [1:0]         look_res_done,
  input  logic [1:0][63:0]   look_host_addr,
  input  logic [1:0][23:0]   look_room,
  input  logic [1:0][3:0]    look_code,
  input  logic [1:0]         abort_member,
  output logic         start_valid,
  output logic [3:0]   start_slot,
  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic         drop_valid,
  output logic [3:0]   drop_slot,
  input  logic [1:0]         err_push,
  input  logic [1:0]         err_port_error,
  input  logic [1:0][3:0]    err_code,
  input  logic [1:0][15:0]   err_rx_id,
  input  logic [1:0][7:0]    err_seq_id,
  input  logic [1:0][2:0]    err_slot,
  output logic [1:0]         err_credit,

  // context pipeline
  input  logic         res_valid,
  input  logic [3:0]   res_slot,
  input  logic [3:0]   res_code,
  input  logic [63:0]  res_host_addr,
  input  logic [23:0]  res_room,
  input  logic         sweep_valid,
  input  logic [8:0]   sweep_rx_id,
  input  logic         acct_space,
  output logic         acct_reserve,
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [15:0]  op_rx_id,
  output logic         op_port,
  output logic [11:0]  op_len,
  output logic [3:0]   op_code,
  output logic [7:0]   op_seq_id,
  output logic [3:0]   op_slot,

  // write cache
  output logic         wc_valid,
  input  logic         wc_ready,
  output logic [63:0]  wc_addr,
  output logic [127:0] wc_data,
  output logic [15:0]  wc_byte_en
);

  // A line of two halves takes the read bus for two cycles, and the FIFO
  // holds halves.
  localparam int HALVES    = LINE_BITS / 128;
  localparam int STEP_BITS = $clog2(3 * HALVES + 1);

  // FIFO tags
  // A power-of-two FIFO wraps its tags by truncation, and its sequence tag
  // keeps a spare top bit, because the egress proof compares it with
  // release 1.3's. Any other entry count wraps them by a subtraction.
  localparam int TAG_BITS     = $clog2(FIFO_ENTRIES);
  localparam int FREE_BITS    = $clog2(FIFO_ENTRIES + 1);
  localparam bit TAG_WRAP     = 2 ** TAG_BITS != FIFO_ENTRIES;
  localparam int SEQ_TAG_BITS = TAG_WRAP ? TAG_BITS : TAG_BITS + 1;

  localparam logic [1:0] OP_ACCOUNT    = 2'd0;
  localparam logic [1:0] OP_ERROR      = 2'd1;
  localparam logic [1:0] OP_PORT_ERROR = 2'd2;
  localparam logic [1:0] OP_ABORT_DONE = 2'd3;

  localparam logic [1:0] FMT_IDLE  = 2'd0;
  localparam logic [1:0] FMT_WAIT  = 2'd1;
  localparam logic [1:0] FMT_SEND  = 2'd2;
  localparam logic [1:0] FMT_DRAIN = 2'd3;

  typedef struct packed {
    logic [3:0]  slot;
    logic [11:0] len;
    logic [7:0]  lines;
    logic [8:0]  rx_id;
    logic [7:0]  seq_id;
  } frame_t;

  typedef struct packed {
    logic [3:0]  slot;
    logic [11:0] len;
    logic [8:0]  rx_id;
    logic [7:0]  seq_id;
  } retire_t;

  // frame queue
  frame_t       queue_q [16];
  logic [15:0]  queue_wr_q;
  logic [3:0]   queue_seq_q;
  logic [3:0]   queue_fmt_q;
  logic [4:0]   seq_count_q;
  logic [4:0]   fmt_count_q;
  frame_t       push_frame [2];
  frame_t       arriving;
  logic         arriving_valid;
  logic [3:0]   seq_stored_slot;
  logic [7:0]   seq_stored_lines;
  logic [7:0]   seq_stored_count;
  frame_t       fmt_stored;

  // sequencer
  logic         seq_active_q;
  logic [3:0]   seq_slot_q;
  logic [7:0]   seq_left_q;
  logic [LINE_NUMBER_BITS-1:0] seq_line_q [3];
  logic [1:0]   seq_ahead_q;
  logic [SEQ_TAG_BITS-1:0] seq_tag_q;
  logic [SEQ_TAG_BITS-1:0] seq_tag_next;
  logic         seq_odd_q;
  logic [FREE_BITS-1:0] fifo_free_q;
  logic [FREE_BITS-1:0] fifo_free_next [2 ** STEP_BITS];
  logic         seq_load_stored;
  logic         seq_load_arriving;
  logic [2:0]   active_ok;
  logic [2:0]   active_bypass;
  logic         arriving_ok;
  logic         arriving_bypass;
  logic [1:0]   pick;
  logic [LINE_NUMBER_BITS-1:0] pick_line;
  logic         pick_bypass;
  logic         pick_high;
  logic [TAG_BITS-1:0] pick_tag;
  logic         issue;
  logic         read_open;
  logic         read_gap_q;
  logic [2:0]   issued_mask;
  logic [1:0]   step;
  logic [1:0]   ahead_next;
  logic [LINE_NUMBER_BITS-1:0] line_plus [6];
  logic [LINE_NUMBER_BITS-1:0] line_next [3];
  logic [7:0]   left_minus [4];
  logic [7:0]   left_next;
  logic [7:0]   arriving_count;
  logic [7:0]   arriving_left;
  logic         arriving_more;
  logic         arriving_halves;
  logic [STEP_BITS-1:0] step_halves [4];
  logic [STEP_BITS-1:0] half_step;
  logic [STEP_BITS-1:0] fifo_step;

  // prefetch FIFO
  logic [TAG_BITS-1:0] tag_d_q [4];
  logic [3:0]   tag_valid_d_q;
  logic [4:0]   high_d_q;
  logic [TAG_BITS-1:0] high_tag_q;
  logic [FIFO_ENTRIES-1:0] fifo_valid_q;
  logic [127:0] fifo_data [FIFO_ENTRIES];
  logic [FIFO_ENTRIES-1:0] fifo_read_q;
  logic         fifo_head_valid;
  logic [127:0] fifo_head;
  logic         consume;

  // formatter
  logic [1:0]   fmt_state_q;
  retire_t      fmt_q;
  frame_t       fmt_frame;
  logic         fmt_load;
  logic         look_ok_q;
  logic         look_dead_q;
  logic [63:0]  look_host_q;
  logic [23:0]  look_room_q;
  logic [3:0]   look_code_q;
  logic         doomed_q;
  logic         sweep_hit;
  logic         snoop;
  logic         prep_q;
  logic         ok_q;
  logic         extra_q;
  logic [3:0]   shift_q;
  logic [15:0]  first_mask_q;
  logic [15:0]  last_mask_q;
  logic [51:0]  addr_high_q;
  logic [51:0]  addr_high_next_q;
  logic [7:0]   addr_low_q;
  logic         addr_step_q;
  logic [5:0]   addr_block_ones_q;
  logic [5:0]   addr_load_ones;
  logic [5:0]   addr_next_ones;
  logic [6:0]   addr_block_carry;
  logic [50:0]  addr_ones;
  logic [7:0]   lines_left_q;
  logic         first_q;
  logic [63:0]  prep_host;
  logic [23:0]  prep_room;
  logic [3:0]   prep_code;
  logic [4:0]   prep_tail;
  logic         look_ready;
  logic         look_sel_q;
  logic         prep_ok;
  logic [3:0]   prep_end;
  logic [15:0]  prep_first;
  logic [15:0]  prep_last;
  logic         cur_ok;
  logic         cur_extra;
  logic [3:0]   cur_shift;
  logic [15:0]  cur_first;
  logic [15:0]  cur_last;
  logic [59:0]  cur_addr;
  logic [127:0] prev_q;
  logic         prev_clk;

  logic         out_free;
  logic         beat_room;
  logic         beat;
  logic         beat_first;
  logic         beat_last;
  logic [255:0] beat_pair;
  logic [255:0] beat_shifted;
  logic [15:0]  beat_be;
  logic [127:0] beat_data;
  logic         wc_last_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic [59:0]  skid_addr_q;
  logic [127:0] skid_data_q;
  logic [15:0]  skid_be_q;
  logic         fmt_pop;
  logic         drain_done;
  logic         accepted_last;

  retire_t      wc_retire_q;
  retire_t      skid_retire_q;

  // operations
  logic         acct_req_q;
  retire_t      acct_retire_q;
  logic         abort_pend_q;
  logic [1:0]   abort_age_q;
  logic [8:0]   abort_rx_id_q;
  logic         abort_ready;
  logic [1:0]   err_valid_q;
  logic [1:0]   err_port_error_q;
  logic [3:0]   err_code_q [2];
  logic [15:0]  err_rx_id_q [2];
  logic [7:0]   err_seq_id_q [2];
  logic [2:0]   err_slot_q [2];
  logic         grant_acct;
  logic         grant_abort;
  logic [1:0]   grant_err;

  // queue the frames
  // Frames enter in the order of their last words, port 0 first. The write
  // pointer is one-hot so that two frames can be written in one cycle
  // without an adder on the write enables.
  for (genvar p = 0; p < 2; p++) begin : g_push
    assign push_frame[p].slot   = {p[0], end_slot[p]};
    assign push_frame[p].len    = end_len[p][11:0];
    assign push_frame[p].lines  = end_lines[p];
    assign push_frame[p].rx_id  = end_rx_id[p][8:0];
    assign push_frame[p].seq_id = end_seq_id[p];
  end

  for (genvar i = 0; i < 16; i++) begin : g_queue
    logic   write_first;
    logic   write_second;
    logic   entry_clk;
    frame_t entry_q;

    assign write_first  = end_queue[0] & queue_wr_q[i];
    assign write_second = end_queue[1] & (end_queue[0] ? queue_wr_q[(i + 15) % 16] : queue_wr_q[i]);

    fcx_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first | write_second),
      .rst_q     (rst_q),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_first) begin
        entry_q <= push_frame[0];
      end else begin
        entry_q <= push_frame[1];
      end
    end

    assign queue_q[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_wr_q <= 16'd1;
    end else if (end_queue == 2'b11) begin
      queue_wr_q <= {queue_wr_q[13:0], queue_wr_q[15:14]};
    end else if (end_queue != 2'b00) begin
      queue_wr_q <= {queue_wr_q[14:0], queue_wr_q[15]};
    end
  end

  // pass a frame that finds the queue empty
  // A frame that arrives at an empty queue goes straight to the sequencer
  // and the formatter, which saves a cycle of latency.
  assign arriving       = end_queue[0] ? push_frame[0] : push_frame[1];
  assign arriving_valid = |end_queue;
  assign seq_stored_slot  = queue_q[queue_seq_q].slot;
  assign seq_stored_lines = queue_q[queue_seq_q].lines;
  assign fmt_stored     = queue_q[queue_fmt_q];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_seq_q <= 4'd0;
      queue_fmt_q <= 4'd0;
      seq_count_q <= 5'd0;
      fmt_count_q <= 5'd0;
    end else begin
      if (seq_load_stored || seq_load_arriving) begin
        queue_seq_q <= queue_seq_q + 4'd1;
      end
      if (fmt_pop) begin
        queue_fmt_q <= queue_fmt_q + 4'd1;
      end
      seq_count_q <= seq_count_q + {4'd0, end_queue[0]} + {4'd0, end_queue[1]} - {4'd0, seq_load_stored | seq_load_arriving};
      fmt_count_q <= fmt_count_q + {4'd0, end_queue[0]} + {4'd0, end_queue[1]} - {4'd0, fmt_pop};
    end
  end

  // choose the next read
  // A read chosen in this cycle reaches its bank two cycles later, through
  // the request register here and the address register at the pair. So a
  // line is read once it leaves its port's write buffer in this cycle or
  // the next. No read goes to the bank that the next cycle's grant writes,
  // except that of the granted line, which the pair takes from its write
  // register.
  assign seq_load_stored   = ~seq_active_q & (seq_count_q != 5'd0);
  assign seq_load_arriving = ~seq_active_q & (seq_count_q == 5'd0) & arriving_valid;

  // count the lines to read
  // A frame's length is kept in halves for the formatter, and a line of two
  // halves is read whole.
  assign seq_stored_count = (HALVES > 1) ? 8'(seq_stored_lines[7:1]) + 8'(seq_stored_lines[0]) : seq_stored_lines;
  assign arriving_count   = (HALVES > 1) ? 8'(arriving.lines[7:1]) + 8'(arriving.lines[0]) : arriving.lines;
  assign arriving_halves  = arriving.lines != 8'd1;

  // leave the read bus its second cycle
  // A line in halves holds the bus for two cycles, so no read is issued in
  // the cycle after a read.
  assign read_open = (HALVES > 1) ? ~read_gap_q : 1'b1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_gap_q <= 1'b0;
    end else begin
      read_gap_q <= issue;
    end
  end

  for (genvar d = 0; d < 3; d++) begin : g_active
    logic in_buffer;
    logic granted;
    logic next_hit;
    logic bank_busy;

    // search both write buffers
    always_comb begin
      logic [1:0] in_port;
      in_port = 2'b00;
      for (int p = 0; p < 2; p++) begin
        for (int e = 0; e < WRITE_ENTRIES; e++) begin
          if (tag_valid[p][e] && tag_slot[p][e] == seq_slot_q[2:0] && tag_line[p][e] == seq_line_q[d]) begin
            in_port[p] = 1'b1;
          end
        end
      end
      in_buffer = in_port[seq_slot_q[3]];
    end

    assign granted   = grant_valid & (grant_slot == seq_slot_q) & (grant_line == seq_line_q[d]);
    assign next_hit  = grant_next_valid & (grant_next_slot == seq_slot_q) & (grant_next_line == seq_line_q[d]);
    assign bank_busy = grant_next_valid & (grant_next_line[BANK_BITS-1:0] == seq_line_q[d][BANK_BITS-1:0]) & ~next_hit;

    // A candidate needs FIFO room for its own halves and for those of the
    // lines before it.
    assign active_bypass[d] = next_hit;
    assign active_ok[d]     = seq_active_q & (seq_left_q > 8'(d)) & (fifo_free_q > 4'(HALVES * (d + 1) - 1)) &
                              (~in_buffer | granted | next_hit) & ~bank_busy & read_open;
  end

  always_comb begin
    logic in_buffer;
    logic granted;
    in_buffer = 1'b0;
    for (int e = 0; e < WRITE_ENTRIES; e++) begin
      if (tag_valid[arriving.slot[3]][e] && tag_slot[arriving.slot[3]][e] == arriving.slot[2:0] &&
          tag_line[arriving.slot[3]][e] == '0) begin
        in_buffer = 1'b1;
      end
    end
    granted         = grant_valid & (grant_slot == arriving.slot) & (grant_line == '0);
    arriving_bypass = grant_next_valid & (grant_next_slot == arriving.slot) & (grant_next_line == '0);
    arriving_ok     = seq_load_arriving & ((HALVES > 1) ? (fifo_free_q > 4'd1) : (fifo_free_q != 4'd0)) &
                      (~in_buffer | granted | arriving_bypass) &
                      ~(grant_next_valid & (grant_next_line[BANK_BITS-1:0] == '0) & ~arriving_bypass) & read_open;
  end

  always_comb begin
    issue = 1'b1;
    pick  = 2'd0;
    if (active_ok[0] || arriving_ok) begin
      pick = 2'd0;
    end else if (active_ok[1] && !seq_ahead_q[0]) begin
      pick = 2'd1;
    end else if (active_ok[2] && !seq_ahead_q[1]) begin
      pick = 2'd2;
    end else begin
      issue = 1'b0;
    end
  end

  // register the read request
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_req <= 1'b0;
    end else begin
      read_req <= issue;
    end
  end

  always_comb begin
    case (pick)
      2'd1: begin
        pick_line   = seq_line_q[1];
        pick_bypass = active_bypass[1];
      end
      2'd2: begin
        pick_line   = seq_line_q[2];
        pick_bypass = active_bypass[2];
      end
      default: begin
        pick_line   = seq_line_q[0];
        pick_bypass = active_bypass[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank   <= seq_active_q ? pick_line[BANK_BITS-1:0] : '0;
      read_addr   <= seq_active_q ? {seq_slot_q, pick_line[LINE_NUMBER_BITS-1:BANK_BITS]} : {arriving.slot, 4'd0};
      read_bypass <= seq_active_q ? pick_bypass : arriving_bypass;
    end
  end

  // tag the halves of the read
  // The last line of a frame with an odd number of halves has its low half
  // alone, and its high half is never loaded.
  assign pick_high = seq_active_q ? ~(seq_odd_q & (seq_left_q == 8'(pick) + 8'd1)) : arriving_halves;

  // step the tags
  // Tags that wrap at the last entry are chosen from sums formed from the
  // register alone, so the wrap stays out of the issue path.
  if (TAG_WRAP) begin : g_tag_wrap
    logic [TAG_BITS-1:0] pick_plus [4];
    logic [TAG_BITS-1:0] step_plus [2 ** STEP_BITS];

    function automatic logic [TAG_BITS-1:0] tag_plus(logic [TAG_BITS-1:0] tag, int offset);
      int sum;
      sum = int'(tag) + offset;
      return TAG_BITS'((sum >= FIFO_ENTRIES) ? sum - FIFO_ENTRIES : sum);
    endfunction

    for (genvar k = 0; k < 4; k++) begin : g_pick_plus
      assign pick_plus[k] = tag_plus(seq_tag_q, HALVES * k);
    end

    for (genvar k = 0; k < 2 ** STEP_BITS; k++) begin : g_step_plus
      assign step_plus[k] = tag_plus(seq_tag_q, k);
    end

    assign pick_tag     = pick_plus[pick];
    assign seq_tag_next = step_plus[fifo_step];
  end else begin : g_tag_carry
    assign pick_tag     = (HALVES > 1) ? TAG_BITS'(seq_tag_q + {1'b0, pick, 1'b0}) :
                                         TAG_BITS'(seq_tag_q + SEQ_TAG_BITS'(pick));
    assign seq_tag_next = seq_tag_q + SEQ_TAG_BITS'(fifo_step);
  end

  // advance past the issued lines
  // An arriving frame can only have its line 0 issued, so its next state
  // is chosen by arriving_ok alone and not by the general step.
  assign issued_mask = {seq_ahead_q, 1'b0} | ({2'b00, issue & seq_active_q} << pick);

  always_comb begin
    if (!issued_mask[0]) begin
      step       = 2'd0;
      ahead_next = issued_mask[2:1];
    end else if (!issued_mask[1]) begin
      step       = 2'd1;
      ahead_next = {1'b0, issued_mask[2]};
    end else if (!issued_mask[2]) begin
      step       = 2'd2;
      ahead_next = 2'b00;
    end else begin
      step       = 2'd3;
      ahead_next = 2'b00;
    end
  end

  // count the halves stepped past
  // Each line has two, except the last line of a frame with an odd number
  // of halves. The counts are formed from registers alone, so only the
  // choice by step lies on the issue path.
  for (genvar k = 0; k < 4; k++) begin : g_step_halves
    assign step_halves[k] = STEP_BITS'(2 * k) - STEP_BITS'(seq_odd_q & (seq_left_q == 8'(k)));
  end

  assign half_step = seq_active_q ? step_halves[step] :
                                    STEP_BITS'({arriving_ok & arriving_halves, arriving_ok & ~arriving_halves});
  assign fifo_step = (HALVES > 1) ? half_step : seq_active_q ? STEP_BITS'(step) : STEP_BITS'(arriving_ok);

  // step the line numbers and counts
  // They are chosen from sums formed in parallel, to keep the adders out of
  // the issue path.
  for (genvar k = 0; k < 6; k++) begin : g_line_plus
    assign line_plus[k] = seq_line_q[0] + LINE_NUMBER_BITS'(k);
  end

  for (genvar k = 0; k < 4; k++) begin : g_left_minus
    assign left_minus[k] = seq_left_q - 8'(k);
  end

  for (genvar d = 0; d < 3; d++) begin : g_line_next
    assign line_next[d] = line_plus[d + 32'(step)];
  end

  assign left_next     = left_minus[step];
  assign arriving_left = arriving_ok ? arriving_count - 8'd1 : arriving_count;
  assign arriving_more = ~arriving_ok | (arriving_count != 8'd1);

  for (genvar k = 0; k < 2 ** STEP_BITS; k++) begin : g_fifo_free
    assign fifo_free_next[k] = fifo_free_q + FREE_BITS'(consume) - FREE_BITS'(k);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      seq_active_q <= 1'b0;
      seq_tag_q    <= '0;
      fifo_free_q   <= FREE_BITS'(FIFO_ENTRIES);
    end else begin
      seq_tag_q  <= seq_tag_next;
      fifo_free_q <= fifo_free_next[fifo_step];
      if (seq_load_stored) begin
        seq_active_q <= 1'b1;
      end else if (seq_load_arriving) begin
        seq_active_q <= arriving_more;
      end else if (seq_active_q) begin
        seq_active_q <= left_next != 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_load_stored) begin
      seq_slot_q    <= seq_stored_slot;
      seq_left_q    <= seq_stored_count;
      seq_line_q[0] <= LINE_NUMBER_BITS'(0);
      seq_line_q[1] <= LINE_NUMBER_BITS'(1);
      seq_line_q[2] <= LINE_NUMBER_BITS'(2);
      seq_ahead_q   <= 2'b00;
    end else if (seq_load_arriving) begin
      seq_slot_q    <= arriving.slot;
      seq_left_q    <= arriving_left;
      seq_line_q[0] <= LINE_NUMBER_BITS'(arriving_ok);
      seq_line_q[1] <= arriving_ok ? LINE_NUMBER_BITS'(2) : LINE_NUMBER_BITS'(1);
      seq_line_q[2] <= arriving_ok ? LINE_NUMBER_BITS'(3) : LINE_NUMBER_BITS'(2);
      seq_ahead_q   <= 2'b00;
    end else if (seq_active_q) begin
      seq_left_q    <= left_next;
      seq_line_q[0] <= line_next[0];
      seq_line_q[1] <= line_next[1];
      seq_line_q[2] <= line_next[2];
      seq_ahead_q   <= ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_load_stored) begin
      seq_odd_q <= seq_stored_lines[0];
    end else if (seq_load_arriving) begin
      seq_odd_q <= arriving.lines[0];
    end
  end

  // delay the read tags to the read bus
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_valid_d_q <= 4'b0000;
    end else begin
      tag_valid_d_q <= {tag_valid_d_q[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_d_q[0] <= pick_tag;
    tag_d_q[1] <= tag_d_q[0];
    tag_d_q[2] <= tag_d_q[1];
    tag_d_q[3] <= tag_d_q[2];
  end

  // A high half follows its low half by a cycle, into the next entry.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      high_d_q <= 5'b00000;
    end else begin
      high_d_q <= {high_d_q[3:0], issue & pick_high};
    end
  end

  always_ff @(posedge clk) begin
    high_tag_q <= (tag_d_q[3] == TAG_BITS'(FIFO_ENTRIES - 1)) ? '0 : tag_d_q[3] + TAG_BITS'(1);
  end

  // reorder the lines
  // Lines may arrive out of order and are taken out in line order.
  for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_fifo
    logic         load;
    logic         entry_clk;
    logic [127:0] data_q;

    assign load = (HALVES > 1) ?
                  bus_valid & ((tag_valid_d_q[3] & (tag_d_q[3] == TAG_BITS'(i))) | (high_d_q[4] & (high_tag_q == TAG_BITS'(i)))) :
                  tag_valid_d_q[3] & bus_valid & (tag_d_q[3] == TAG_BITS'(i));

    fcx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_q     (rst_q),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= bus_data;
    end

    assign fifo_data[i] = data_q;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        fifo_valid_q[i] <= 1'b0;
      end else if (load) begin
        fifo_valid_q[i] <= 1'b1;
      end else if (consume && fifo_read_q[i]) begin
        fifo_valid_q[i] <= 1'b0;
      end
    end
  end

  // A half is loaded only into an entry that the formatter has emptied.
  if (HALVES > 1) begin : g_half_check
    for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_entry
      no_overwrite: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) !(g_fifo[i].load && fifo_valid_q[i]));
    end
  end

  // select the head line
  always_comb begin
    fifo_head_valid = |(fifo_valid_q & fifo_read_q);
    fifo_head       = '0;
    for (int i = 0; i < FIFO_ENTRIES; i++) begin
      fifo_head = fifo_head | ({128{fifo_read_q[i]}} & fifo_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fifo_read_q <= FIFO_ENTRIES'(1);
    end else if (consume) begin
      fifo_read_q <= {fifo_read_q[FIFO_ENTRIES-2:0], fifo_read_q[FIFO_ENTRIES-1]};
    end
  end

  // load the formatter frame
  assign fmt_load  = (fmt_state_q == FMT_IDLE) & ((fmt_count_q != 5'd0) | arriving_valid);
  assign fmt_frame = (fmt_count_q != 5'd0) ? fmt_stored : arriving;
  assign look_slot = fmt_q.slot[2:0];

  always_ff @(posedge clk) begin
    if (fmt_load) begin
      fmt_q.slot   <= fmt_frame.slot;
      fmt_q.len    <= fmt_frame.len;
      fmt_q.rx_id  <= fmt_frame.rx_id;
      fmt_q.seq_id <= fmt_frame.seq_id;
    end
  end

  // register the slot manager's view
  // The slot managers sit at the west edge, so their view of the frame is
  // registered here and trusted one cycle after the slot changes.
  always_ff @(posedge clk) begin
    look_dead_q     <= look_dead[fmt_q.slot[3]];
    look_host_q     <= look_host_addr[fmt_q.slot[3]];
    look_room_q     <= look_room[fmt_q.slot[3]];
    look_code_q     <= look_code[fmt_q.slot[3]];
  end

  always_ff @(posedge clk) begin
    if (rst_q || fmt_load) begin
      look_ok_q  <= 1'b0;
      look_sel_q <= 1'b0;
    end else begin
      look_ok_q  <= 1'b1;
      look_sel_q <= look_res_done[fmt_q.slot[3]];
    end
  end

  // prepare from the LOOKUP result
  // A result already held by the slot manager takes precedence. Otherwise
  // the one on the bus is used in the cycle it arrives, because the
  // shortest frames need that to meet their latency. Later beats use the
  // registered copy.
  assign look_ready = look_sel_q & ~prep_q;
  assign snoop      = res_valid & fc2_up & (res_slot == fmt_q.slot) & ~prep_q;
  assign prep_host  = look_sel_q ? look_host_q : res_host_addr;
  assign prep_room  = look_sel_q ? look_room_q : res_room;
  assign prep_code  = look_sel_q ? look_code_q : res_code;
  assign prep_ok    = (prep_code == 4'd0) & ({12'd0, fmt_q.len} <= prep_room);
  assign prep_end   = prep_host[3:0] + fmt_q.len[3:0];

  // The frame needs one beat more than lines when its tail line spills over
  // a 16-byte boundary of the host.
  assign prep_tail  = {1'b0, prep_host[3:0]} + {(fmt_q.len[3:0] == 4'd0), fmt_q.len[3:0]};
  assign prep_first = 16'hFFFF << prep_host[3:0];
  assign prep_last  = (prep_end == 4'd0) ? 16'hFFFF : ~(16'hFFFF << prep_end);

  // A first beat at the last line of a 4 KB page takes the registered copy,
  // because the page number after it is formed from a register.
  assign cur_ok    = prep_q ? ok_q : ((look_ready | snoop) & prep_ok & (prep_host[11:4] != 8'hFF));
  assign cur_extra = prep_q ? extra_q : (prep_tail > 5'd16);
  assign cur_shift = prep_q ? shift_q : prep_host[3:0];
  assign cur_first = prep_q ? first_mask_q : prep_first;
  assign cur_last  = prep_q ? last_mask_q : prep_last;
  assign cur_addr  = prep_q ? {(addr_step_q ? addr_high_next_q : addr_high_q), addr_low_q} : prep_host[63:4];

  // hold back a frame that an ABORT catches
  // The slot manager discards it a few cycles later, with or without its
  // LOOKUP result.
  assign sweep_hit = sweep_valid & (sweep_rx_id == fmt_q.rx_id);

  always_ff @(posedge clk) begin
    if (rst_q || fmt_load) begin
      doomed_q <= 1'b0;
    end else if (sweep_hit) begin
      doomed_q <= 1'b1;
    end
  end

  // issue a beat
  // A first beat goes only into an empty output register, so a frame starts
  // egress in the cycle its first beat is loaded there, and start_valid
  // tells the slot managers so. The test is on the registered wc_valid, so
  // wc_ready stays off the formatter.
  assign out_free   = ~wc_valid | wc_ready;
  assign beat_room  = ~skid_valid_q;
  assign beat_first = (fmt_state_q == FMT_WAIT) & cur_ok & ~(look_ok_q & look_dead_q) & ~doomed_q & ~sweep_hit &
                      fc2_up & acct_space & ~wc_valid & fifo_head_valid;
  assign beat       = beat_first |
                      ((fmt_state_q == FMT_SEND) & beat_room & (fifo_head_valid | (lines_left_q == 8'd0)));
  assign beat_last  = beat & (cur_extra ? (lines_left_q == 8'd0) : (lines_left_q == 8'd1));
  assign drain_done = (fmt_state_q == FMT_DRAIN) & fifo_head_valid & (lines_left_q == 8'd1);
  assign consume    = (beat & (lines_left_q != 8'd0)) | ((fmt_state_q == FMT_DRAIN) & fifo_head_valid);
  assign fmt_pop    = beat_last | drain_done;

  assign acct_reserve = beat_first;

  // rotate to the host address
  assign beat_pair    = {fifo_head, prev_q};
  assign beat_shifted = beat_pair << {cur_shift, 3'b000};
  assign beat_be      = (first_q ? cur_first : 16'hFFFF) & (beat_last ? cur_last : 16'hFFFF);

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      beat_data[8*l +: 8] = beat_be[l] ? beat_shifted[128 + 8*l +: 8] : 8'd0;
    end
  end

  // step the formatter
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fmt_state_q <= FMT_IDLE;
      prep_q      <= 1'b0;
    end else begin
      case (fmt_state_q)
        FMT_IDLE: begin
          if (fmt_load) begin
            fmt_state_q <= FMT_WAIT;
            prep_q      <= 1'b0;
          end
        end
        FMT_WAIT: begin
          if (look_ok_q && look_dead_q) begin
            fmt_state_q <= FMT_DRAIN;
          end else if (beat_first) begin
            fmt_state_q <= beat_last ? FMT_IDLE : FMT_SEND;
            prep_q      <= 1'b1;
          end else if (snoop || look_ready) begin
            prep_q <= 1'b1;
          end
        end
        FMT_SEND: begin
          if (beat_last) begin
            fmt_state_q <= FMT_IDLE;
          end
        end
        default: begin
          if (drain_done) begin
            fmt_state_q <= FMT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fmt_state_q == FMT_WAIT && !prep_q) begin
      ok_q         <= prep_ok;
      extra_q      <= prep_tail > 5'd16;
      shift_q      <= prep_host[3:0];
      first_mask_q <= prep_first;
      last_mask_q  <= prep_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fmt_load) begin
      lines_left_q <= fmt_frame.lines;
      first_q      <= 1'b1;
    end else begin
      if (beat) begin
        first_q <= 1'b0;
      end
      if (consume) begin
        lines_left_q <= lines_left_q - 8'd1;
      end
    end
  end

  // count the beat address
  // The line within the 4 KB page counts on its own. A beat that leaves
  // the page marks the step, and the page number takes its successor in the
  // next cycle, from a register formed by then, so no wide adder lies on the
  // path of a beat.
  always_ff @(posedge clk) begin
    if (beat) begin
      addr_low_q <= cur_addr[7:0] + 8'd1;
    end else if (fmt_state_q == FMT_WAIT && !prep_q) begin
      addr_low_q <= prep_host[11:4];
    end
  end

  // The all-ones flags of the 8-bit blocks of the page number load with it.
  // A step can follow a load by one cycle, so the flags are formed from the
  // values being loaded, not from addr_high_q.
  for (genvar block = 0; block < 6; block++) begin : g_block_ones
    assign addr_load_ones[block] = &prep_host[12 + 8 * block +: 8];
    assign addr_next_ones[block] = &addr_high_next_q[8 * block +: 8];
  end

  always_ff @(posedge clk) begin
    if (fmt_state_q == FMT_WAIT && !prep_q) begin
      addr_high_q       <= prep_host[63:12];
      addr_block_ones_q <= addr_load_ones;
    end else if (addr_step_q) begin
      addr_high_q       <= addr_high_next_q;
      addr_block_ones_q <= addr_next_ones;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      addr_step_q <= 1'b0;
    end else begin
      addr_step_q <= beat & (cur_addr[7:0] == 8'hFF);
    end
  end

  // form the successor
  // A bit toggles when the bits below it in its block and every block
  // below are all ones. The block terms come from registered flags, so no
  // AND over the whole page number lies between two registers.
  assign addr_block_carry[0] = 1'b1;

  for (genvar block = 1; block < 7; block++) begin : g_block_carry
    assign addr_block_carry[block] = &addr_block_ones_q[block - 1:0];
  end

  for (genvar i = 0; i < 51; i++) begin : g_addr_ones
    assign addr_ones[i] = addr_block_carry[i / 8] & (&addr_high_q[i:(i / 8) * 8]);
  end

  always_ff @(posedge clk) begin
    addr_high_next_q <= addr_high_q ^ {addr_ones, 1'b1};
  end

  fcx_clock_gate u_prev_gate (
    .clk       (clk),
    .enable    (consume),
    .rst_q     (rst_q),
    .test_en   (scan_en),
    .gated_clk (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_q <= fifo_head;
  end

  // load the output and skid registers
  // wc_ready only loads the output register. The formatter stops on the
  // registered skid state, so the late ready from the east edge drives no
  // other logic.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wc_valid     <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      wc_valid     <= skid_valid_q | beat;
      skid_valid_q <= 1'b0;
    end else if (beat) begin
      skid_valid_q <= 1'b1;
    end
  end

  // These registers take load enables, not clock gates, because wc_ready
  // arrives late from the east edge. The frame's fields travel with each
  // beat, so that the last beat accepted retires the right frame.
  always_ff @(posedge clk) begin
    if (beat && !out_free) begin
      skid_addr_q   <= cur_addr;
      skid_data_q   <= beat_data;
      skid_be_q     <= beat_be;
      skid_last_q   <= beat_last;
      skid_retire_q <= fmt_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wc_addr     <= 64'd0;
      wc_data     <= 128'd0;
      wc_byte_en  <= 16'd0;
      wc_last_q   <= 1'b0;
    end else if (out_free && skid_valid_q) begin
      wc_addr     <= {skid_addr_q, 4'd0};
      wc_data     <= skid_data_q;
      wc_byte_en  <= skid_be_q;
      wc_last_q   <= skid_last_q;
      wc_retire_q <= skid_retire_q;
    end else if (out_free && beat) begin
      wc_addr     <= {cur_addr, 4'd0};
      wc_data     <= beat_data;
      wc_byte_en  <= beat_be;
      wc_last_q   <= beat_last;
      wc_retire_q <= fmt_q;
    end
  end

  // report to the slot managers
  assign accepted_last = wc_valid & wc_ready & wc_last_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      start_valid <= 1'b0;
      drop_valid  <= 1'b0;
      done_valid  <= 1'b0;
    end else begin
      start_valid <= beat_first;
      drop_valid  <= drain_done;
      done_valid  <= accepted_last;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= fmt_q.slot;
    drop_slot  <= fmt_q.slot;
    done_slot  <= wc_retire_q.slot;
  end

  // request the ACCOUNT
  // ACCOUNT always wins the arbiter, so the request lasts one cycle. Every
  // reserved entry gets its ACCOUNT, also while fc2_up is low, because the
  // context pipeline pairs them to drop those of an earlier epoch.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      acct_req_q <= 1'b0;
    end else begin
      acct_req_q <= accepted_last;
    end
  end

  always_ff @(posedge clk) begin
    acct_retire_q <= wc_retire_q;
  end

  // finish the ABORT
  // ABORT_DONE waits until no slot holds a frame that the ABORT caught. The
  // slot managers report those frames two cycles after the sweep.
  assign abort_ready = abort_pend_q & (abort_age_q == 2'd0) & ~abort_member[0] & ~abort_member[1];

  always_ff @(posedge clk) begin
    if (rst_q || !fc2_up) begin
      abort_pend_q <= 1'b0;
      abort_age_q  <= 2'd0;
    end else if (sweep_valid) begin
      abort_pend_q <= 1'b1;
      abort_age_q  <= 2'd2;
    end else begin
      if (grant_abort) begin
        abort_pend_q <= 1'b0;
      end
      if (abort_age_q != 2'd0) begin
        abort_age_q <= abort_age_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      abort_rx_id_q <= sweep_rx_id;
    end
  end

  // take the error operations
  // Each slot manager holds one credit for its entry here, so that no
  // grant has to travel back to the west edge within a cycle.
  for (genvar p = 0; p < 2; p++) begin : g_err
    always_ff @(posedge clk) begin
      if (rst_q) begin
        err_valid_q[p] <= 1'b0;
        err_credit[p]  <= 1'b0;
      end else begin
        err_credit[p] <= err_valid_q[p] & (grant_err[p] | ~fc2_up);
        if (err_push[p]) begin
          err_valid_q[p] <= 1'b1;
        end else if (grant_err[p] || !fc2_up) begin
          err_valid_q[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (err_push[p]) begin
        err_port_error_q[p] <= err_port_error[p];
        err_code_q[p]       <= err_code[p];
        err_rx_id_q[p]      <= err_rx_id[p];
        err_seq_id_q[p]     <= err_seq_id[p];
        err_slot_q[p]       <= err_slot[p];
      end
    end
  end

  // arbitrate the operations
  // ACCOUNT goes first, so that it always precedes the ABORT_DONE of its
  // RX_ID.
  assign grant_acct   = acct_req_q;
  assign grant_abort  = ~acct_req_q & abort_ready & fc2_up;
  assign grant_err[0] = ~acct_req_q & ~abort_ready & err_valid_q[0] & fc2_up;
  assign grant_err[1] = ~acct_req_q & ~abort_ready & ~err_valid_q[0] & err_valid_q[1] & fc2_up;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= grant_acct | grant_abort | (|grant_err);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_acct) begin
      op_kind   <= OP_ACCOUNT;
      op_rx_id  <= {7'd0, acct_retire_q.rx_id};
      op_port   <= acct_retire_q.slot[3];
      op_len    <= acct_retire_q.len;
      op_code   <= 4'd0;
      op_seq_id <= acct_retire_q.seq_id;
      op_slot   <= acct_retire_q.slot;
    end else if (grant_abort) begin
      op_kind   <= OP_ABORT_DONE;
      op_rx_id  <= {7'd0, abort_rx_id_q};
      op_port   <= 1'b0;
      op_len    <= 12'd0;
      op_code   <= 4'd0;
      op_seq_id <= 8'd0;
      op_slot   <= 4'd0;
    end else begin
      op_kind   <= err_port_error_q[grant_err[1]] ? OP_PORT_ERROR : OP_ERROR;
      op_rx_id  <= err_rx_id_q[grant_err[1]];
      op_port   <= grant_err[1];
      op_len    <= 12'd0;
      op_code   <= err_code_q[grant_err[1]];
      op_seq_id <= err_seq_id_q[grant_err[1]];
      op_slot   <= {grant_err[1], err_slot_q[grant_err[1]]};
    end
  end

endmodule
