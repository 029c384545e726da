// LOOKUP queue against a plain FIFO

module queue_top #(
  parameter int WIDTH = 3,
  parameter int DEPTH = `QUEUE_DEPTH
) (
  input logic             flush_next,
  input logic             push,
  input logic [WIDTH-1:0] push_data,
  input logic             pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic clk;

  lookup_clocks u_clocks (
    .fc_clk  (clk),
    .fc_clk2 ()
  );

  // drive the flush from a flop, asserted at the start
  logic flush = 1'b1;
  logic flushed = 1'b0;

  always_ff @(posedge clk) begin
    flush <= flush_next;
    if (flush) begin
      flushed <= 1'b1;
    end
  end

  logic                   head_valid;
  logic [WIDTH-1:0]       head_data;
  logic [COUNT_WIDTH-1:0] count;

  fcx_ctx_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .flush      (flush),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (count)
  );

  // keep to the queue's rules
  always_comb begin
    if (flushed && !flush) begin
      assume (!(pop && !head_valid));
      assume (!(push && !pop && count == COUNT_WIDTH'(DEPTH)));
    end
  end

  // model the queue as a shift register
  logic [WIDTH-1:0]       model [DEPTH];
  logic [COUNT_WIDTH-1:0] model_count;
  logic [COUNT_WIDTH-1:0] kept;

  assign kept = model_count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (flush) begin
      model_count <= '0;
    end else begin
      model_count <= kept + COUNT_WIDTH'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && COUNT_WIDTH'(i) == kept) begin
        model[i] <= push_data;
      end else if (pop && i + 1 < DEPTH) begin
        model[i] <= model[i + 1];
      end
    end
  end

  // compare fill, head and order
  always_comb begin
    if (flushed) begin
      fill: assert (count == model_count);
      valid: assert (head_valid == (model_count != '0));
      if (head_valid) begin
        head: assert (head_data == model[0]);
      end
    end
  end

  // reach a push and a pop on a full queue
  always_comb begin
    if (flushed && !flush) begin
      full: cover (count == COUNT_WIDTH'(DEPTH) && push && pop);
    end
  end

endmodule
