// Four-state reset check

`timescale 1ps/1fs

module reset_x_tb;

  localparam realtime FC_HALF = 470.588;
  localparam realtime RING_HALF = 5000.0;
  localparam realtime RING_PHASE = 3300.0;
  localparam realtime RESET_LENGTH = 50000.0;
  localparam realtime RUN_AFTER = 3000000.0;
  localparam int REPORT_LIMIT = 10;

  // clocks, resets and scan controls
  logic fc_clk = 1'b0;
  logic fc_clk2 = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic fc_rst_n = 1'bx;
  logic fc2_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Data inputs stay unknown throughout, with every valid low, so that an
  // unqualified use of them shows up at the outputs.
  logic         rx0_valid = 1'b0;
  logic         rx0_start = 1'bx;
  logic         rx0_end = 1'bx;
  logic [63:0]  rx0_data = 'x;
  logic [7:0]   rx0_byte_en = 'x;
  logic         rx0_error = 1'bx;
  wire          rx0_rrdy_req;
  logic         rx1_valid = 1'b0;
  logic         rx1_start = 1'bx;
  logic         rx1_end = 1'bx;
  logic [63:0]  rx1_data = 'x;
  logic [7:0]   rx1_byte_en = 'x;
  logic         rx1_error = 1'bx;
  wire          rx1_rrdy_req;
  wire          wc_valid;
  logic         wc_ready = 1'b1;
  wire  [63:0]  wc_addr;
  wire  [127:0] wc_data;
  wire  [15:0]  wc_byte_en;
  wire          evt_valid;
  logic         evt_ready = 1'b1;
  wire  [63:0]  evt_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  fcx dut (
    .fc_clk         (fc_clk),
    .fc_clk2        (fc_clk2),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .fc_rst_n       (fc_rst_n),
    .fc2_rst_n      (fc2_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx0_valid      (rx0_valid),
    .rx0_start      (rx0_start),
    .rx0_end        (rx0_end),
    .rx0_data       (rx0_data),
    .rx0_byte_en    (rx0_byte_en),
    .rx0_error      (rx0_error),
    .rx0_rrdy_req   (rx0_rrdy_req),
    .rx1_valid      (rx1_valid),
    .rx1_start      (rx1_start),
    .rx1_end        (rx1_end),
    .rx1_data       (rx1_data),
    .rx1_byte_en    (rx1_byte_en),
    .rx1_error      (rx1_error),
    .rx1_rrdy_req   (rx1_rrdy_req),
    .wc_valid       (wc_valid),
    .wc_ready       (wc_ready),
    .wc_addr        (wc_addr),
    .wc_data        (wc_data),
    .wc_byte_en     (wc_byte_en),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // fc_clk2 rises on every other fc_clk rising edge
  initial begin
    forever begin
      #(FC_HALF);
      fc_clk = ~fc_clk;
      if (fc_clk) begin
        fc_clk2 = ~fc_clk2;
      end
    end
  end

  // ring_clk, asynchronous
  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  // checks after release
  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;
  int ring_bytes = 0;

  task automatic flag(string what);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("reset-x: %t: %s", $realtime, what);
    end
  endtask

  always @(negedge fc_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(rx0_rrdy_req)) flag($sformatf("rx0_rrdy_req is %b", rx0_rrdy_req));
      if ($isunknown(rx1_rrdy_req)) flag($sformatf("rx1_rrdy_req is %b", rx1_rrdy_req));
      if ($isunknown(wc_valid)) flag($sformatf("wc_valid is %b", wc_valid));
      if (wc_valid === 1'b1 && $isunknown({wc_addr, wc_data, wc_byte_en})) begin
        flag("wc_addr, wc_data or wc_byte_en is unknown while wc_valid is high");
      end
    end
  end

  always @(negedge fc_clk2) begin
    if (checking) begin
      if ($isunknown(evt_valid)) flag($sformatf("evt_valid is %b", evt_valid));
      if (evt_valid === 1'b1 && $isunknown(evt_data)) begin
        flag("evt_data is unknown while evt_valid is high");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) flag($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) flag("ring_out_data is unknown while ring_out_valid is high");
      end
    end
  end

  // Send one register read request on the ring, a byte a cycle.
  task automatic ring_read(logic [15:0] address);
    logic [7:0] packet [8];
    packet = '{8'h00, 8'h01, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (packet[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // reset sequence
  // Assertions are held off while the resets are low, because their disable
  // terms are themselves unknown until each reset pipeline has filled.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);
    $display("reset-x: all three resets low for %0.0f ns from an unknown state", RESET_LENGTH / 1000.0);

    // Assert the resets just after time 0, so that the reset synchronizers see a falling edge.
    #1;
    fc_rst_n = 1'b0;
    fc2_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    fc_rst_n = 1'b1;
    fc2_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $asserton(0, dut);
    $display("reset-x: resets released at %t, checking the outputs for %0.0f ns", $realtime, RUN_AFTER / 1000.0);

    // Read the ID register (fc_clk) and EVQ_COUNT (fc_clk2) once the context sweep is over, so that the data
    // check sees ring_out_valid high.
    #(1000000.0);
    ring_read(16'h0000);
    #(300000.0);
    ring_read(16'h0120);
    #(RUN_AFTER - 1300000.0 - 20 * 2 * RING_HALF);
    checking = 1'b0;
    $display("reset-x: %0d fc_clk samples, %0d ring response bytes, %0d unknown outputs", samples, ring_bytes,
             failures);
    if (samples == 0) begin
      $error("reset-x: FAIL, no output was sampled");
    end else if (ring_bytes < 16) begin
      $error("reset-x: FAIL, %0d ring response bytes, expected two responses of 8", ring_bytes);
    end else if (failures != 0) begin
      $error("reset-x: FAIL");
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  end

endmodule
