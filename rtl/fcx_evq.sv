// Event queue

module fcx_evq #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic        release_entry,
  output logic        space,
  input  logic        push,
  // Bits 54:48 and 31:24 of an event are always 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] push_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  output logic [5:0]  count
);

  // Store only the defined fields of an event (kind, code, port, RX_ID and
  // bytes_rcvd)
  localparam int FIELD_WIDTH = 49;

  // The output register holds one entry, the array the rest.
  localparam int ARRAY_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(ARRAY_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(ARRAY_DEPTH - 1);

  logic [FIELD_WIDTH-1:0]   entry [ARRAY_DEPTH];
  logic [POINTER_WIDTH-1:0] write_index;
  logic [POINTER_WIDTH-1:0] read_index;
  logic [5:0]               stored;
  logic [5:0]               used;

  logic [FIELD_WIDTH-1:0] push_fields;
  logic [FIELD_WIDTH-1:0] array_head;
  logic [FIELD_WIDTH-1:0] out_fields;
  logic                   pop;
  logic                   load_output;
  logic                   array_empty;
  logic                   array_read;
  logic                   array_write;

  assign push_fields = {push_data[63:55], push_data[47:32], push_data[23:0]};
  assign pop         = evt_valid && evt_ready;
  assign load_output = !evt_valid || evt_ready;
  assign array_empty = (stored == 6'd0);
  assign array_read  = load_output && !array_empty;
  assign array_write = push && !(load_output && array_empty);

  // Count reserved and stored entries together. A reservation ends in a push,
  // which keeps the count, or in a release.
  assign space = (used < 6'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      used <= 6'd0;
    end else begin
      used <= used + {5'd0, reserve} - {5'd0, pop} - {5'd0, release_entry};
    end
  end

  // Array pointers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= 6'd0;
    end else begin
      if (array_write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (array_read) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (array_write && !array_read) begin
        stored <= stored + 6'd1;
      end else if (array_read && !array_write) begin
        stored <= stored - 6'd1;
      end
    end
  end

  // Array entries, each on its own gated clock
  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic                   entry_load;
    logic [FIELD_WIDTH-1:0] entry_data;

    assign entry_load = array_write && (write_index == POINTER_WIDTH'(i));

    fcx_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_load),
      .rst_q    (rst_q),
      .test_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_fields;
    end

    assign entry[i] = entry_data;
  end

  // Oldest array entry
  always_comb begin
    array_head = '0;
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      if (read_index == POINTER_WIDTH'(i)) begin
        array_head = entry[i];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      evt_valid <= 1'b0;
    end else if (load_output) begin
      evt_valid <= !array_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output && (push || !array_empty)) begin
      out_fields <= array_empty ? push_fields : array_head;
    end
  end

  assign evt_data = {out_fields[48:40], 7'd0, out_fields[39:24], 8'd0, out_fields[23:0]};
  assign count    = used;

endmodule
