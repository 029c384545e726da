// Egress reader wait counter

module egress_waits #(
  parameter int    HALVES = 1,
  parameter string REPORT = "egress_waits.txt"
) (
  input logic       clk,
  input logic       rst_q,
  input logic       seq_active_q,
  input logic       seq_load_arriving,
  input logic       arriving_ok,
  input logic       read_open,
  input logic       issue,
  input logic [1:0] pick,
  input logic [3:0] fifo_free_q,
  input logic       buffer_wait,
  input logic       bank_wait,
  input logic [1:0] fmt_state_q,
  input logic       beat,
  input logic       fifo_head_valid,
  input logic       skid_valid_q,
  input logic [7:0] lines_left_q,
  input logic       fmt_load
);

  longint unsigned cycles, active, gap, waits, room, bank, buffer, other;
  longint unsigned start_waits, ahead_one, ahead_two, reads;
  longint unsigned beats, frames, starved, fmt_wait, fmt_idle, fmt_drain;

  logic room_wait;

  assign room_wait = fifo_free_q <= 4'(HALVES - 1);

  initial begin
    {cycles, active, gap, waits, room, bank, buffer, other} = '0;
    {start_waits, ahead_one, ahead_two, reads} = '0;
    {beats, frames, starved, fmt_wait, fmt_idle, fmt_drain} = '0;
  end

  // count each cycle out of reset
  // A wait is a cycle in which the reader could issue but reads nothing. It
  // is put down to the first cause of line 0's refusal, in the order FIFO
  // room, bank written, line in its port's buffer.
  always_ff @(posedge clk) begin
    if (rst_q === 1'b0) begin
      cycles <= cycles + 1;
      if (issue) begin
        reads <= reads + 1;
      end
      if (issue && seq_active_q && pick == 2'd1) begin
        ahead_one <= ahead_one + 1;
      end
      if (issue && seq_active_q && pick == 2'd2) begin
        ahead_two <= ahead_two + 1;
      end
      if (seq_active_q) begin
        active <= active + 1;
        if (!read_open) begin
          gap <= gap + 1;
        end else if (!issue) begin
          waits <= waits + 1;
          if (room_wait) begin
            room <= room + 1;
          end else if (bank_wait) begin
            bank <= bank + 1;
          end else if (buffer_wait) begin
            buffer <= buffer + 1;
          end else begin
            other <= other + 1;
          end
        end
      end
      if (seq_load_arriving && read_open && !arriving_ok) begin
        start_waits <= start_waits + 1;
      end
      if (beat) begin
        beats <= beats + 1;
      end
      if (fmt_load) begin
        frames <= frames + 1;
      end
      case (fmt_state_q)
        2'd0: fmt_idle <= fmt_idle + 1;
        2'd1: fmt_wait <= fmt_wait + 1;
        2'd2: if (!skid_valid_q && !fifo_head_valid && lines_left_q != 8'd0) starved <= starved + 1;
        default: fmt_drain <= fmt_drain + 1;
      endcase
    end
  end

  // write the counts at the end of the run
  final begin
    int file;
    file = $fopen(REPORT, "w");
    $fwrite(file, "halves_per_line %0d\n", HALVES);
    $fwrite(file, "cycles %0d\nreader_active %0d\nread_gap %0d\nreads %0d\n", cycles, active, gap, reads);
    $fwrite(file, "waits %0d\nwait_fifo_room %0d\nwait_bank_written %0d\nwait_line_in_buffer %0d\nwait_other %0d\n",
            waits, room, bank, buffer, other);
    $fwrite(file, "frame_start_waits %0d\nread_ahead_one %0d\nread_ahead_two %0d\n", start_waits, ahead_one, ahead_two);
    $fwrite(file, "frames %0d\nbeats %0d\nformatter_starved %0d\nformatter_lookup_wait %0d\nformatter_idle %0d\n",
            frames, beats, starved, fmt_wait, fmt_idle);
    $fwrite(file, "formatter_drain %0d\n", fmt_drain);
    $fclose(file);
  end

endmodule
