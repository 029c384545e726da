// Frame buffer bank arbiter unit test

module arbiter_tb;

  import fcx_cfg_pkg::*;

  localparam int PAIR_BITS     = $clog2(BANK_PAIRS);
  localparam int BANK_BITS     = PAIR_BITS + 1;
  localparam int BANKS         = 2 * BANK_PAIRS;
  localparam int LINES         = 2 ** LINE_NUMBER_BITS;
  localparam int RANDOM_CYCLES = 4000;
  localparam int ERRORS_SHOWN  = 8;

  logic clk = 1'b0;
  logic rst_q = 1'b1;

  logic [1:0]                       head_valid = '0;
  logic [1:0][2:0]                  head_slot = '0;
  logic [1:0][LINE_NUMBER_BITS-1:0] head_line = '0;
  logic [1:0][LINE_BITS-1:0]        head_data = '0;
  logic [1:0]                       head_pop;
  logic [1:0]                       next_head_valid = '0;
  logic [1:0][2:0]                  next_head_slot = '0;
  logic [1:0][LINE_NUMBER_BITS-1:0] next_head_line = '0;

  logic                        grant_valid_q;
  logic [3:0]                  grant_slot_q;
  logic [LINE_NUMBER_BITS-1:0] grant_line_q;
  logic                        grant_next_valid;
  logic [3:0]                  grant_next_slot;
  logic [LINE_NUMBER_BITS-1:0] grant_next_line;

  logic                 read_req = 1'b0;
  logic [BANK_BITS-1:0] read_bank = '0;
  logic [7:0]           read_addr = '0;
  logic                 read_bypass = 1'b0;

  logic [BANK_PAIRS-1:0]        pair_write_load;
  logic                         pair_write_bank;
  logic [7:0]                   pair_write_addr;
  logic [LINE_BITS-1:0]         pair_write_data;
  logic [BANK_PAIRS-1:0]        pair_read_load;
  logic                         pair_read_bank;
  logic [7:0]                   pair_read_addr;
  logic                         pair_read_bypass;
  logic [BANK_PAIRS-1:0]        pair_read_valid = '0;
  logic [BANK_PAIRS-1:0][127:0] pair_read_data = '0;

  logic         bus_valid;
  logic [127:0] bus_data;

  fcx_buf_arbiter #(
    .LINE_BITS        (LINE_BITS),
    .LINE_NUMBER_BITS (LINE_NUMBER_BITS),
    .BANK_PAIRS       (BANK_PAIRS)
  ) u_arbiter (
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
    .grant_valid_q    (grant_valid_q),
    .grant_slot_q     (grant_slot_q),
    .grant_line_q     (grant_line_q),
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

  always #1 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int idle_reads = 0;
  int cycle = 0;
  bit grant_expected = 1'b0;
  logic [3:0] slot_expected;
  logic [LINE_NUMBER_BITS-1:0] line_expected;
  int write_count[2][BANKS];
  int read_count[BANKS];
  int step_checks = 0;
  int step_errors = 0;

  function automatic void fail(string message);
    if (errors < ERRORS_SHOWN)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // check one cycle against the bank map
  // Line L of slot k goes to bank L mod BANKS, word 16k + L div BANKS, and port p writes
  // in the cycles after reset whose count has parity p.
  always @(posedge clk) begin
    if (!rst_q) begin
      int port;
      int bank;
      logic [BANK_PAIRS-1:0] load;

      checks++;
      port = cycle % 2;

      // check the write phase
      if (head_pop !== (head_valid & (2'b01 << port)))
        fail($sformatf("head_pop %b with heads %b in the phase of port %0d", head_pop, head_valid, port));

      // check the write steering
      bank = int'(head_line[port]) % BANKS;
      load = head_valid[port] ? BANK_PAIRS'(1) << (bank / 2) : '0;
      if (pair_write_load !== load)
        fail($sformatf("pair_write_load %b for line %0d of port %0d, expected %b",
                       pair_write_load, head_line[port], port, load));
      if (head_valid[port]) begin
        write_count[port][bank]++;
        if (pair_write_bank !== 1'(bank % 2))
          fail($sformatf("pair_write_bank %b for line %0d", pair_write_bank, head_line[port]));
        if (pair_write_addr !== 8'(16 * (8 * port + int'(head_slot[port])) + int'(head_line[port]) / BANKS))
          fail($sformatf("pair_write_addr %0d for line %0d of slot %0d of port %0d",
                         pair_write_addr, head_line[port], head_slot[port], port));
        if (pair_write_data !== head_data[port])
          fail($sformatf("pair_write_data not the head of port %0d", port));
      end

      // check the next grant and its register
      if (grant_next_valid !== next_head_valid[1 - port] ||
          grant_next_slot !== {1'(1 - port), next_head_slot[1 - port]} ||
          grant_next_line !== next_head_line[1 - port])
        fail($sformatf("next grant %b slot %0d line %0d, expected the next head of port %0d",
                       grant_next_valid, grant_next_slot, grant_next_line, 1 - port));
      if (grant_valid_q !== grant_expected)
        fail($sformatf("grant_valid_q %b, expected %b", grant_valid_q, grant_expected));
      if (grant_expected && (grant_slot_q !== slot_expected || grant_line_q !== line_expected))
        fail($sformatf("granted slot %0d line %0d, expected slot %0d line %0d",
                       grant_slot_q, grant_line_q, slot_expected, line_expected));

      // check the read steering
      load = read_req ? BANK_PAIRS'(1) << (read_bank / 2) : '0;
      if (!read_req && pair_read_load !== '0) begin
        fail($sformatf("pair_read_load %b without read_req, read_bank %0d", pair_read_load, read_bank));
        idle_reads++;
      end else if (pair_read_load !== load) begin
        fail($sformatf("pair_read_load %b for bank %0d, expected %b", pair_read_load, read_bank, load));
      end
      if (read_req) begin
        read_count[read_bank]++;
        if (pair_read_bank !== read_bank[0] || pair_read_addr !== read_addr || pair_read_bypass !== read_bypass)
          fail($sformatf("read of bank %0d word %0d bypass %b passed on as bank %b word %0d bypass %b",
                         read_bank, read_addr, read_bypass, pair_read_bank, pair_read_addr, pair_read_bypass));
      end

      // check the read bus
      if (bus_valid !== (pair_read_valid != '0))
        fail($sformatf("bus_valid %b with pair_read_valid %b", bus_valid, pair_read_valid));
      for (int p = 0; p < BANK_PAIRS; p++)
        if (pair_read_valid[p] && bus_data !== pair_read_data[p])
          fail($sformatf("bus_data not the read register of pair %0d", p));
    end

    // track the grant register
    grant_expected <= !rst_q && next_head_valid[1 - cycle % 2];
    slot_expected  <= {1'(1 - cycle % 2), next_head_slot[1 - cycle % 2]};
    line_expected  <= next_head_line[1 - cycle % 2];
    cycle          <= rst_q ? 0 : cycle + 1;
  end

  function automatic void step_done(string name);
    $display("%s: %0d cycles checked, %0d mismatches", name, checks - step_checks, errors - step_errors);
    step_checks = checks;
    step_errors = errors;
  endfunction

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] data;
    for (int w = 0; w < LINE_BITS / 32; w++)
      data[32 * w +: 32] = $urandom;
    return data;
  endfunction

  // drive random heads, reads and read registers
  task automatic random_cycle();
    @(negedge clk);
    for (int port = 0; port < 2; port++) begin
      head_valid[port]      = $urandom_range(3) != 0;
      head_slot[port]       = 3'($urandom);
      head_line[port]       = LINE_NUMBER_BITS'($urandom);
      head_data[port]       = random_line();
      next_head_valid[port] = 1'($urandom_range(1));
      next_head_slot[port]  = 3'($urandom);
      next_head_line[port]  = LINE_NUMBER_BITS'($urandom);
    end
    read_req    = 1'($urandom_range(1));
    read_bank   = BANK_BITS'($urandom_range(BANKS - 1));
    read_addr   = 8'($urandom);
    read_bypass = 1'($urandom_range(1));
    pair_read_valid = $urandom_range(3) == 0 ? '0 : BANK_PAIRS'(1) << $urandom_range(BANK_PAIRS - 1);
    for (int p = 0; p < BANK_PAIRS; p++)
      pair_read_data[p] = {$urandom, $urandom, $urandom, $urandom};
  endtask

  initial begin
    // clear the counts
    for (int port = 0; port < 2; port++)
      for (int bank = 0; bank < BANKS; bank++)
        write_count[port][bank] = 0;
    for (int bank = 0; bank < BANKS; bank++)
      read_count[bank] = 0;

    $display("arbiter of %0d pairs, %0d lines of %0d bits a slot", BANK_PAIRS, LINES, LINE_BITS);
    repeat (3) @(negedge clk);
    rst_q = 1'b0;

    // write every line of every slot from both ports in both phases
    for (int slot = 0; slot < 8; slot++) begin
      for (int line = 0; line < LINES; line++) begin
        repeat (2) begin
          @(negedge clk);
          head_valid = 2'b11;
          head_slot  = {3'(7 - slot), 3'(slot)};
          head_line  = {LINE_NUMBER_BITS'(LINES - 1 - line), LINE_NUMBER_BITS'(line)};
          head_data  = {random_line(), random_line()};
          next_head_valid = 2'b11;
          next_head_slot  = {3'(slot), 3'(7 - slot)};
          next_head_line  = {LINE_NUMBER_BITS'(line), LINE_NUMBER_BITS'(LINES - 1 - line)};
        end
      end
    end
    @(negedge clk);
    head_valid = '0;
    next_head_valid = '0;
    @(negedge clk);
    step_done("write sweep");

    // read every bank with and without a request
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int request = 0; request < 2; request++) begin
        @(negedge clk);
        read_req    = 1'(request);
        read_bank   = BANK_BITS'(bank);
        read_addr   = 8'($urandom);
        read_bypass = 1'(bank % 2);
        pair_read_valid = BANK_PAIRS'(1) << (bank / 2);
        pair_read_data[bank / 2] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    @(negedge clk);
    read_req = 1'b0;
    pair_read_valid = '0;
    @(negedge clk);
    step_done("read sweep");

    // run random traffic with a second reset midway
    repeat (RANDOM_CYCLES / 2) random_cycle();
    @(negedge clk);
    rst_q = 1'b1;
    repeat (2) random_cycle();
    @(negedge clk);
    rst_q = 1'b0;
    repeat (RANDOM_CYCLES / 2) random_cycle();
    @(negedge clk);
    step_done("random traffic");

    // require every bank written by both ports and read
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_count[0][bank] == 0 || write_count[1][bank] == 0 || read_count[bank] == 0) begin
        $display("MISMATCH bank %0d written %0d and %0d times by the ports and read %0d times",
                 bank, write_count[0][bank], write_count[1][bank], read_count[bank]);
        errors++;
      end
    end
    $display("pair read loads without read_req: %0d", idle_reads);

    if (errors == 0 && checks > 0)
      $display("ARBITER PASS");
    else
      $display("ARBITER FAIL");
    $finish;
  end

endmodule
