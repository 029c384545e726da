// Bench types and frame builder

`timescale 1ns/1ps

package fcx_bench_pkg;

  // event kinds
  localparam int EVT_COMPLETE   = 1;
  localparam int EVT_ERROR      = 2;
  localparam int EVT_ABORTED    = 3;
  localparam int EVT_PORT_ERROR = 4;

  // error codes
  localparam int ERR_NONE      = 0;
  localparam int ERR_MAC       = 1;
  localparam int ERR_UNKNOWN   = 2;
  localparam int ERR_NOT_ARMED = 3;
  localparam int ERR_PORT      = 4;
  localparam int ERR_OFFSET    = 5;
  localparam int ERR_OVERRUN   = 6;
  localparam int ERR_TOO_LONG  = 7;
  localparam int ERR_COMPLETE  = 8;
  localparam int ERR_IN_ERROR  = 9;

  // registers
  localparam bit [15:0] REG_ID            = 16'h0000;
  localparam bit [15:0] REG_PORT_ENABLE   = 16'h0004;
  localparam bit [15:0] REG_FRAMES        = 16'h0010;
  localparam bit [15:0] REG_NOT_KEPT      = 16'h0018;
  localparam bit [15:0] REG_DISCARDS      = 16'h0020;
  localparam bit [15:0] REG_EMPTY_RUNT    = 16'h0028;
  localparam bit [15:0] REG_SLOTS_FREE    = 16'h0030;
  localparam bit [15:0] REG_CTX_CMD       = 16'h0100;
  localparam bit [15:0] REG_CTX_STATUS    = 16'h0104;
  localparam bit [15:0] REG_CTX_DATA      = 16'h0110;
  localparam bit [15:0] REG_EVQ_COUNT     = 16'h0120;
  localparam bit [15:0] REG_ACCOUNT_DROPS = 16'h0124;
  localparam bit [31:0] ID_VALUE          = 32'h4643_5831;

  // ring commands and responses
  localparam bit [7:0] RING_READ       = 8'h01;
  localparam bit [7:0] RING_WRITE      = 8'h02;
  localparam bit [7:0] RING_READ_RESP  = 8'h81;
  localparam bit [7:0] RING_WRITE_RESP = 8'h82;
  localparam bit [7:0] RING_READ_ERR   = 8'hC1;
  localparam bit [7:0] RING_WRITE_ERR  = 8'hC2;
  localparam bit [7:0] RING_UNMAPPED   = 8'hC3;

  // context commands
  localparam int CMD_ARM   = 1;
  localparam int CMD_READ  = 2;
  localparam int CMD_ABORT = 3;

  localparam int SLOTS_PER_PORT = 8;
  localparam int SLOT_BYTES     = 2048;
  localparam int CONTEXTS       = 512;

  // context word as stored, bit 127 first
  typedef struct packed {
    logic [3:0]  zero;
    logic [7:0]  seq_id;
    logic        complete;
    logic        error;
    logic        port;
    logic        valid;
    logic [23:0] bytes_rcvd;
    logic [23:0] burst_len;
    logic [63:0] host_addr;
  } context_t;

  // event word, bit 63 first
  typedef struct packed {
    logic [3:0]  kind;
    logic [3:0]  code;
    logic        port;
    logic [6:0]  zero_a;
    logic [15:0] rx_id;
    logic [7:0]  zero_b;
    logic [23:0] bytes_rcvd;
  } event_t;

  // Failure log shared by every bench class
  class fcx_log;
    static int errors = 0;
    static int max_errors = 20;

    static function void error(string text);
      $display("MISMATCH %0t: %s", $realtime, text);
      errors++;
    endfunction

    static function void note(string text);
      $display("[%0t] %s", $realtime, text);
    endfunction
  endclass

  // Repeatable random numbers, the same in every simulator
  class fcx_random;
    static bit [31:0] state = 32'h2545_f491;

    static function void seed(int unsigned value);
      state = value ^ 32'h9e37_79b9;
      if (state == 0)
        state = 32'h1;
      void'(next());
    endfunction

    static function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    static function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + (next() % (high - low + 1));
    endfunction

    static function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction

    static function bit [63:0] next64();
      return {next(), next()};
    endfunction
  endclass

  // One frame as the MAC delivers it at the west pins
  class fcx_frame;
    static int serial_count = 0;

    int          serial;
    int          port;
    byte unsigned bytes[$];
    bit          mac_error;
    int          gap;
    int          hole_percent;
    string       label;
    longint      start_at;

    // what the bench saw when the frame crossed the pins
    bit          port_enabled;
    int          epoch;
    bit          racy;
    bit          over_credit;
    bit          unmodelled;
    bit          no_start;
    int          restart_word;
    int          abort_count;
    bit          held_at_abort;
    longint      start_cycle;
    longint      header_cycle;
    longint      end_cycle;

    // The MAC stops before word pause_word until fc_cycle reaches resume_at, for ever while
    // resume_at is -1
    int          pause_word;
    longint      resume_at;

    // what the model saw of it on wc_*
    bit          delivered;
    longint      first_beat_cycle;
    longint      last_beat_cycle;

    function new(int port_number);
      serial = serial_count++;
      port = port_number;
      mac_error = 0;
      gap = 0;
      hole_percent = 0;
      label = "";
      port_enabled = 1;
      epoch = -1;
      racy = 0;
      over_credit = 0;
      unmodelled = 0;
      no_start = 0;
      restart_word = -1;
      abort_count = 0;
      held_at_abort = 0;
      start_cycle = -1;
      header_cycle = -1;
      end_cycle = -1;
      start_at = -1;
      pause_word = -1;
      resume_at = -1;
      delivered = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    endfunction

    function bit paused(int word_index, longint cycle);
      return word_index == pause_word && (resume_at < 0 || cycle < resume_at);
    endfunction

    function int words();
      return (bytes.size() + 7) / 8;
    endfunction

    function bit [63:0] word(int index);
      bit [63:0] value = '0;
      for (int lane = 0; lane < 8; lane++)
        if (index * 8 + lane < bytes.size())
          value[lane*8 +: 8] = bytes[index*8 + lane];
      return value;
    endfunction

    function bit [7:0] byte_enable(int index);
      bit [7:0] mask = '0;
      for (int lane = 0; lane < 8; lane++)
        if (index * 8 + lane < bytes.size())
          mask[lane] = 1'b1;
      return mask;
    endfunction

    function bit [7:0] r_ctl();
      return bytes.size() > 0 ? bytes[0] : 8'h00;
    endfunction

    function bit [7:0] type_field();
      return bytes.size() > 8 ? bytes[8] : 8'h00;
    endfunction

    function bit [23:0] f_ctl();
      return bytes.size() > 11 ? {bytes[9], bytes[10], bytes[11]} : 24'h0;
    endfunction

    function bit [7:0] seq_id();
      return bytes.size() > 12 ? bytes[12] : 8'h00;
    endfunction

    function bit [7:0] df_ctl();
      return bytes.size() > 13 ? bytes[13] : 8'h00;
    endfunction

    function bit [15:0] rx_id();
      return bytes.size() > 19 ? {bytes[18], bytes[19]} : 16'h0;
    endfunction

    function bit [31:0] offset();
      return bytes.size() > 23 ? {bytes[20], bytes[21], bytes[22], bytes[23]} : 32'h0;
    endfunction

    function bit is_runt();
      return bytes.size() < 24;
    endfunction

    function bit is_kept_type();
      bit [23:0] control = f_ctl();
      return r_ctl() == 8'h01 && type_field() == 8'h08 && !control[23] && control[3] && df_ctl() == 8'h00;
    endfunction

    function int data_field_length();
      return bytes.size() < 24 ? 0 : bytes.size() - 24;
    endfunction

    function int payload_length();
      int length = bytes.size() - 24 - int'(f_ctl() & 24'h3);
      return length < 0 ? 0 : length;
    endfunction

    function byte unsigned payload(int index);
      return bytes[24 + index];
    endfunction

    // Build an FCP_DATA frame of a target write exchange
    static function fcx_frame data_frame(int port_number, int rx_id, bit [31:0] offset, int length,
                                         int seq_id = 0, int fill = -1);
      fcx_frame frame = new(port_number);
      bit [23:0] control;
      bit [15:0] ox_id = 16'(fcx_random::next());

      if (fill < 0)
        fill = (4 - (length % 4)) % 4;
      control = 24'h000008 | 24'(fill);
      if (fcx_random::chance(50))
        control[19] = 1'b1;
      if (fcx_random::chance(30))
        control[16] = 1'b1;

      frame.bytes.push_back(8'h01);
      for (int i = 0; i < 3; i++)
        frame.bytes.push_back(8'(fcx_random::next()));
      frame.bytes.push_back(8'h00);
      for (int i = 0; i < 3; i++)
        frame.bytes.push_back(8'(fcx_random::next()));
      frame.bytes.push_back(8'h08);
      frame.bytes.push_back(control[23:16]);
      frame.bytes.push_back(control[15:8]);
      frame.bytes.push_back(control[7:0]);
      frame.bytes.push_back(8'(seq_id));
      frame.bytes.push_back(8'h00);
      frame.bytes.push_back(8'(fcx_random::next()));
      frame.bytes.push_back(8'(fcx_random::next()));
      frame.bytes.push_back(ox_id[15:8]);
      frame.bytes.push_back(ox_id[7:0]);
      frame.bytes.push_back(8'(rx_id >> 8));
      frame.bytes.push_back(8'(rx_id));
      frame.bytes.push_back(offset[31:24]);
      frame.bytes.push_back(offset[23:16]);
      frame.bytes.push_back(offset[15:8]);
      frame.bytes.push_back(offset[7:0]);
      for (int i = 0; i < length + fill; i++)
        frame.bytes.push_back(8'(fcx_random::next()));
      return frame;
    endfunction

    function void set_byte(int index, bit [7:0] value);
      bytes[index] = value;
    endfunction

    function void set_f_ctl(bit [23:0] control);
      bytes[9] = control[23:16];
      bytes[10] = control[15:8];
      bytes[11] = control[7:0];
    endfunction

    function string describe();
      string text;
      text = $sformatf("frame %0d", serial);
      if (label != "")
        text = {text, " (", label, ")"};
      text = {text, $sformatf(" port %0d rx_id %0d ro %0d payload %0d bytes", port, rx_id(), offset(),
                              payload_length())};
      if (mac_error)
        text = {text, " with MAC error"};
      return text;
    endfunction
  endclass

endpackage
