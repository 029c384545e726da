// Context request queue

module fcx_ctx_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   flush,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  // The head register holds the oldest entry, the array the rest, so the far
  // clock reads the head straight from a flop. A queue of one entry is the
  // head alone.
  localparam int ARRAY_DEPTH = DEPTH - 1;
  localparam int ARRAY_SIZE = (ARRAY_DEPTH > 0) ? ARRAY_DEPTH : 1;
  localparam int POINTER_WIDTH = (ARRAY_DEPTH > 1) ? $clog2(ARRAY_DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(ARRAY_SIZE - 1);

  logic [WIDTH-1:0]         entry [ARRAY_SIZE];
  logic [POINTER_WIDTH-1:0] write_index;
  logic [POINTER_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0]   stored;

  logic [WIDTH-1:0] array_head;
  logic             load_head;
  logic             array_empty;
  logic             array_read;
  logic             array_write;

  assign load_head   = !head_valid || pop;
  assign array_empty = (stored == '0);
  assign array_read  = load_head && !array_empty;
  assign array_write = (ARRAY_DEPTH > 0) && push && !(load_head && array_empty);

  // Array pointers
  always_ff @(posedge clk) begin
    if (flush) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end else begin
      if (array_write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (array_read) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (array_write && !array_read) begin
        stored <= stored + 1'b1;
      end else if (array_read && !array_write) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // Array entries on gated clocks
  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             entry_load;
    logic [WIDTH-1:0] entry_data;

    assign entry_load = array_write && (write_index == POINTER_WIDTH'(i));

    fcx_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load),
      .rst_q     (flush),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[i] = entry_data;
  end

  // Tie off the array of a one-entry queue, which has no clock gate to test
  if (ARRAY_DEPTH == 0) begin : g_no_array
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_scan_en;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_scan_en = scan_en;
    assign entry[0]       = '0;
  end

  // Oldest array entry
  always_comb begin
    array_head = '0;
    for (int i = 0; i < ARRAY_SIZE; i++) begin
      if (read_index == POINTER_WIDTH'(i)) begin
        array_head = entry[i];
      end
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= !array_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head && (push || !array_empty)) begin
      head_data <= array_empty ? push_data : array_head;
    end
  end

  assign count = stored + COUNT_WIDTH'(head_valid);

  // The writer keeps to DEPTH entries
  no_overflow: assert property (@(posedge clk) disable iff (flush !== 1'b0)
    !(push && !pop && count == COUNT_WIDTH'(DEPTH)));

endmodule
