// Frame buffer rules of fcxw

module fcxw_top
  import fcx_cfg_pkg::*;
(
  input logic             rst_next,

  input logic [1:0]       rx_valid,
  input logic [1:0]       rx_start,
  input logic [1:0]       rx_end,
  input logic [1:0][63:0] rx_data,
  input logic [1:0][7:0]  rx_byte_en,
  input logic [1:0]       rx_error,

  input logic [1:0]       port_enable,
  input logic             fc2_up,
  input logic [1:0]       slot_free,
  input logic [1:0][2:0]  slot_next,

  input logic [1:0]       look_dead,
  input logic [1:0]       look_res_done,
  input logic [1:0][63:0] look_host_addr,
  input logic [1:0][23:0] look_room,
  input logic [1:0][3:0]  look_code,
  input logic [1:0]       abort_member,
  input logic             res_valid,
  input logic [3:0]       res_slot,
  input logic [3:0]       res_code,
  input logic [63:0]      res_host_addr,
  input logic [23:0]      res_room,
  input logic             sweep_valid,
  input logic [8:0]       sweep_rx_id,
  input logic             acct_space,
  input logic             wc_ready
);

  localparam int LINES     = 2 ** LINE_NUMBER_BITS;
  localparam int LANES     = LINE_BITS / 64;
  localparam int BANK_BITS = $clog2(2 * BANK_PAIRS);
  localparam int BANKS     = 2 * BANK_PAIRS;

  // run the clock and a free reset, asserted at the start
  logic clk;

  fcxw_clock u_clock (
    .clk (clk)
  );

  logic rst_q = 1'b1;

  always_ff @(posedge clk) begin
    rst_q <= rst_next;
  end

`ifdef TWO_AHEAD
  // The search for a read two lines ahead spends no steps on a second reset
  // and keeps both links busy with enabled ports, free slots and no errors.
  always_comb begin
    assume (!rst_next);
    assume (rx_valid == 2'b11 && rx_error == 2'b00 && port_enable == 2'b11 && slot_free == 2'b11 && fc2_up);
  end
`endif

  // keep to the MAC stream rules
  logic [1:0] mac_in_frame;

  for (genvar p = 0; p < 2; p++) begin : g_mac
    logic word_of_frame;

    assign word_of_frame = rx_valid[p] && (rx_start[p] || mac_in_frame[p]);

    always_ff @(posedge clk) begin
      if (word_of_frame) begin
        mac_in_frame[p] <= !rx_end[p];
      end
    end

    always_comb begin
      assume (!(rx_valid[p] && rx_start[p] && mac_in_frame[p]));
      if (word_of_frame && !rx_end[p]) begin
        assume (rx_byte_en[p] == 8'hFF);
      end
      if (word_of_frame && rx_end[p]) begin
        assume (rx_byte_en[p][0] && ((rx_byte_en[p] & (rx_byte_en[p] + 8'd1)) == 8'd0));
      end
    end
  end

  // connect the ports, the arbiter and the pairs
  logic [1:0]                                          slot_take;
  logic [1:0]                                          hdr_valid;
  logic [1:0][2:0]                                     hdr_slot;
  logic [1:0][15:0]                                    hdr_rx_id;
  logic [1:0][7:0]                                     hdr_seq_id;
  logic [1:0]                                          end_valid;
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
      .rx_error        (rx_error[p]),
      .port_enable     (port_enable[p]),
      .fc2_up          (fc2_up),
      .slot_free       (slot_free[p]),
      .slot_next       (slot_next[p]),
      .slot_take       (slot_take[p]),
      .credit_overrun  (),
      .hdr_valid       (hdr_valid[p]),
      .hdr_slot        (hdr_slot[p]),
      .hdr_rx_id       (hdr_rx_id[p]),
      .hdr_seq_id      (hdr_seq_id[p]),
      .hdr_lookup      (),
      .lkp_valid       (),
      .lkp_rx_id       (),
      .lkp_slot        (),
      .lkp_ro          (),
      .end_valid       (end_valid[p]),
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

  // watch the bank ports
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][7:0] bank_addr;

  for (genvar q = 0; q < BANK_PAIRS; q++) begin : g_bank_pair
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign bank_write[2 * q + b]  = g_pair[q].u_buf_pair.bank_write[b];
      assign bank_addr[2 * q + b]   = g_pair[q].u_buf_pair.bank_addr[b];
    end
  end

  // find the port of each bank write
  // A line reaches its bank in the cycle after its grant, so the writing
  // port is the one whose phase has just passed.
  logic phase_q;
  logic write_any;
  logic write_port;
  logic [BANK_BITS-1:0] write_bank;
  logic [7:0] write_addr;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  always_comb begin
    write_any  = |bank_write;
    write_port = ~phase_q;
    write_bank = '0;
    write_addr = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (bank_write[k]) begin
        write_bank = BANK_BITS'(k);
        write_addr = bank_addr[k];
      end
    end
  end

  // at most one bank is written in a cycle
  always_comb begin
    if (!rst_q) begin
      one_write: assert ($countones(bank_write) <= 1);
    end
  end

  // follow each port's frames word by word
  logic [1:0]       frame_take;
  logic [1:0]       frame_start;
  logic [1:0]       expect_push;
  logic [1:0][2:0]  frame_gen;
  logic [1:0][2:0]  frame_slot;
  logic [1:0][5:0]  frame_line;
  logic [1:0][12:0] end_len_q;
  logic [1:0][1:0]  end_fill_q;
  logic [1:0][8:0]  end_words_q;
  logic [1:0]       end_seen_q;
  logic [1:0]       shadow_head_valid;
  logic [1:0][2:0]  shadow_head_slot;
  logic [1:0][5:0]  shadow_head_line;
  logic [1:0][2:0]  shadow_head_gen;

  for (genvar p = 0; p < 2; p++) begin : g_ref
    logic       valid_q;
    logic       start_q;
    logic       end_q;
    logic [7:0] be_q;
    logic [1:0] fill_bits_q;
    logic       in_frame_q;
    logic [8:0] count_q;
    logic [8:0] index;
    logic [8:0] word;
    logic       own_q;
    logic [2:0] slot_q;
    logic [1:0] fill_q;
    logic [2:0] gen_q;
    logic       writing;

    // copy the input register
    always_ff @(posedge clk) begin
      if (rst_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= rx_valid[p];
      end
      start_q     <= rx_start[p];
      end_q       <= rx_end[p];
      be_q        <= rx_byte_en[p];
      fill_bits_q <= rx_data[p][25:24];
    end

    // count the words of the frame, saturating
    assign frame_take[p]  = valid_q & (start_q | in_frame_q);
    assign frame_start[p] = valid_q & start_q;
    assign index          = start_q ? 9'd0 : count_q;
    assign word           = index - 9'd3;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        in_frame_q <= 1'b0;
        count_q    <= 9'd0;
        gen_q      <= 3'd0;
      end else begin
        if (frame_take[p]) begin
          in_frame_q <= ~end_q;
          count_q    <= (index == 9'd511) ? index : index + 9'd1;
        end
        if (frame_start[p]) begin
          gen_q <= gen_q + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (frame_start[p]) begin
        own_q  <= slot_free[p];
        slot_q <= slot_next[p];
      end
      if (frame_take[p] && index == 9'd1) begin
        fill_q <= fill_bits_q;
      end
    end

    // The frame's class is not part of these rules, so it is taken from the
    // port.
    assign writing = own_q & g_port[p].u_rx_port.enable_q & g_port[p].u_rx_port.kept_q;

    assign expect_push[p] = frame_take[p] & (index >= 9'd3) & writing & (word < 9'(LINES * LANES)) &
                            ((word[1:0] == 2'(LANES - 1)) | end_q);
    assign frame_gen[p]   = gen_q;
    assign frame_slot[p]  = slot_q;
    assign frame_line[p]  = word[7:2];

    // each payload word that ends a line pushes it, and nothing else does
    always_comb begin
      if (!rst_q) begin
        push_when_due: assert (g_port[p].u_rx_port.push == expect_push[p]);
      end
    end

    // note the frame's length at its end
    always_ff @(posedge clk) begin
      if (rst_q) begin
        end_seen_q[p] <= 1'b0;
      end else begin
        end_seen_q[p] <= frame_take[p] & end_q;
      end
      end_len_q[p]   <= 13'(8 * 32'(word) + 32'($countones(be_q)) - 32'(fill_q));
      end_fill_q[p]  <= fill_q;
      end_words_q[p] <= word + 9'd1;
    end

    // count the lines pushed in the frame
    logic [6:0] pushed_q;

    always_ff @(posedge clk) begin
      if (rst_q || frame_start[p]) begin
        pushed_q <= '0;
      end else if (g_port[p].u_rx_port.push) begin
        pushed_q <= pushed_q + 7'd1;
      end
    end

    // push the lines in order into the port's own slot, the first one into an
    // empty buffer, and queue the frame after its last push
    // The read proof takes these as the rules of its model of the ports. A
    // frame can end in a line of fill bytes alone, which is pushed but never
    // read, so a queued frame has pushed its lines or one more.
    always_comb begin
      if (!rst_q && g_port[p].u_rx_port.push) begin
        lines_in_order: assert ({1'b0, g_port[p].u_rx_port.line_q} == pushed_q && pushed_q < 7'(LINES) &&
                                g_port[p].u_rx_port.slot_q == slot_q && own_q);
        if (pushed_q == '0) begin
          first_line_alone: assert (g_port[p].u_rx_port.buf_valid_q == '0);
        end
      end
      if (!rst_q && end_queue[p]) begin
        queued_after_lines: assert (!g_port[p].u_rx_port.push && end_slot[p] == slot_q && end_lines[p] != 8'd0 &&
                                    ((9'(end_lines[p]) + 9'd1) >> 1 == 9'(pushed_q) ||
                                     (9'(end_lines[p]) + 9'd3) >> 1 == 9'(pushed_q)));
      end
    end

    // pass the right counts with a queued frame
    always_comb begin
      if (!rst_q && end_queue[p]) begin
        queued_at_end: assert (end_seen_q[p]);
        queued_in_slot: assert (end_words_q[p] <= 9'(LINES * LANES));
        length_right: assert (end_len[p] == end_len_q[p]);
        halves_right: assert (end_lines[p] == 8'((end_len_q[p] + 13'd15) >> 4));
      end
    end

`ifdef REACH
    // reach every length of the last line with every fill
    for (genvar fill = 0; fill < 4; fill++) begin : g_fill
      for (genvar tail = 0; tail < 32; tail++) begin : g_tail
        always_comb begin
          if (p == 0 && !rst_q) begin
            cover (end_queue[p] && end_fill_q[p] == 2'(fill) && end_len_q[p][4:0] == 5'(tail));
          end
        end
      end
    end
`endif

    // bound the wait in the line buffer
    // An entry that has waited two cycles for its phase is written now.
    for (genvar e = 0; e < WRITE_ENTRIES; e++) begin : g_entry
      logic [1:0] age_q;

      always_ff @(posedge clk) begin
        if (rst_q || !tag_valid[p][e]) begin
          age_q <= 2'd0;
        end else if (age_q != 2'd3) begin
          age_q <= age_q + 2'd1;
        end
      end

      always_comb begin
        if (!rst_q && tag_valid[p][e]) begin
          wait_bound: assert (age_q <= 2'd2);
        end
      end
    end

    // run the read harness's model of this port beside it
    // The read proof drives its egress from this model in place of the
    // ports. The model takes the port's own starts, pushes, ends and pops,
    // and each rule that the read harness assumes of it is asserted here on
    // the port.
    logic       model_push;
    logic       model_active_q;
    logic [2:0] model_slot_q;
    logic [6:0] model_line_q;
    logic [1:0] model_valid_q;
    logic [2:0] model_slots_q [2];
    logic [5:0] model_lines_q [2];

    assign model_push = g_port[p].u_rx_port.push;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        model_active_q <= 1'b0;
      end else if (slot_take[p]) begin
        model_active_q <= 1'b1;
      end else if (end_valid[p]) begin
        model_active_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_take[p]) begin
        model_slot_q <= slot_next[p];
        model_line_q <= '0;
      end else if (model_push) begin
        model_line_q <= model_line_q + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      logic [1:0] valid;
      logic [2:0] slots [2];
      logic [5:0] lines [2];

      valid = model_valid_q;
      slots = model_slots_q;
      lines = model_lines_q;
      if (head_pop[p]) begin
        valid    = {1'b0, valid[1]};
        slots[0] = slots[1];
        lines[0] = lines[1];
      end
      if (model_push) begin
        if (!valid[0]) begin
          valid[0] = 1'b1;
          slots[0] = model_slot_q;
          lines[0] = model_line_q[5:0];
        end else begin
          valid[1] = 1'b1;
          slots[1] = model_slot_q;
          lines[1] = model_line_q[5:0];
        end
      end
      if (rst_q) begin
        valid = 2'b00;
      end
      model_valid_q <= valid;
      model_slots_q <= slots;
      model_lines_q <= lines;
    end

    // start, push and end only as the model allows
    always_comb begin
      if (!rst_q && slot_take[p]) begin
        port_starts: assert (!model_active_q || end_valid[p]);
      end
      if (!rst_q && model_push) begin
        port_pushes: assert (model_active_q && !end_valid[p] && model_line_q < 7'(LINES) && !model_valid_q[1] &&
                             (model_line_q != '0 || model_valid_q == 2'b00) &&
                             g_port[p].u_rx_port.slot_q == model_slot_q &&
                             g_port[p].u_rx_port.line_q == model_line_q);
      end
      if (!rst_q && end_valid[p]) begin
        port_ends: assert (model_active_q && end_slot[p] == model_slot_q);
      end
      if (!rst_q && end_queue[p]) begin
        port_queues: assert (end_valid[p] && end_lines[p] != 8'd0 &&
                             ((9'(end_lines[p]) + 9'd1) >> 1 == 9'(model_line_q) ||
                              (9'(end_lines[p]) + 9'd3) >> 1 == 9'(model_line_q)));
      end
    end

    // show the model's buffer at the port's outputs
    // The port keeps its entries in a ring and the model in a shift
    // register, so the ring is read from its read pointer. The next head is
    // compared only while valid, because the arbiter and the egress use it
    // only then.
    logic model_head;

    assign model_head = g_port[p].u_rx_port.rd_ptr_q;

    always_comb begin
      if (!rst_q) begin
        port_buffer: assert (tag_valid[p][model_head] == model_valid_q[0] && tag_valid[p][~model_head] == model_valid_q[1] &&
                             (!model_valid_q[0] || (tag_slot[p][model_head] == model_slots_q[0] &&
                                                    tag_line[p][model_head] == model_lines_q[0])) &&
                             (!model_valid_q[1] || (tag_slot[p][~model_head] == model_slots_q[1] &&
                                                    tag_line[p][~model_head] == model_lines_q[1])) &&
                             head_valid[p] == model_valid_q[0] &&
                             (!model_valid_q[0] || (head_slot[p] == model_slots_q[0] && head_line[p] == model_lines_q[0])) &&
                             next_head_valid[p] == (model_valid_q[0] | model_push) &&
                             (!next_head_valid[p] ||
                              (next_head_slot[p] == (model_valid_q[0] ? model_slots_q[0] : model_slot_q) &&
                               next_head_line[p] == (model_valid_q[0] ? model_lines_q[0] : model_line_q[5:0]))));
      end
    end

    // keep the pushed lines in order until they reach their banks
    logic [1:0]      shadow_valid_q;
    logic [2:0]      shadow_slot_q [2];
    logic [5:0]      shadow_line_q [2];
    logic [2:0]      shadow_gen_q [2];
    logic [2:0]      shadow_age_q [2];
    logic            pop;

    assign pop = write_any & (write_port == p[0]);

    assign shadow_head_valid[p] = shadow_valid_q[0];
    assign shadow_head_slot[p]  = shadow_slot_q[0];
    assign shadow_head_line[p]  = shadow_line_q[0];
    assign shadow_head_gen[p]   = shadow_gen_q[0];

    always_ff @(posedge clk) begin
      logic [1:0] valid;
      logic [2:0] slots [2];
      logic [5:0] lines [2];
      logic [2:0] gens [2];
      logic [2:0] ages [2];

      valid = shadow_valid_q;
      slots = shadow_slot_q;
      lines = shadow_line_q;
      gens  = shadow_gen_q;
      for (int k = 0; k < 2; k++) begin
        ages[k] = shadow_age_q[k] + 3'd1;
      end

      if (pop) begin
        valid    = {1'b0, valid[1]};
        slots[0] = slots[1];
        lines[0] = lines[1];
        gens[0]  = gens[1];
        ages[0]  = ages[1];
      end

      if (expect_push[p]) begin
        if (!valid[0]) begin
          valid[0] = 1'b1;
          slots[0] = frame_slot[p];
          lines[0] = frame_line[p];
          gens[0]  = frame_gen[p];
          ages[0]  = 3'd0;
        end else begin
          valid[1] = 1'b1;
          slots[1] = frame_slot[p];
          lines[1] = frame_line[p];
          gens[1]  = frame_gen[p];
          ages[1]  = 3'd0;
        end
      end

      if (rst_q) begin
        valid = 2'b00;
      end

      shadow_valid_q <= valid;
      shadow_slot_q  <= slots;
      shadow_line_q  <= lines;
      shadow_gen_q   <= gens;
      shadow_age_q   <= ages;
    end

    // A line reaches its bank at most four cycles after its last word: two
    // of wait, the grant and the pair's write register.
    always_comb begin
      if (!rst_q) begin
        no_lost_line: assert (!(expect_push[p] && shadow_valid_q[1] && !pop));
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_shadow
      always_comb begin
        if (!rst_q && shadow_valid_q[k]) begin
          write_bound: assert (shadow_age_q[k] <= 3'd3);
        end
      end
    end

    // tie the port's registers to the reference
    // These hold in every reachable state and make the proof inductive. The
    // mutant searches leave them out, so that each counterexample ends at a
    // rule.
`ifndef RULES_ONLY
    logic       in_pair;
    logic       head_ptr;
    logic [8:0] payload;
    logic [1:0] head_age;
    logic [1:0] second_age;

    assign in_pair  = write_any & (write_port == p[0]);
    assign head_ptr = g_port[p].u_rx_port.rd_ptr_q;
    assign payload  = count_q - 9'd3;

    // The line buffer of fcxw has two entries.
    assign head_age   = head_ptr ? g_entry[1].age_q : g_entry[0].age_q;
    assign second_age = head_ptr ? g_entry[0].age_q : g_entry[1].age_q;

    always_comb begin
      if (!rst_q) begin
        same_input: assert (g_port[p].u_rx_port.in_valid_q == valid_q && g_port[p].u_rx_port.in_start_q == start_q &&
                            g_port[p].u_rx_port.in_end_q == end_q && g_port[p].u_rx_port.in_be_q == be_q &&
                            g_port[p].u_rx_port.in_data_q[25:24] == fill_bits_q);
        same_frame: assert (g_port[p].u_rx_port.in_frame_q == in_frame_q &&
                            g_port[p].u_rx_port.word_q == ((count_q >= 9'd3) ? 2'd3 : 2'(count_q)));
        frame_counted: assert (!in_frame_q || count_q != 9'd0);
        mac_frame: assert (!(frame_take[p] ? !end_q : in_frame_q) || mac_in_frame[p]);
        if (in_frame_q && count_q >= 9'd1) begin
          same_slot: assert (g_port[p].u_rx_port.own_q == own_q && g_port[p].u_rx_port.slot_q == slot_q);
        end
        if (in_frame_q && count_q >= 9'd2) begin
          same_fill: assert (g_port[p].u_rx_port.fill_q == fill_q);
        end
        if (in_frame_q && count_q >= 9'd3 && count_q != 9'd511) begin
          same_lane: assert (g_port[p].u_rx_port.lane_q == payload[1:0]);
          same_line: assert (g_port[p].u_rx_port.line_q == ((payload[8:2] >= 7'(LINES)) ? 7'(LINES) : payload[8:2]));
          same_data: assert (g_port[p].u_rx_port.data_acc_q == 13'(8 * 32'(payload)));
          same_length: assert (g_port[p].u_rx_port.len_acc_q == 14'(8 * 32'(payload)) - 14'(fill_q));
          same_lines: assert (g_port[p].u_rx_port.lines_acc_q == 14'(8 * 32'(payload)) + 14'sd15 - 14'(fill_q));
        end
        pushes_counted: assert (pushed_q == ((count_q >= 9'd3 && writing) ? g_port[p].u_rx_port.line_q : 7'd0));
        if (in_frame_q && count_q == 9'd511) begin
          long_line: assert (g_port[p].u_rx_port.line_q == 7'(LINES));
          long_data: assert (g_port[p].u_rx_port.data_acc_q[12:11] != 2'd0);
        end
        same_phase: assert (u_buf_arbiter.phase_q == phase_q);
      end
    end

    // tie the model's frame to the reference
    always_comb begin
      if (!rst_q) begin
        if (in_frame_q && own_q) begin
          model_frame: assert (model_active_q && !end_valid[p] && model_slot_q == slot_q && model_line_q == pushed_q);
        end
        if (model_active_q) begin
          model_open: assert ((in_frame_q && own_q) || end_valid[p]);
        end
      end
    end

    // tie the line buffer to the pushed lines
    always_comb begin
      if (!rst_q) begin
        buffer_order: assert (!g_port[p].u_rx_port.buf_valid_q[~head_ptr] || g_port[p].u_rx_port.buf_valid_q[head_ptr]);
        buffer_count: assert (32'(shadow_valid_q[0]) + 32'(shadow_valid_q[1]) ==
                              32'(g_port[p].u_rx_port.buf_valid_q[0]) + 32'(g_port[p].u_rx_port.buf_valid_q[1]) + 32'(in_pair));
        buffer_tail: assert (g_port[p].u_rx_port.wr_ptr_q == (head_ptr ^ (^g_port[p].u_rx_port.buf_valid_q)));
        if (g_port[p].u_rx_port.buf_valid_q[head_ptr]) begin
          head_same: assert (g_port[p].u_rx_port.buf_slot_q[head_ptr] == shadow_slot_q[in_pair] &&
                             g_port[p].u_rx_port.buf_line_q[head_ptr] == shadow_line_q[in_pair] &&
                             head_age == 2'(shadow_age_q[in_pair]));
        end
        if (g_port[p].u_rx_port.buf_valid_q[~head_ptr]) begin
          second_same: assert (!in_pair && g_port[p].u_rx_port.buf_slot_q[~head_ptr] == shadow_slot_q[1] &&
                               g_port[p].u_rx_port.buf_line_q[~head_ptr] == shadow_line_q[1] &&
                               second_age == 2'(shadow_age_q[1]));
        end
      end
    end
`endif
  end

  // write each line once, to bank L mod 4 at 16S + L div 4
  always_comb begin
    if (!rst_q && write_any) begin
      write_expected: assert (shadow_head_valid[write_port]);
      write_bank_right: assert (write_bank == shadow_head_line[write_port][BANK_BITS-1:0]);
      write_addr_right: assert (write_addr == {write_port, shadow_head_slot[write_port],
                                               shadow_head_line[write_port][5:BANK_BITS]});
    end
  end

`ifndef TWO_AHEAD
  assign read_req    = 1'b0;
  assign read_bank   = '0;
  assign read_addr   = '0;
  assign read_bypass = 1'b0;
`else
  // connect the egress
  logic       done_valid;
  logic [3:0] done_slot;
  logic       drop_valid;
  logic [3:0] drop_slot;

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
    .fc2_up           (fc2_up),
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
    .abort_member     (abort_member),
    .start_valid      (),
    .start_slot       (),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .err_push         (2'b00),
    .err_port_error   (2'b00),
    .err_code         ('0),
    .err_rx_id        ('0),
    .err_seq_id       ('0),
    .err_slot         ('0),
    .err_credit       (),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_code         (res_code),
    .res_host_addr    (res_host_addr),
    .res_room         (res_room),
    .sweep_valid      (sweep_valid),
    .sweep_rx_id      (sweep_rx_id),
    .acct_space       (acct_space),
    .acct_reserve     (),
    .op_valid         (),
    .op_kind          (),
    .op_rx_id         (),
    .op_port          (),
    .op_len           (),
    .op_code          (),
    .op_seq_id        (),
    .op_slot          (),
    .wc_valid         (),
    .wc_ready         (wc_ready),
    .wc_addr          (),
    .wc_data          (),
    .wc_byte_en       ()
  );

  // hold a slot until its frame has left the egress
  // This is the slot managers' rule, and they free a slot no sooner.
  logic [15:0] busy_q;

  always_ff @(posedge clk) begin
    logic [15:0] busy;

    busy = busy_q;
    for (int p = 0; p < 2; p++) begin
      if (end_valid[p] && !end_queue[p]) begin
        busy[{p[0], end_slot[p]}] = 1'b0;
      end
    end
    if (done_valid) begin
      busy[done_slot] = 1'b0;
    end
    if (drop_valid) begin
      busy[drop_slot] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      if (slot_take[p]) begin
        busy[{p[0], slot_next[p]}] = 1'b1;
      end
    end
    if (rst_q) begin
      busy = '0;
    end
    busy_q <= busy;
  end

  for (genvar p = 0; p < 2; p++) begin : g_slot
    always_comb begin
      if (!rst_q && slot_free[p]) begin
        assume (!busy_q[{p[0], slot_next[p]}]);
      end
    end
  end

  // read the window's third line
  // The check is written as its negation, so that the bounded search ends in
  // a trace that reaches the read, and the target expects that trace.
  always_comb begin
    if (!rst_q) begin
      read_two_ahead: assert (!(u_egress.issue && u_egress.pick == 2'd2));
    end
  end
`endif

endmodule
