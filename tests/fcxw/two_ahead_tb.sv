// Read two lines ahead on fcxw

module two_ahead_tb;

  import fcx_cfg_pkg::*;

  localparam int BANK_BITS = $clog2(2 * BANK_PAIRS);
  localparam int CYCLES    = 200;
  localparam int FRAMES    = 5;

  logic clk = 1'b0;
  logic rst_q = 1'b1;

  // MAC side
  logic [1:0]       rx_valid = '0;
  logic [1:0]       rx_start = '0;
  logic [1:0]       rx_end = '0;
  logic [1:0][63:0] rx_data = '0;
  logic [1:0][7:0]  rx_byte_en = '0;
  logic [1:0][2:0]  slot_next = '0;

  // formatter side, always ready
  logic [1:0]       look_dead = 2'b00;
  logic [1:0]       look_res_done = 2'b11;
  logic [1:0][63:0] look_host_addr = {2{64'h0000_0040_0000_0000}};
  logic [1:0][23:0] look_room = {2{24'hFF_FFFF}};
  logic [1:0][3:0]  look_code = '0;

  // write cache side, always ready
  logic         wc_valid;
  logic [63:0]  wc_addr;
  logic [127:0] wc_data;
  logic [15:0]  wc_byte_en;

  // connect the ports, the arbiter, the pairs and the egress
  logic [1:0][15:0]                                    hdr_rx_id;
  logic [1:0][7:0]                                     hdr_seq_id;
  logic [1:0]                                          end_queue;
  logic [1:0][2:0]                                     end_slot;
  logic [1:0][12:0]                                    end_len;
  logic [1:0][7:0]                                     end_lines;
  logic [1:0]                                          head_valid;
  logic [1:0][2:0]                                     head_slot;
  logic [1:0][LINE_NUMBER_BITS-1:0]                    head_line;
  logic [1:0][LINE_BITS-1:0]                           head_data;
  logic [1:0]                                          head_pop;
  logic [1:0]                                          next_head_valid;
  logic [1:0][2:0]                                     next_head_slot;
  logic [1:0][LINE_NUMBER_BITS-1:0]                    next_head_line;
  logic [1:0][WRITE_ENTRIES-1:0]                       tag_valid;
  logic [1:0][WRITE_ENTRIES-1:0][2:0]                  tag_slot;
  logic [1:0][WRITE_ENTRIES-1:0][LINE_NUMBER_BITS-1:0] tag_line;
  logic                                                grant_valid;
  logic [3:0]                                          grant_slot;
  logic [LINE_NUMBER_BITS-1:0]                         grant_line;
  logic                                                grant_next_valid;
  logic [3:0]                                          grant_next_slot;
  logic [LINE_NUMBER_BITS-1:0]                         grant_next_line;
  logic                                                read_req;
  logic [BANK_BITS-1:0]                                read_bank;
  logic [7:0]                                          read_addr;
  logic                                                read_bypass;
  logic [BANK_PAIRS-1:0]                               pair_write_load;
  logic                                                pair_write_bank;
  logic [7:0]                                          pair_write_addr;
  logic [LINE_BITS-1:0]                                pair_write_data;
  logic [BANK_PAIRS-1:0]                               pair_read_load;
  logic                                                pair_read_bank;
  logic [7:0]                                          pair_read_addr;
  logic                                                pair_read_bypass;
  logic [BANK_PAIRS-1:0]                               pair_read_valid;
  logic [BANK_PAIRS-1:0][127:0]                        pair_read_data;
  logic                                                bus_valid;
  logic [127:0]                                        bus_data;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar p = 0; p < 2; p++) begin : g_port
    fcx_rx_port #(
      .LINE_BITS        (LINE_BITS),
      .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
      .WRITE_ENTRIES    (WRITE_ENTRIES)
    ) u_rx_port (
      .clk             (clk),
      .rst_q           (rst_q),
      .scan_en         (1'b0),
      .rx_valid        (rx_valid[p]),
      .rx_start        (rx_start[p]),
      .rx_end          (rx_end[p]),
      .rx_data         (rx_data[p]),
      .rx_byte_en      (rx_byte_en[p]),
      .rx_error        (1'b0),
      .port_enable     (1'b1),
      .fc2_up          (1'b1),
      .slot_free       (1'b1),
      .slot_next       (slot_next[p]),
      .slot_take       (),
      .credit_overrun  (),
      .hdr_valid       (),
      .hdr_slot        (),
      .hdr_rx_id       (hdr_rx_id[p]),
      .hdr_seq_id      (hdr_seq_id[p]),
      .hdr_lookup      (),
      .lkp_valid       (),
      .lkp_rx_id       (),
      .lkp_slot        (),
      .lkp_ro          (),
      .end_valid       (),
      .end_queue       (end_queue[p]),
      .end_slot        (end_slot[p]),
      .end_kind        (),
      .end_code        (),
      .end_len         (end_len[p]),
      .end_lines       (end_lines[p]),
      .count_not_kept  (),
      .count_empty     (),
      .count_runt      (),
      .head_valid      (head_valid[p]),
      .head_slot       (head_slot[p]),
      .head_line       (head_line[p]),
      .head_data       (head_data[p]),
      .head_pop        (head_pop[p]),
      .next_head_valid (next_head_valid[p]),
      .next_head_slot  (next_head_slot[p]),
      .next_head_line  (next_head_line[p]),
      .tag_valid       (tag_valid[p]),
      .tag_slot        (tag_slot[p]),
      .tag_line        (tag_line[p])
    );
  end

  fcx_buf_arbiter #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .BANK_PAIRS       (BANK_PAIRS)
  ) u_buf_arbiter (
    .clk              (clk),
    .rst_q            (rst_q),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_line        (head_line),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .next_head_valid  (next_head_valid),
    .next_head_slot   (next_head_slot),
    .next_head_line   (next_head_line),
    .grant_valid_q    (grant_valid),
    .grant_slot_q     (grant_slot),
    .grant_line_q     (grant_line),
    .grant_next_valid (grant_next_valid),
    .grant_next_slot  (grant_next_slot),
    .grant_next_line  (grant_next_line),
    .read_req         (read_req),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .read_bypass      (read_bypass),
    .pair_write_load  (pair_write_load),
    .pair_write_bank  (pair_write_bank),
    .pair_write_addr  (pair_write_addr),
    .pair_write_data  (pair_write_data),
    .pair_read_load   (pair_read_load),
    .pair_read_bank   (pair_read_bank),
    .pair_read_addr   (pair_read_addr),
    .pair_read_bypass (pair_read_bypass),
    .pair_read_valid  (pair_read_valid),
    .pair_read_data   (pair_read_data),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data)
  );

  for (genvar q = 0; q < BANK_PAIRS; q++) begin : g_pair
    fcx_buf_pair #(
      .LINE_BITS (LINE_BITS)
    ) u_buf_pair (
      .clk         (clk),
      .rst_q       (rst_q),
      .scan_en     (1'b0),
      .write_load  (pair_write_load[q]),
      .write_bank  (pair_write_bank),
      .write_addr  (pair_write_addr),
      .write_data  (pair_write_data),
      .read_load   (pair_read_load[q]),
      .read_bank   (pair_read_bank),
      .read_addr   (pair_read_addr),
      .read_bypass (pair_read_bypass),
      .read_valid  (pair_read_valid[q]),
      .read_data   (pair_read_data[q])
    );
  end

  fcx_egress #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .BANK_PAIRS       (BANK_PAIRS),
    .WRITE_ENTRIES    (WRITE_ENTRIES),
    .FIFO_ENTRIES     (FIFO_ENTRIES)
  ) u_egress (
    .clk              (clk),
    .rst_q            (rst_q),
    .scan_en          (1'b0),
    .fc2_up           (1'b1),
    .end_queue        (end_queue),
    .end_slot         (end_slot),
    .end_len          (end_len),
    .end_lines        (end_lines),
    .end_rx_id        (hdr_rx_id),
    .end_seq_id       (hdr_seq_id),
    .tag_valid        (tag_valid),
    .tag_slot         (tag_slot),
    .tag_line         (tag_line),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .grant_line       (grant_line),
    .grant_next_valid (grant_next_valid),
    .grant_next_slot  (grant_next_slot),
    .grant_next_line  (grant_next_line),
    .read_req         (read_req),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .read_bypass      (read_bypass),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data),
    .look_slot        (),
    .look_dead        (look_dead),
    .look_res_done    (look_res_done),
    .look_host_addr   (look_host_addr),
    .look_room        (look_room),
    .look_code        (look_code),
    .abort_member     (2'b00),
    .start_valid      (),
    .start_slot       (),
    .done_valid       (),
    .done_slot        (),
    .drop_valid       (),
    .drop_slot        (),
    .err_push         (2'b00),
    .err_port_error   (2'b00),
    .err_code         ('0),
    .err_rx_id        ('0),
    .err_seq_id       ('0),
    .err_slot         ('0),
    .err_credit       (),
    .res_valid        (1'b0),
    .res_slot         (4'd0),
    .res_code         (4'd0),
    .res_host_addr    (64'd0),
    .res_room         (24'd0),
    .sweep_valid      (1'b0),
    .sweep_rx_id      (9'd0),
    .acct_space       (1'b1),
    .acct_reserve     (),
    .op_valid         (),
    .op_kind          (),
    .op_rx_id         (),
    .op_port          (),
    .op_len           (),
    .op_code          (),
    .op_seq_id        (),
    .op_slot          (),
    .wc_valid         (wc_valid),
    .wc_ready         (1'b1),
    .wc_addr          (wc_addr),
    .wc_data          (wc_data),
    .wc_byte_en       (wc_byte_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #1 clk = ~clk;

  // word schedule of each port, by cycle
  logic        word_valid [2][CYCLES];
  logic        word_start [2][CYCLES];
  logic        word_end   [2][CYCLES];
  logic [7:0]  word_lanes [2][CYCLES];
  logic [63:0] word_data  [2][CYCLES];
  logic [2:0]  word_slot  [2][CYCLES];

  // frames in the order they reach the egress
  int frame_port   [FRAMES];
  int frame_slot   [FRAMES];
  int frame_words  [FRAMES];
  int frame_halves [FRAMES];
  int frame_length [FRAMES];
  int frames_made = 0;

  function automatic logic [63:0] payload(int frame, int word);
    return {16'hDA7A, 16'(frame), 32'(word)};
  endfunction

  function automatic logic [7:0] lanes_mask(int lanes);
    return 8'((1 << lanes) - 1);
  endfunction

  task automatic put(int port, int cycle, logic start, logic last, logic [7:0] lanes, logic [63:0] data);
    word_valid[port][cycle] = 1'b1;
    word_start[port][cycle] = start;
    word_end[port][cycle]   = last;
    word_lanes[port][cycle] = lanes;
    word_data[port][cycle]  = data;
  endtask

  // A port takes its slot with word 0 in its input register, a cycle after the MAC.
  task automatic frame(int port, int first, int slot, int fill, int rx_id, int words, int last_lanes);
    int number;
    int length;
    number = frames_made;
    length = 8 * (words - 1) + last_lanes - fill;
    frame_port[number]   = port;
    frame_slot[number]   = 8 * port + slot;
    frame_words[number]  = words;
    frame_halves[number] = (length + 15) / 16;
    frame_length[number] = length;
    frames_made++;

    // header words, then the payload
    word_slot[port][first + 1] = 3'(slot);
    put(port, first, 1'b1, 1'b0, 8'hFF, 64'h01);
    put(port, first + 1, 1'b0, 1'b0, 8'hFF, {24'd0, 8'(number), 4'd0, 1'b1, 1'b0, 2'(fill), 24'h00_0008});
    put(port, first + 2, 1'b0, 1'b0, 8'hFF, {32'd0, 8'(rx_id), 8'(rx_id >> 8), 16'd0});
    for (int w = 0; w < words; w++)
      put(port, first + 3 + w, 1'b0, w == words - 1, (w == words - 1) ? lanes_mask(last_lanes) : 8'hFF,
          payload(number, w));
  endtask

  // a frame of its start word alone, which the port counts as a runt
  task automatic runt(int port, int cycle, int slot);
    word_slot[port][cycle + 1] = 3'(slot);
    put(port, cycle, 1'b1, 1'b1, 8'hFF, 64'h01);
  endtask

  // count the cycles from the release of reset, as the formal trace does
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= rst_q ? 1 : cycle + 1;
  end

  // watch the reads two lines ahead
  int two_ahead = 0;
  int reads = 0;

  always @(posedge clk) begin
    if (!rst_q && u_egress.issue) begin
      reads++;
      if (u_egress.pick == 2'd2) begin
        two_ahead++;
        $display("cycle %0d: read two lines ahead, slot %0d line %0d, FIFO tag %0d", cycle, u_egress.seq_slot_q,
                 u_egress.pick_line, u_egress.pick_tag);
      end
    end
  end

  // check each queued frame against the schedule
  int errors = 0;
  int queued = 0;

  always @(posedge clk) begin
    if (!rst_q) begin
      for (int p = 0; p < 2; p++) begin
        if (end_queue[p]) begin
          if (queued >= FRAMES) begin
            $display("MISMATCH cycle %0d: port %0d queued a frame after the last one", cycle, p);
            errors++;
          end else if (frame_port[queued] != p || 4'(frame_slot[queued]) !== {p[0], end_slot[p]} ||
                       end_lines[p] !== 8'(frame_halves[queued])) begin
            $display("MISMATCH cycle %0d: slot %0d queued with %0d halves, expected frame %0d in slot %0d with %0d",
                     cycle, {p[0], end_slot[p]}, end_lines[p], queued, frame_slot[queued], frame_halves[queued]);
            errors++;
          end else begin
            $display("cycle %0d: frame %0d queued, port %0d slot %0d, %0d payload words in %0d halves", cycle,
                     queued, p, frame_slot[queued], frame_words[queued], frame_halves[queued]);
          end
          queued++;
        end
      end
    end
  end

  // check every half that the formatter takes
  // A lane past the frame's last payload word holds what the line buffer held before, so it is not compared.
  int taken_frame = 0;
  int taken_half = 0;
  int taken = 0;

  always @(posedge clk) begin
    logic [127:0] expected;
    logic [127:0] mask;
    if (!rst_q && u_egress.consume) begin
      taken++;
      if (taken_frame >= FRAMES) begin
        $display("MISMATCH cycle %0d: a half taken after the last frame, %h", cycle, u_egress.fifo_head);
        errors++;
      end else begin
        for (int l = 0; l < 2; l++) begin
          expected[64 * l +: 64] = payload(taken_frame, 2 * taken_half + l);
          mask[64 * l +: 64]     = (2 * taken_half + l < frame_words[taken_frame]) ? '1 : '0;
        end
        if (u_egress.fmt_q.slot !== 4'(frame_slot[taken_frame]) || ((u_egress.fifo_head ^ expected) & mask) !== '0) begin
          $display("MISMATCH cycle %0d: half %0d of frame %0d (slot %0d) is %h from slot %0d, expected %h", cycle,
                   taken_half, taken_frame, frame_slot[taken_frame], u_egress.fifo_head, u_egress.fmt_q.slot,
                   expected & mask);
          errors++;
        end
        taken_half++;
        if (taken_half == frame_halves[taken_frame]) begin
          $display("cycle %0d: frame %0d taken, %0d halves", cycle, taken_frame, taken_half);
          taken_frame++;
          taken_half = 0;
        end
      end
    end
  end

  // check every beat to the write cache
  // The host address is 16-byte aligned, so beat k carries half k at the address after beat k-1's, and the last
  // beat's byte enables end at the frame's length. Lanes without an enable are zero.
  int beat_frame = 0;
  int beat_index = 0;
  int beats = 0;

  always @(posedge clk) begin
    logic [127:0] expected;
    logic [15:0]  enables;
    logic [63:0]  address;
    if (!rst_q && wc_valid) begin
      beats++;
      if (beat_frame >= FRAMES) begin
        $display("MISMATCH cycle %0d: a beat after the last frame, %h at %h", cycle, wc_data, wc_addr);
        errors++;
      end else begin
        enables = 16'hFFFF;
        if (beat_index == frame_halves[beat_frame] - 1 && frame_length[beat_frame] % 16 != 0) begin
          enables = 16'((1 << (frame_length[beat_frame] % 16)) - 1);
        end
        for (int l = 0; l < 2; l++) begin
          expected[64 * l +: 64] = payload(beat_frame, 2 * beat_index + l);
        end
        for (int b = 0; b < 16; b++) begin
          if (!enables[b]) begin
            expected[8 * b +: 8] = 8'd0;
          end
        end
        address = look_host_addr[frame_port[beat_frame]] + 64'(16 * beat_index);
        if (wc_addr !== address || wc_byte_en !== enables || wc_data !== expected) begin
          $display("MISMATCH cycle %0d: beat %0d of frame %0d is %h at %h with enables %h, expected %h at %h with %h",
                   cycle, beat_index, beat_frame, wc_data, wc_addr, wc_byte_en, expected, address, enables);
          errors++;
        end
        beat_index++;
        if (beat_index == frame_halves[beat_frame]) begin
          $display("cycle %0d: frame %0d sent, %0d beats", cycle, beat_frame, beat_index);
          beat_frame++;
          beat_index = 0;
        end
      end
    end
  end

  // drive the schedule
  initial begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < CYCLES; c++) begin
        word_valid[p][c] = 1'b0;
        word_start[p][c] = 1'b0;
        word_end[p][c]   = 1'b0;
        word_lanes[p][c] = 8'h00;
        word_data[p][c]  = '0;
        word_slot[p][c]  = 3'd0;
      end
    end

    // Frame 2 arrives while bank 0 is written and line 4 of its own slot is next for that bank, and
    // frame 4 pushes its line 0 to bank 0 two cycles later, so line 0 of frame 2 waits and line 2 is read.
    frame(0, 1, 5, 0, 3, 1, 8);
    runt(0, 5, 1);
    frame(0, 6, 0, 2, 5, 9, 2);
    frame(1, 1, 4, 3, 1, 17, 6);
    frame(0, 18, 4, 0, 9, 3, 1);
    frame(1, 21, 0, 0, 7, 1, 1);
    runt(0, 24, 1);

    $display("read two lines ahead on fcxw: %0d banks of %0d-bit lines, %0d FIFO entries", 2 * BANK_PAIRS, LINE_BITS,
             FIFO_ENTRIES);

    repeat (4) @(posedge clk);
    for (int c = 1; c < CYCLES; c++) begin
      rst_q <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        rx_valid[p]   <= word_valid[p][c];
        rx_start[p]   <= word_start[p][c];
        rx_end[p]     <= word_end[p][c];
        rx_byte_en[p] <= word_lanes[p][c];
        rx_data[p]    <= word_data[p][c];
        slot_next[p]  <= word_slot[p][c];
      end
      @(posedge clk);
    end

    $display("%0d reads, %0d of them two lines ahead", reads, two_ahead);
    $display("%0d of %0d frames queued, %0d halves taken in %0d frames, %0d beats sent in %0d frames", queued, FRAMES,
             taken, taken_frame, beats, beat_frame);
    if (two_ahead == 0) begin
      $display("MISMATCH the egress never read two lines ahead");
      errors++;
    end
    if (queued != FRAMES || taken_frame != FRAMES || taken_half != 0 || beat_frame != FRAMES || beat_index != 0) begin
      $display("MISMATCH %0d frames queued, %0d taken whole and %0d sent whole, expected %0d", queued, taken_frame,
               beat_frame, FRAMES);
      errors++;
    end

    if (errors == 0)
      $display("TWO AHEAD PASS");
    else
      $display("TWO AHEAD FAIL");
    $finish;
  end

endmodule
