`timescale 1ns/1ps

package cmb_ref_model_pkg;

  // HEADER AND REGISTER MAP

  localparam bit [3:0] TYPE_WRITE = 4'hE;
  localparam bit [3:0] TYPE_READ = 4'hF;

  localparam bit [15:0] ADDR_ID = 16'h000;
  localparam bit [15:0] ADDR_TIMEOUT = 16'h001;
  localparam bit [15:0] ADDR_FILL = 16'h002;
  localparam bit [15:0] ADDR_ACK_COUNT = 16'h003;
  localparam bit [15:0] ADDR_MSG_COUNT = 16'h004;
  localparam bit [15:0] ADDR_BATCH_COUNT = 16'h005;
  localparam bit [15:0] ADDR_ERROR = 16'h006;
  localparam bit [15:0] ADDR_DEST_MAP = 16'h100;

  localparam int DESTINATIONS = 32;
  localparam int LANE_FIFO_DEPTH = 32;
  localparam int TIMEOUT_RESET = 1024;

  typedef enum int {
    MSG_OPEN,                            // beats still arriving at the ingress
    MSG_PENDING,
    MSG_AT_RISK,                         // may be dropped by a reset
    MSG_DELIVERED,
    MSG_LOST
  } msg_state_e;

  typedef enum int {
    CHECK_MODEL,                         // value predicted by the model
    CHECK_NONE,
    CHECK_VALUE,                         // value given with the packet
    CHECK_ID
  } read_check_e;

  // RANDOM NUMBERS

  // A private generator keeps the stimulus of a seed the same in every
  // simulator, whatever the simulator does with its own seeds.
  class cmb_random;
    bit [63:0] state;

    // The seed is spread over all 64 bits first, so that neighbouring seeds
    // start far apart.
    function new(int seed);
      bit [63:0] z = {32'h0, seed} + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      state = z ^ (z >> 31);
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] beat();
      bit [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = next();
      return value;
    endfunction
  endclass

  // PACKETS AND MESSAGES

  class cmb_read;
    bit [15:0] addr = 0;
    bit [63:0] value = 0;
    read_check_e check = CHECK_MODEL;
    realtime time_accepted = 0;
    bit done = 0;
    bit [63:0] got = 0;
  endclass

  class cmb_packet;
    bit [31:0] hdr;
    bit [255:0] beats[$];
    int gap_before[$];                   // idle core cycles ahead of each beat
    read_check_e check = CHECK_MODEL;
    bit [63:0] expect_value = 0;
    bit probe = 0;                       // latency is measured from its last beat
    bit never_held = 0;                  // no rule lets the ingress hold its beats
    cmb_read read;
  endclass

  class cmb_message;
    int id = 0;
    bit [31:0] word = 0;                 // expected descriptor word
    int length = 0;
    int dest = 0;
    int pdest = 0;
    int epoch = 0;
    bit [255:0] beats[$];
    realtime first_time = 0;
    realtime last_time = 0;
    msg_state_e state = MSG_OPEN;
    int risk_event = -1;
    bit risk_core = 0;
    bit probe = 0;
  endclass

  // REFERENCE MODEL

  class cmb_ref_model;

    // sizes from the ID register
    int buffers = 64;
    int depth = 32;

    // configuration
    bit [15:0] timeout = TIMEOUT_RESET;
    bit [6:0] fill = 32;
    bit [4:0] dest_map[DESTINATIONS];
    realtime fill_written = 0;

    // counters
    bit [31:0] msg_count = 0;
    bit [15:0] length_errors = 0;
    bit [15:0] address_errors = 0;
    int batches_since_core_reset = 0;

    // ingress state
    cmb_message current;
    int beats_left = 0;
    int next_id = 0;
    int epoch = 0;

    // tracking
    cmb_message by_tag[int];
    cmb_message in_order[$];             // acceptance order, all destinations
    cmb_message dest_order[DESTINATIONS][$];
    cmb_read reads[$];
    int delivered = 0;
    int delivered_beats = 0;
    int lost = 0;
    int lost_beats_by_event[int];
    int events = 0;

    // errors
    int error_count = 0;
    string first_error = "";

    function new();
      current = null;
      reset_config();
    endfunction

    function void fail(string text);
      error_count++;
      if (error_count == 1)
        first_error = text;
      if (error_count <= 40)
        $display("[%0.3f ns] ERROR %s", $realtime, text);
      else if (error_count == 41)
        $display("[%0.3f ns] ERROR further errors are counted but not printed", $realtime);
    endfunction

    function void note(string text);
      $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    function void set_sizes(int buffer_count, int buffer_depth);
      buffers = buffer_count;
      depth = buffer_depth;
      fill = buffer_depth;
    endfunction

    function void reset_config();
      timeout = TIMEOUT_RESET;
      fill = depth;
      fill_written = $realtime;
      for (int d = 0; d < DESTINATIONS; d++)
        dest_map[d] = d;
      msg_count = 0;
      length_errors = 0;
      address_errors = 0;
      batches_since_core_reset = 0;
    endfunction

    function int fill_beats();
      if (fill == 0 || fill > depth)
        return depth;
      return fill;
    endfunction

    // A message that needs a new buffer may wait at the ingress while its
    // destination holds two buffers or while every buffer is held. Below 64
    // buffers the second case can come alone.
    function bit open_may_wait(int dest_buffers, int held_buffers);
      return dest_buffers >= 2 || held_buffers >= buffers;
    endfunction

    // ACCEPTED BEATS

    function bit [63:0] register_value(bit [15:0] addr, output bit known);
      known = 1;
      case (addr)
        ADDR_ID: return {48'h0, 8'(depth), 8'(buffers)};
        ADDR_TIMEOUT: return {48'h0, timeout};
        ADDR_FILL: return {57'h0, fill};
        ADDR_ACK_COUNT: return 0;
        ADDR_MSG_COUNT: return {32'h0, msg_count};
        ADDR_BATCH_COUNT: return 0;
        ADDR_ERROR: return {32'h0, address_errors, length_errors};
        default: begin
          if (addr >= ADDR_DEST_MAP && addr < ADDR_DEST_MAP + DESTINATIONS)
            return {59'h0, dest_map[addr - ADDR_DEST_MAP]};
          known = 0;
          return 0;
        end
      endcase
    endfunction

    // Both error counts stop at 0xFFFF until a write to ERROR clears them.
    function bit [15:0] saturating_increment(bit [15:0] count);
      return (count == 16'hFFFF) ? count : count + 16'd1;
    endfunction

    function void config_write(bit [15:0] addr, bit [63:0] value);
      if (addr == ADDR_TIMEOUT)
        timeout = value[15:0];
      else if (addr == ADDR_FILL) begin
        fill = value[6:0];
        fill_written = $realtime;
      end
      else if (addr >= ADDR_DEST_MAP && addr < ADDR_DEST_MAP + DESTINATIONS) begin
        dest_map[addr - ADDR_DEST_MAP] = value[4:0];
        epoch++;
      end
      else if (addr == ADDR_ERROR) begin
        length_errors = 0;
        address_errors = 0;
      end
      else
        address_errors = saturating_increment(address_errors);
    endfunction

    function void config_read(cmb_packet packet, bit [15:0] addr);
      cmb_read read = new;
      bit known;
      read.addr = addr;
      read.value = register_value(addr, known);
      read.check = packet.check;
      read.time_accepted = $realtime;
      if (packet.check == CHECK_VALUE)
        read.value = packet.expect_value;
      if (!known)
        address_errors = saturating_increment(address_errors);
      if (addr == ADDR_ACK_COUNT || addr == ADDR_BATCH_COUNT)
        if (packet.check == CHECK_MODEL)
          read.check = CHECK_NONE;
      packet.read = read;
      reads.push_back(read);
    endfunction

    // Returns 1 when the beat ends its packet.
    function bit accept_beat(cmb_packet packet, bit [31:0] hdr, bit [255:0] data);
      bit [3:0] kind;
      int length_field;
      if (current == null) begin
        kind = hdr[8:5];
        if (kind == TYPE_WRITE) begin
          config_write(data[15:0], data[127:64]);
          return 1;
        end
        if (kind == TYPE_READ) begin
          config_read(packet, data[15:0]);
          return 1;
        end

        current = new;
        current.id = next_id++;
        length_field = hdr[12:9];
        current.length = length_field;
        if (length_field == 0 || length_field > 8) begin
          length_errors = saturating_increment(length_errors);
          current.length = (length_field == 0) ? 1 : 8;
        end
        current.dest = hdr[4:0];
        current.pdest = dest_map[hdr[4:0]];
        current.word = hdr;
        current.word[4:0] = current.pdest;
        current.word[12:9] = current.length;
        if (hdr[13])
          epoch++;
        current.epoch = epoch;
        current.first_time = $realtime;
        current.probe = packet.probe;
        msg_count++;
        beats_left = current.length;
        if (by_tag.exists(int'(hdr[31:14])))
          fail($sformatf("tag %0d reused while still tracked", hdr[31:14]));
        by_tag[int'(hdr[31:14])] = current;
        in_order.push_back(current);
        dest_order[current.pdest].push_back(current);
      end

      current.beats.push_back(data);
      beats_left--;
      if (beats_left == 0) begin
        current.last_time = $realtime;
        current.state = MSG_PENDING;
        current = null;
        return 1;
      end
      return 0;
    endfunction

    // RESETS

    // Marks every message not yet delivered and accepted before the limit as
    // one that the reset may drop. Returns the event number. A message already
    // at risk moves to the newer event, except that a core reset keeps the
    // messages it marked, since it drops all of them.
    function int mark_at_risk(realtime limit, bit core);
      int event_number = events++;
      foreach (in_order[i]) begin
        cmb_message m = in_order[i];
        if (m.first_time > limit)
          continue;
        if (m.state == MSG_PENDING || m.state == MSG_OPEN || (m.state == MSG_AT_RISK && (core || !m.risk_core))) begin
          m.state = MSG_AT_RISK;
          m.risk_event = event_number;
          m.risk_core = core;
        end
      end
      lost_beats_by_event[event_number] = 0;
      return event_number;
    endfunction

    function int core_reset();
      int event_number;
      event_number = mark_at_risk($realtime + 1.0e6, 1);
      current = null;
      beats_left = 0;
      reads.delete();
      reset_config();
      return event_number;
    endfunction

    // SCOREBOARD

    function cmb_message lookup(bit [31:0] word);
      int tag = word[31:14];
      if (!by_tag.exists(tag))
        return null;
      return by_tag[tag];
    endfunction

    function void drop(cmb_message m);
      m.state = MSG_LOST;
      lost++;
      by_tag.delete(int'(m.word[31:14]));
      m.beats.delete();
      if (m.risk_event >= 0)
        lost_beats_by_event[m.risk_event] += m.length;
    endfunction

    // Removes finished messages from the front of the order lists.
    // Simulators need not stop at the first false term of &&, so every
    // queue head is tested only once the queue is known to hold one.
    function bit finished(cmb_message m);
      return m.state == MSG_DELIVERED || m.state == MSG_LOST;
    endfunction

    function void trim();
      while (in_order.size() > 0) begin
        if (!finished(in_order[0]))
          break;
        void'(in_order.pop_front());
      end
      for (int p = 0; p < DESTINATIONS; p++)
        while (dest_order[p].size() > 0) begin
          if (!finished(dest_order[p][0]))
            break;
          void'(dest_order[p].pop_front());
        end
    endfunction

    // Checks one message of a completed batch against order and fences, and
    // marks it delivered.
    function void deliver(cmb_message m);
      int p = m.pdest;
      bit found = 0;

      if (m.state == MSG_DELIVERED) begin
        fail($sformatf("message %0d delivered twice", m.id));
        return;
      end
      if (m.state == MSG_LOST) begin
        fail($sformatf("message %0d left after a younger message of its destination", m.id));
        return;
      end
      if (m.state == MSG_OPEN) begin
        fail($sformatf("message %0d left before all its beats were accepted", m.id));
        return;
      end

      // destination order
      for (int i = 0; i < dest_order[p].size(); i++) begin
        cmb_message older = dest_order[p][i];
        if (older == m) begin
          found = 1;
          break;
        end
        if (older.state == MSG_AT_RISK)
          drop(older);
        else if (older.state == MSG_PENDING || older.state == MSG_OPEN) begin
          fail($sformatf("message %0d to destination %0d left before older message %0d", m.id, p, older.id));
          found = 1;
          break;
        end
      end
      if (!found)
        fail($sformatf("message %0d left after an order error at destination %0d", m.id, p));

      // fence order
      foreach (in_order[i]) begin
        cmb_message older = in_order[i];
        if (older.epoch >= m.epoch)
          break;
        if (older.state == MSG_AT_RISK)
          drop(older);
        else if (older.state == MSG_PENDING || older.state == MSG_OPEN) begin
          fail($sformatf("message %0d of epoch %0d left before message %0d of epoch %0d",
                         m.id, m.epoch, older.id, older.epoch));
          break;
        end
      end

      m.state = MSG_DELIVERED;
      delivered++;
      delivered_beats += m.length;
      by_tag.delete(int'(m.word[31:14]));
      m.beats.delete();
    endfunction

    function void batch_done(cmb_message batch[$]);
      foreach (batch[i])
        deliver(batch[i]);
      batches_since_core_reset++;
      trim();
    endfunction

    // Messages that must still leave: accepted, not delivered and not at risk.
    function int required();
      int count = 0;
      foreach (in_order[i])
        if (in_order[i].state == MSG_PENDING || in_order[i].state == MSG_OPEN)
          count++;
      return count;
    endfunction

    function int at_risk();
      int count = 0;
      foreach (in_order[i])
        if (in_order[i].state == MSG_AT_RISK)
          count++;
      return count;
    endfunction

    // Closes the books at the end of a run: at-risk messages still missing
    // count as dropped, any other missing message is an error.
    function void final_check();
      int missing = 0;
      foreach (in_order[i]) begin
        cmb_message m = in_order[i];
        if (m.state == MSG_AT_RISK)
          drop(m);
        else if (m.state == MSG_PENDING || m.state == MSG_OPEN) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("message %0d to destination %0d (physical %0d) accepted at %0.3f ns never left",
                           m.id, m.dest, m.pdest, m.first_time));
        end
      end
      if (missing > 8)
        fail($sformatf("%0d messages never left", missing));
      trim();
    endfunction
  endclass

endpackage
