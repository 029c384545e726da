// Reference model and scoreboard

`timescale 1ns/1ps

package fcx_ref_model_pkg;

  import fcx_bench_pkg::*;

  // A frame that should leave on wc_*, beat by beat
  class fcx_expected_frame;
    fcx_frame    frame;
    int          port;
    int          rx_id;
    int          length;
    bit [63:0]   start_addr;
    bit [63:0]   beat_addr[$];
    bit [127:0]  beat_data[$];
    bit [15:0]   beat_enable[$];
    int          next_beat;
    bit          maybe;
    bit          presented;
    bit          discard_sure;
    bit          account_sure;
    bit          account_lost;
    longint      fc2_fall_cycle;
    longint      end_cycle;
    longint      first_valid_cycle;

    function new(fcx_frame source, bit [63:0] address, longint cycle);
      frame = source;
      port = source.port;
      rx_id = int'(source.rx_id());
      length = source.payload_length();
      start_addr = address;
      next_beat = 0;
      maybe = 0;
      presented = 0;
      discard_sure = 0;
      account_sure = 1;
      account_lost = 0;
      fc2_fall_cycle = -1;
      end_cycle = cycle;
      first_valid_cycle = -1;
      build_beats();
    endfunction

    // Cut the payload into 16-byte host lines
    function void build_beats();
      bit [63:0] first_line = start_addr & ~64'hf;
      bit [63:0] last_line = (start_addr + 64'(length) - 64'd1) & ~64'hf;
      for (bit [63:0] line = first_line; line <= last_line; line += 64'd16) begin
        bit [127:0] data = '0;
        bit [15:0] enable = '0;
        for (int lane = 0; lane < 16; lane++) begin
          bit [63:0] address = line + 64'(lane);
          if (address >= start_addr && address < start_addr + 64'(length)) begin
            enable[lane] = 1'b1;
            data[lane*8 +: 8] = frame.payload(int'(address - start_addr));
          end
        end
        beat_addr.push_back(line);
        beat_data.push_back(data);
        beat_enable.push_back(enable);
      end
    endfunction

    function bit beat_matches(int index, bit [63:0] address, bit [127:0] data, bit [15:0] enable);
      if (address !== beat_addr[index] || enable !== beat_enable[index])
        return 0;
      for (int lane = 0; lane < 16; lane++)
        if (enable[lane] && data[lane*8 +: 8] !== beat_data[index][lane*8 +: 8])
          return 0;
      return 1;
    endfunction

    function int beats();
      return beat_addr.size();
    endfunction
  endclass

  // An event that should come out on evt_*
  class fcx_expected_event;
    event_t value;
    bit     check_port;
    bit     check_bytes;
    bit     optional;
    string  cause;

    function new(int kind, int code, int port, int rx_id, int bytes_rcvd, string why);
      value = '0;
      value.kind = 4'(kind);
      value.code = 4'(code);
      value.port = 1'(port);
      value.rx_id = 16'(rx_id);
      value.bytes_rcvd = 24'(bytes_rcvd);
      check_port = 1;
      check_bytes = 1;
      optional = 0;
      cause = why;
    endfunction

    function bit agrees(event_t seen);
      return seen.kind == value.kind && seen.code == value.code && seen.rx_id == value.rx_id &&
             seen.zero_a == 0 && seen.zero_b == 0 &&
             (!check_port || seen.port == value.port) &&
             (!check_bytes || seen.bytes_rcvd == value.bytes_rcvd);
    endfunction

    function string describe();
      return $sformatf("kind %0d code %0d port %0s rx_id %0d bytes %0s (%s)", value.kind, value.code,
                       check_port ? $sformatf("%0d", value.port) : "any", value.rx_id,
                       check_bytes ? $sformatf("%0d", value.bytes_rcvd) : "any", cause);
    endfunction
  endclass

  // Transaction-level model of the block, fed from the pins
  class fcx_ref_model;
    context_t    ctx[CONTEXTS];
    bit          ctx_loose[CONTEXTS];
    bit          abort_pending[CONTEXTS];
    int          abort_count[CONTEXTS];
    int          fc2_epoch;
    bit [1:0]    port_enable;
    int unsigned frames[2];
    int unsigned not_kept[2];
    int unsigned discards[2];
    int unsigned discards_loose[2];
    int unsigned empty[2];
    int unsigned runt[2];
    bit [1:0]    overrun;
    int unsigned account_drops_low;
    int unsigned account_drops_high;
    bit [31:0]   ctx_data[4];
    bit          fc2_up;
    bit          outcome_window;

    fcx_expected_frame egress[$];
    fcx_expected_frame current;
    fcx_expected_event events[$];
    longint      freed[2][$];
    int          freed_ahead[2][$];
    longint      rrdy_cycles[2][$];

    // figures
    bit          measure_frame_latency;
    bit          measure_rrdy_latency;
    int          min_frame_latency;
    int          max_frame_latency;
    int          max_rrdy_latency;
    int          max_rrdy_miss;
    int          frame_latency_limit;
    int          rrdy_latency_limit;
    int          frame_latency_misses;
    int          rrdy_latency_misses;
    longint      delivered_bytes;
    int          delivered_frames;
    longint      done_cycle[$];
    int          done_bytes[$];
    int          events_seen;
    event_t      seen_log[$];
    longint      seen_cycle[$];

    // reads that race with ACCOUNTs of the same context
    int          read_race_rx_id;
    int unsigned read_race_bytes[$];

    function new();
      reset_all();
      measure_frame_latency = 0;
      measure_rrdy_latency = 0;
      min_frame_latency = 1 << 30;
      max_frame_latency = -1;
      max_rrdy_latency = -1;
      max_rrdy_miss = -1;
      frame_latency_limit = 9;
      rrdy_latency_limit = 5;
      frame_latency_misses = 0;
      rrdy_latency_misses = 0;
      delivered_bytes = 0;
      delivered_frames = 0;
      events_seen = 0;
      read_race_rx_id = -1;
    endfunction

    function void reset_all();
      for (int i = 0; i < CONTEXTS; i++) begin
        ctx[i] = '0;
        ctx_loose[i] = 0;
        abort_pending[i] = 0;
        abort_count[i] = 0;
      end
      fc2_epoch = 0;
      reset_fc_counters();
      account_drops_low = 0;
      account_drops_high = 0;
      ctx_data = '{default: '0};
      fc2_up = 1;
      outcome_window = 0;
      egress.delete();
      current = null;
      events.delete();
      freed[0].delete();
      freed[1].delete();
      freed_ahead[0].delete();
      freed_ahead[1].delete();
    endfunction

    function void reset_fc_counters();
      port_enable = 2'b11;
      for (int p = 0; p < 2; p++) begin
        frames[p] = 0;
        not_kept[p] = 0;
        discards[p] = 0;
        discards_loose[p] = 0;
        empty[p] = 0;
        runt[p] = 0;
      end
      overrun = 2'b00;
    endfunction

    // Contexts, as the ring writes them

    function void arm(int rx_id, context_t word);
      ctx[rx_id] = word;
      ctx_loose[rx_id] = 0;
      abort_pending[rx_id] = 0;
    endfunction

    function void abort_begin(int rx_id);
      abort_pending[rx_id] = 1;
      abort_count[rx_id]++;
      foreach (egress[i])
        if (egress[i].rx_id == rx_id) begin
          egress[i].maybe = !egress[i].presented;
          egress[i].account_sure = 0;
          account_drops_high++;
        end
      if (current != null && current.rx_id == rx_id) begin
        current.account_sure = 0;
        account_drops_high++;
      end
      foreach (egress[i])
        if (egress[i].rx_id == rx_id)
          ctx_loose[rx_id] = 1;
      if (current != null && current.rx_id == rx_id)
        ctx_loose[rx_id] = 1;
    endfunction

    // Frames of the exchange that the MAC is still sending make the outcome loose too
    function void abort_in_flight(int rx_id);
      ctx_loose[rx_id] = 1;
      account_drops_high += 4;
    endfunction

    // A frame whose first beat was not yet on wc_* when CTX_STATUS showed the ABORT finished had
    // not started egress when the ABORT acted, so it must be discarded
    function void abort_done(int rx_id);
      ctx[rx_id].valid = 1'b0;
      abort_pending[rx_id] = 0;
      foreach (egress[i])
        if (egress[i].rx_id == rx_id && !egress[i].presented) begin
          egress[i].maybe = 1;
          egress[i].discard_sure = 1;
        end
    endfunction

    function void expect_aborted(int rx_id);
      expect_event(EVT_ABORTED, 0, ctx[rx_id].port, rx_id, int'(ctx[rx_id].bytes_rcvd),
                   $sformatf("abort of rx_id %0d", rx_id), ctx_loose[rx_id]);
    endfunction

    // Frames, from the cycle in which rx_end was at the pins

    function void expect_event(int kind, int code, int port, int rx_id, int bytes_rcvd, string why,
                               bit loose_bytes = 0, bit optional = 0);
      fcx_expected_event item = new(kind, code, port, rx_id, bytes_rcvd, why);
      item.check_bytes = !loose_bytes;
      item.optional = optional;
      events.push_back(item);
    endfunction

    function int lookup_code(fcx_frame frame);
      int rx_id = int'(frame.rx_id());
      int length = frame.payload_length();
      longint unsigned offset = longint'(frame.offset());
      int code = ERR_NONE;
      context_t word = ctx[rx_id];

      if (!word.valid)
        return ERR_NOT_ARMED;
      if (word.port != 1'(frame.port))
        code = ERR_PORT;
      if (code == ERR_NONE && (offset >= (1 << 24) || offset + longint'(length) > longint'(word.burst_len)))
        code = ERR_OFFSET;
      if (code == ERR_NONE && frame.data_field_length() > SLOT_BYTES)
        code = ERR_TOO_LONG;
      if (code == ERR_NONE && word.complete)
        code = ERR_COMPLETE;
      if (code == ERR_NONE && word.error)
        code = ERR_IN_ERROR;
      return code;
    endfunction

    // First word at the pins
    function void frame_first_word(fcx_frame frame, longint cycle);
      int rx_id = int'(frame.rx_id());
      frame.port_enabled = port_enable[frame.port];
      frame.start_cycle = cycle;
      if (frame.over_credit)
        overrun[frame.port] = 1'b1;
      if (rx_id < CONTEXTS) begin
        frame.abort_count = abort_count[rx_id];
        frame.racy = abort_pending[rx_id];
      end
    endfunction

    // Word 2, which holds RX_ID and the offset, at the pins
    function void frame_header(fcx_frame frame);
      int rx_id = int'(frame.rx_id());
      frame.epoch = fc2_up ? fc2_epoch : -1;
      frame.racy |= outcome_window || (rx_id < CONTEXTS && abort_pending[rx_id]);
    endfunction

    // Predict what becomes of a frame at its last word, and return its error code, or -1 when it is
    // dropped or discarded without an event
    function int frame_ended(fcx_frame frame, longint cycle);
      int port = frame.port;
      int rx_id = int'(frame.rx_id());
      bit fc2_running = fc2_up && frame.epoch == fc2_epoch;
      int code;
      fcx_expected_frame item;

      frame.end_cycle = cycle;
      if (frame.over_credit) begin
        not_kept[port]++;
        return -1;
      end
      if (!frame.port_enabled) begin
        not_kept[port]++;
        return -1;
      end
      if (frame.is_runt()) begin
        runt[port]++;
        return -1;
      end
      // A MAC error is judged at the last word, so only a reset or sweep under way then silences its
      // event. A header that arrived before an fc2_rst_n does not, and an ABORT of the RX_ID that the
      // untrusted header names never makes the event optional.
      if (frame.mac_error) begin
        discards[port]++;
        if (!fc2_up)
          return -1;
        expect_event(EVT_PORT_ERROR, ERR_MAC, port, rx_id, 0, frame.describe());
        return ERR_MAC;
      end
      if (!frame.is_kept_type()) begin
        not_kept[port]++;
        return -1;
      end
      if (frame.payload_length() == 0) begin
        empty[port]++;
        return -1;
      end
      discards[port]++;
      if (!fc2_running)
        return -1;

      // A frame that held a slot when its ABORT was written raises no event. It may still be delivered
      // while the ABORT runs, but one that ends after the ABORT has finished is discarded.
      if (frame.held_at_abort && rx_id < CONTEXTS) begin
        if (!abort_pending[rx_id])
          return -1;
        discards[port]--;
        item = new(frame, ctx[rx_id].host_addr + 64'(frame.offset()), cycle);
        item.maybe = 1;
        item.account_sure = 0;
        egress.push_back(item);
        account_drops_high++;
        return -1;
      end
      if (rx_id < CONTEXTS && (abort_pending[rx_id] || frame.abort_count != abort_count[rx_id]))
        frame.racy = 1;
      if (rx_id >= CONTEXTS) begin
        expect_event(EVT_PORT_ERROR, ERR_UNKNOWN, port, rx_id, 0, frame.describe(), 0, frame.racy);
        return ERR_UNKNOWN;
      end

      code = lookup_code(frame);
      if (frame.racy) begin
        // the frame meets the context before or after the command, so either outcome is taken
        discards[port]--;
        item = new(frame, ctx[rx_id].host_addr + 64'(frame.offset()), cycle);
        item.maybe = 1;
        item.account_sure = 0;
        egress.push_back(item);
        expect_event(EVT_ERROR, ERR_NOT_ARMED, port, rx_id, 0, frame.describe(), 1, 1);
        if (code != ERR_NONE)
          expect_event(EVT_ERROR, code, port, rx_id, 0, frame.describe(), 1, 1);
        account_drops_high++;
        return code;
      end
      if (code != ERR_NONE) begin
        if (code == ERR_PORT || code == ERR_OFFSET || code == ERR_TOO_LONG)
          ctx[rx_id].error = 1'b1;
        expect_event(EVT_ERROR, code, port, rx_id, int'(ctx[rx_id].bytes_rcvd), frame.describe(),
                     ctx_loose[rx_id]);
        return code;
      end

      discards[port]--;
      item = new(frame, ctx[rx_id].host_addr + 64'(frame.offset()), cycle);
      egress.push_back(item);
      return ERR_NONE;
    endfunction

    // ACCOUNT after the last beat is accepted
    function void account(fcx_expected_frame item);
      int rx_id = item.rx_id;
      context_t word = ctx[rx_id];

      if (item.account_lost)
        return;
      if (!item.account_sure || ctx_loose[rx_id]) begin
        ctx_loose[rx_id] = 1;
        if (ctx[rx_id].valid && int'(ctx[rx_id].bytes_rcvd) + item.length == int'(ctx[rx_id].burst_len))
          expect_event(EVT_COMPLETE, 0, item.port, rx_id, 0, item.frame.describe(), 1, 1);
        return;
      end
      if (!word.valid) begin
        account_drops_low++;
        account_drops_high++;
        return;
      end
      if (word.error)
        return;
      if (int'(word.bytes_rcvd) + item.length > int'(word.burst_len)) begin
        ctx[rx_id].error = 1'b1;
        expect_event(EVT_ERROR, ERR_OVERRUN, item.port, rx_id, int'(word.bytes_rcvd), item.frame.describe());
        return;
      end
      ctx[rx_id].bytes_rcvd = word.bytes_rcvd + 24'(item.length);
      ctx[rx_id].seq_id = item.frame.seq_id();
      if (rx_id == read_race_rx_id)
        read_race_bytes.push_back(int'(ctx[rx_id].bytes_rcvd));
      if (ctx[rx_id].bytes_rcvd == word.burst_len) begin
        ctx[rx_id].complete = 1'b1;
        expect_event(EVT_COMPLETE, 0, item.port, rx_id, int'(word.burst_len), item.frame.describe());
      end
    endfunction

    // Beats seen on wc_*

    // A beat that appears on wc_* with no frame under way is the first beat of the frame at the head
    // of the egress, and that frame has started egress. Frames ahead of it that do not match were
    // discarded.
    function void beat_presented(bit [63:0] address, bit [127:0] data, bit [15:0] enable, longint cycle);
      if (current != null)
        return;
      while (egress.size() > 0) begin
        fcx_expected_frame head = egress[0];
        if (head.beat_matches(0, address, data, enable)) begin
          if (head.discard_sure)
            fcx_log::error($sformatf("%s started egress after CTX_STATUS showed the ABORT of rx_id %0d finished",
                                     head.frame.describe(), head.rx_id));
          head.presented = 1;
          head.maybe = 0;
          head.discard_sure = 0;
          head.frame.first_beat_cycle = cycle;
          return;
        end
        if (!head.maybe)
          return;
        void'(egress.pop_front());
        discard_resolved(head);
      end
    endfunction

    function void beat(bit [63:0] address, bit [127:0] data, bit [15:0] enable, longint cycle,
                       longint valid_since);
      if (current == null) begin
        while (egress.size() > 0) begin
          fcx_expected_frame head = egress[0];
          if (head.beat_matches(0, address, data, enable)) begin
            current = head;
            void'(egress.pop_front());
            current.first_valid_cycle = valid_since;
            if (head.fc2_fall_cycle >= 0 && valid_since - head.fc2_fall_cycle > 10)
              fcx_log::error($sformatf("%s, queued before fc2_rst_n fell, started egress %0d cycles after the fall",
                                       head.frame.describe(), valid_since - head.fc2_fall_cycle));
            frame_started(current);
            break;
          end
          if (!head.maybe)
            break;
          void'(egress.pop_front());
          discard_resolved(head);
        end
        if (current == null) begin
          if (egress.size() > 0)
            fcx_log::error($sformatf("wc beat addr %h be %h data %h is not beat 0 of %s (addr %h be %h data %h)",
                                     address, enable, data, egress[0].frame.describe(),
                                     egress[0].beat_addr[0], egress[0].beat_enable[0], egress[0].beat_data[0]));
          else
            fcx_log::error($sformatf("wc beat addr %h be %h data %h with no frame expected", address, enable, data));
          return;
        end
      end
      else if (!current.beat_matches(current.next_beat, address, data, enable)) begin
        fcx_log::error($sformatf("wc beat %0d of %s: got addr %h be %h data %h, expected addr %h be %h data %h",
                                 current.next_beat, current.frame.describe(), address, enable, data,
                                 current.beat_addr[current.next_beat], current.beat_enable[current.next_beat],
                                 current.beat_data[current.next_beat]));
        current = null;
        return;
      end
      current.next_beat++;
      if (current.next_beat == current.beats()) begin
        current.frame.delivered = 1;
        current.frame.last_beat_cycle = cycle;
        frame_done(current, cycle);
        current = null;
      end
    endfunction

    function void frame_started(fcx_expected_frame item);
      int latency = int'(item.first_valid_cycle - item.end_cycle);
      if (!measure_frame_latency)
        return;
      if (latency > max_frame_latency)
        max_frame_latency = latency;
      if (latency < min_frame_latency)
        min_frame_latency = latency;
      if (latency > frame_latency_limit) begin
        frame_latency_misses++;
        if (frame_latency_misses <= 4)
          fcx_log::note($sformatf("first beat of %s came %0d cycles after rx_end, over %0d",
                                  item.frame.describe(), latency, frame_latency_limit));
      end
    endfunction

    function void frame_done(fcx_expected_frame item, longint cycle);
      frames[item.port]++;
      delivered_bytes += item.length;
      delivered_frames++;
      done_cycle.push_back(cycle);
      done_bytes.push_back(item.length);
      freed_ahead[item.port].push_back(freed[item.port].size());
      freed[item.port].push_back(cycle);
      account(item);
    endfunction

    function void discard_resolved(fcx_expected_frame item);
      discards[item.port]++;
    endfunction

    // Close every open question at the end of a phase
    function void settle();
      while (egress.size() > 0 && egress[0].maybe) begin
        discard_resolved(egress[0]);
        void'(egress.pop_front());
      end
      for (int i = events.size() - 1; i >= 0; i--)
        if (events[i].optional)
          events.delete(i);
    endfunction

    function int frames_pending();
      int count = current != null;
      foreach (egress[i])
        if (!egress[i].maybe)
          count++;
      return count;
    endfunction

    function int events_pending();
      int count = 0;
      foreach (events[i])
        if (!events[i].optional)
          count++;
      return count;
    endfunction

    function int events_pending_for(int rx_id);
      int count = 0;
      foreach (events[i])
        if (!events[i].optional && int'(events[i].value.rx_id) == rx_id)
          count++;
      return count;
    endfunction

    function void report_pending();
      if (current != null)
        fcx_log::error($sformatf("%s stopped after %0d of %0d beats", current.frame.describe(),
                                 current.next_beat, current.beats()));
      foreach (egress[i])
        if (!egress[i].maybe)
          fcx_log::error($sformatf("%s never left on wc", egress[i].frame.describe()));
      foreach (events[i])
        if (!events[i].optional)
          fcx_log::error($sformatf("event never came: %s", events[i].describe()));
    endfunction

    // Events seen on evt_*

    // An event that matches both an optional and a required expectation with the same fields is
    // taken as the required one, because either may be the one that the pins show.
    function void event_seen(event_t seen, longint cycle);
      int chosen = -1;
      events_seen++;
      seen_log.push_back(seen);
      seen_cycle.push_back(cycle);
      foreach (events[i])
        if (chosen < 0 && !events[i].optional && events[i].agrees(seen))
          chosen = i;
      foreach (events[i])
        if (chosen < 0 && events[i].agrees(seen))
          chosen = i;
      if (chosen < 0) begin
        fcx_log::error($sformatf("unexpected event %h: kind %0d code %0d port %0d rx_id %0d bytes %0d", seen,
                                 seen.kind, seen.code, seen.port, seen.rx_id, seen.bytes_rcvd));
        return;
      end
      for (int j = 0; j < chosen; j++)
        if (!events[j].optional && events[j].value.rx_id == seen.rx_id &&
            events[j].value.kind != EVT_PORT_ERROR && seen.kind != EVT_PORT_ERROR)
          fcx_log::error($sformatf("event %h came before the earlier expected %s", seen, events[j].describe()));
      events.delete(chosen);
    endfunction

    // R_RDY pulses seen at the west pins

    // Each pulse pays the oldest delivered frame still owed a credit. Pulses for discarded frames,
    // whose slots free at no stated time, can only make a delivered frame's credit look earlier, so
    // a frame is late only when it waited more than the limit plus one cycle for each delivered
    // frame ahead of it.
    function void rrdy_seen(int port, longint cycle);
      int latency;
      int ahead;
      rrdy_cycles[port].push_back(cycle);
      if (freed[port].size() == 0)
        return;
      latency = int'(cycle - freed[port].pop_front());
      ahead = freed_ahead[port].pop_front();
      if (measure_rrdy_latency && latency > max_rrdy_latency)
        max_rrdy_latency = latency;
      if (latency > rrdy_latency_limit + ahead) begin
        rrdy_latency_misses++;
        if (latency > max_rrdy_miss)
          max_rrdy_miss = latency;
        if (rrdy_latency_misses <= 4)
          fcx_log::note($sformatf("port %0d R_RDY came %0d cycles after its last beat, over %0d with %0d credits ahead",
                                  port, latency, rrdy_latency_limit + ahead, ahead));
      end
    endfunction

    // A clock domain's reset, as the pins show it

    // The ops that the fc_clk side had sent may be lost from the moment fc_rst_n falls
    function void fc_reset_begin();
      foreach (events[i])
        if (events[i].value.kind == EVT_ABORTED)
          events[i].check_bytes = 0;
        else
          events[i].optional = 1;
      foreach (egress[i])
        ctx_loose[egress[i].rx_id] = 1;
      if (current != null)
        ctx_loose[current.rx_id] = 1;
      for (int i = 0; i < CONTEXTS; i++)
        if (abort_pending[i])
          ctx_loose[i] = 1;
    endfunction

    // Frames in flight are cut off once the logic is in reset
    function void fc_reset();
      foreach (egress[i])
        ctx_loose[egress[i].rx_id] = 1;
      if (current != null)
        ctx_loose[current.rx_id] = 1;
      foreach (events[i])
        events[i].optional = 1;
      for (int i = 0; i < CONTEXTS; i++)
        if (abort_pending[i])
          ctx_loose[i] = 1;
      egress.delete();
      current = null;
      freed[0].delete();
      freed[1].delete();
      freed_ahead[0].delete();
      freed_ahead[1].delete();
      reset_fc_counters();
      account_drops_high += 2 * SLOTS_PER_PORT;
    endfunction

    // Frames not yet in egress are discarded, and every context is swept to zero
    function void fc2_reset(longint cycle);
      foreach (egress[i]) begin
        egress[i].maybe = !egress[i].presented;
        egress[i].account_lost = 1;
        if (!egress[i].presented)
          egress[i].fc2_fall_cycle = cycle;
      end
      if (current != null)
        current.account_lost = 1;
      foreach (events[i])
        events[i].optional = 1;
      for (int i = 0; i < CONTEXTS; i++) begin
        ctx[i] = '0;
        ctx_loose[i] = 0;
        abort_pending[i] = 0;
      end
      account_drops_low = 0;
      account_drops_high = 2 * SLOTS_PER_PORT;
      ctx_data = '{default: '0};
      fc2_up = 0;
      fc2_epoch++;
    endfunction

    // Events from before an fc_clk2 reset can no longer come once the sweep is over
    function void fc2_came_up();
      fc2_up = 1;
      for (int i = events.size() - 1; i >= 0; i--)
        if (events[i].optional)
          events.delete(i);
    endfunction

    // Registers

    function bit [31:0] register_value(bit [15:0] address, output bit [31:0] mask);
      mask = 32'hffff_ffff;
      case (address)
        REG_ID:                return ID_VALUE;
        REG_PORT_ENABLE:       return {30'b0, port_enable};
        REG_FRAMES:            return frames[0];
        REG_FRAMES + 4:        return frames[1];
        REG_NOT_KEPT:          return not_kept[0];
        REG_NOT_KEPT + 4:      return not_kept[1];
        REG_DISCARDS:          return discards[0];
        REG_DISCARDS + 4:      return discards[1];
        REG_EMPTY_RUNT:        return {runt[0][15:0], empty[0][15:0]};
        REG_EMPTY_RUNT + 4:    return {runt[1][15:0], empty[1][15:0]};
        REG_SLOTS_FREE:        return slots_free(SLOTS_PER_PORT, SLOTS_PER_PORT);
        REG_CTX_CMD:           return 32'h0;
        REG_CTX_STATUS:        return 32'h0;
        REG_CTX_DATA:          return ctx_data[0];
        REG_CTX_DATA + 4:      return ctx_data[1];
        REG_CTX_DATA + 8:      return ctx_data[2];
        REG_CTX_DATA + 12:     return ctx_data[3];
        REG_EVQ_COUNT:         return 32'h0;
        default: begin
          mask = '0;
          return '0;
        end
      endcase
    endfunction

    // SLOTS_FREE with the given free slots and the overrun bits as the model holds them
    function bit [31:0] slots_free(int free0, int free1);
      return {1'b1, 13'b0, overrun, 4'h0, 4'(free1), 4'h0, 4'(free0)};
    endfunction

    // A WRITE of SLOTS_FREE clears the overrun bits written as 1 and nothing else
    function void slots_free_written(bit [31:0] value);
      overrun &= ~value[17:16];
    endfunction

    // Compare a READ result with the model
    function void check_context(int rx_id, bit [127:0] word);
      context_t seen = word;
      context_t want = ctx[rx_id];
      string where = $sformatf("READ of rx_id %0d: got %h, model %h", rx_id, word, want);

      if (seen.valid != want.valid || seen.port != want.port || seen.host_addr != want.host_addr ||
          seen.burst_len != want.burst_len || seen.zero != want.zero)
        fcx_log::error(where);
      else if (rx_id == read_race_rx_id) begin
        bit found = 0;
        foreach (read_race_bytes[i])
          if (read_race_bytes[i] == int'(seen.bytes_rcvd))
            found = 1;
        if (!found)
          fcx_log::error({where, ", bytes_rcvd is none of the counts that the ACCOUNTs passed through"});
        if (seen.complete != (seen.bytes_rcvd == seen.burst_len))
          fcx_log::error({where, ", complete does not follow bytes_rcvd"});
      end
      else if (!ctx_loose[rx_id] && word != 128'(want))
        fcx_log::error(where);
    endfunction
  endclass

endpackage
