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
  localparam int LOADED_HELD = 6;            // held buffers that keep the dry-link close on after a stall
  localparam int BUSY_RUN = 127;             // busy decode cycles that keep it on after a new epoch
  localparam int FENCE_WINDOW = 1023;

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
    realtime timeout_written = 0;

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
      timeout_written = $realtime;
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

    // AGE CLOSES

    // Core edge that registers the age close of a buffer opened at edge open,
    // or -1 if none comes by edge last. TIMEOUT is old_value up to edge change
    // and new_value from there. The age is compared in every cycle with the
    // TIMEOUT in force, and values 1 to 3 act as 4. With TIMEOUT constant the
    // close registers TIMEOUT edges after the open, and a buffer already older
    // than a new TIMEOUT closes three edges after the write takes effect.
    function longint age_close_edge(longint open, bit [15:0] old_value, longint change, bit [15:0] new_value, longint last);
      for (longint cycle = open + 1; cycle + 3 <= last; cycle++) begin
        bit [15:0] value = (cycle < change) ? old_value : new_value;
        int limit = (value < 4) ? 4 : value;
        if (value != 0 && cycle - open >= limit - 3)
          return cycle + 3;
      end
      return -1;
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
      if (addr == ADDR_TIMEOUT) begin
        timeout = value[15:0];
        timeout_written = $realtime;
      end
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

  // CLOSE, PICK AND DRAIN, CYCLE BY CYCLE

  // One beat in the ingress pipeline.
  typedef struct {
    cmb_message message;
    bit first;
  } close_beat_t;

  // Predicts each batch and the batch order from the beats accepted at the
  // ingress, one core cycle per call of step(). It starts from the state that
  // a core reset leaves once the two spare buffers are taken, and checks its
  // own conditions as it goes.
  class cmb_close_model;
    cmb_ref_model model;
    int buffers;
    int depth;
    int fill_limit;
    int fifo_limit;                      // reads issued less beats seen at the pins
    bit active = 0;
    bit broken = 0;                      // stops the comparison after a miss
    longint cycle = 0;

    // results
    int expected_count = 0;
    int matched = 0;
    int dry_closes = 0;
    int open_dry_modes = 0;              // dry modes in the cycle of an open
    int stale_choices = 0;               // of those, the opened buffer is the oldest by its previous open
    int changed_closes = 0;              // of those, another filling buffer closes instead
    int full_count = 0;                  // times the held count reached BUFFERS
    int full_count_loads = 0;            // loaded set from a count of BUFFERS
    int full_count_dry = 0;              // dry mode entered on such a load alone
    int busy_dry = 0;                    // dry mode entered on a load through the busy run alone
    int busy_stops = 0;                  // dry modes that only a short busy run held back
    int stalls = 0;
    longint reads = 0;
    int worst_fifo = 0;

    // predicted batches, pick order
    int expected_dest[$];
    cmb_message expected_batch[$][$];

    // INGRESS
    bit in_ready;
    bit port_valid;
    close_beat_t port_beat;
    close_beat_t skid[$];
    bit d_valid;
    close_beat_t d_beat;

    // ASSEMBLER
    bit dest_filling[DESTINATIONS];
    int dest_buffer[DESTINATIONS];
    int dest_fill[DESTINATIONS];
    int dest_msgs[DESTINATIONS];
    int dest_bank[DESTINATIONS];
    int dest_held[DESTINATIONS];
    bit held[];
    bit closed[];
    bit free[];
    int buffer_epoch[];
    int buffer_dest[];
    int buffer_fill[];
    int buffer_msgs[];
    cmb_message contents[][$];
    int spare_count;
    int spare0;
    int spare1;
    bit in_message;
    int message_remain;
    int message_buffer;
    int message_bank;
    int current_epoch;
    bit opened_in_current;
    bit count_valid;
    int count_buffer;
    int count_fill;
    int count_msgs;
    bit open_valid;
    int open_buffer;
    bit stall;
    bit c_pay_valid;
    int c_pay_bank;
    int c_pay_buffer;
    bit c_desc_valid;
    int c_desc_bank;
    int c_desc_buffer;
    bit close_valid;                     // dry close at the assembler port
    int close_dest;
    int close_buffer;

    // ARBITER
    int head_epoch;
    bit eligible[];
    bit picked[];
    longint opened_at[];                 // order of the last open, -1 before the model
    longint opens;
    bit ahead_valid;
    int ahead_buffer;
    int ahead_dest;
    int ahead_fill;
    int ahead_msgs;
    int stall_window;
    int held_count;
    int epoch_seen;
    int fence_window;
    int busy_run;
    bit loaded;
    bit loaded_full;
    bit loaded_busy;                     // loaded through the busy run, not the held count
    bit loaded_without_busy;             // the rule with the busy run taken as 127
    bit dry_mode;
    int holdoff;
    bit dry_valid;
    int dry_buffer;
    int dry_dest;

    // DRAIN
    bit cur_valid;
    int cur_buffer;
    int cur_dest;
    int header_left;
    int payload_left;
    int payload_bank;
    int reads_left;
    bit release_valid;
    int release_buffer;
    int release_dest;

    // WRITE QUEUES
    bit w_pay_valid;
    int w_pay_bank;
    int w_pay_buffer;
    bit w_desc_valid;
    int w_desc_bank;
    int w_desc_buffer;
    bit r_valid;
    bit r_header;
    int r_bank;
    bit pay_queued[8];
    int pay_entry[8];
    int desc_queue[8][$];

    function new(cmb_ref_model reference);
      model = reference;
    endfunction

    // The model is out of step after its first miss, so it stops there.
    function void fail(string text);
      if (!broken)
        model.fail({"close model: ", text});
      broken = 1;
    endfunction

    // State after a core reset, once the spares hold buffers 0 and 1.
    function void start(int fifo_bound);
      buffers = model.buffers;
      depth = model.depth;
      fill_limit = model.fill_beats();
      fifo_limit = fifo_bound;
      if (model.timeout != 0)
        fail($sformatf("TIMEOUT is %0d, so buffers may close on age", model.timeout));
      held = new[buffers];
      closed = new[buffers];
      free = new[buffers];
      buffer_epoch = new[buffers];
      buffer_dest = new[buffers];
      buffer_fill = new[buffers];
      buffer_msgs = new[buffers];
      contents = new[buffers];
      eligible = new[buffers];
      picked = new[buffers];
      opened_at = new[buffers];
      for (int b = 0; b < buffers; b++) begin
        free[b] = b >= 2;
        opened_at[b] = -1;
      end
      for (int d = 0; d < DESTINATIONS; d++) begin
        dest_filling[d] = 0;
        dest_held[d] = 0;
      end
      cycle = 0;
      expected_count = 0;
      matched = 0;
      dry_closes = 0;
      open_dry_modes = 0;
      stale_choices = 0;
      changed_closes = 0;
      full_count = 0;
      full_count_loads = 0;
      full_count_dry = 0;
      busy_dry = 0;
      busy_stops = 0;
      stalls = 0;
      reads = 0;
      worst_fifo = 0;
      in_ready = 1;
      port_valid = 0;
      skid.delete();
      d_valid = 0;
      spare_count = 2;
      spare0 = 0;
      spare1 = 1;
      in_message = 0;
      current_epoch = 0;
      opened_in_current = 0;
      count_valid = 0;
      open_valid = 0;
      stall = 0;
      c_pay_valid = 0;
      c_desc_valid = 0;
      close_valid = 0;
      head_epoch = 0;
      opens = 0;
      ahead_valid = 0;
      stall_window = 0;
      held_count = 0;
      epoch_seen = 0;
      fence_window = 0;
      busy_run = 0;
      loaded = 0;
      loaded_full = 0;
      loaded_busy = 0;
      loaded_without_busy = 0;
      dry_mode = 0;
      holdoff = 0;
      dry_valid = 0;
      cur_valid = 0;
      release_valid = 0;
      w_pay_valid = 0;
      w_desc_valid = 0;
      r_valid = 0;
      for (int k = 0; k < 8; k++) begin
        pay_queued[k] = 0;
        desc_queue[k].delete();
      end
      expected_dest.delete();
      expected_batch.delete();
      active = 1;
      broken = 0;
    endfunction

    function int lowest(bit bits[]);
      foreach (bits[b])
        if (bits[b])
          return b;
      return -1;
    endfunction

    // One core cycle. The arguments are what the pins show just ahead of the
    // edge: the beat taken at it, if any, in_ready and the beats that have
    // reached the lanes so far.
    function void step(bit accept, close_beat_t beat, logic in_ready_pin, longint pin_beats);
      bit payload_full[8];
      bit descriptor_full[8];
      bit use_ahead;
      bit cur_header;
      bit read_header;
      bit read_last;
      bit ahead_hit;
      bit descriptor_hit;
      bit payload_hit;
      bit read_valid;
      bit take;
      bit drain_low;
      bit finish;
      int ahead_header;
      bit in_head[];
      bit head_busy;
      bit filling_any;
      bit ready_any;
      bit pick;
      int winner;
      int stale_winner;
      int winner_dest;
      int winner_fill;
      int winner_msgs;
      int open_buffer_next;
      cmb_message m;
      int dest;
      int length;
      bit fence;
      bit first;
      bit fits;
      bit need_new;
      bit held_two;
      bit spare_valid;
      int free_index;
      bit refill;
      bit first_ok;
      bit message_accept;
      bit take_first;
      bit take_next;
      bit opening;
      bit joining;
      bit fence_event;
      bit bump;
      int open_epoch;
      bit join_close;
      bit open_close;
      int target;
      int slot_bank;
      int word;
      int next_fill;
      int next_msgs;
      bit close_selected;
      int selected_buffer;
      bit stall_next;
      bit loaded_next;
      bit held_term;
      bit busy_term;
      bit epoch_moved;
      bit dry_next;
      bit dry_ready;
      bit head_valid;
      close_beat_t head;
      bit consume;
      bit load;
      bit take_queue;
      bit take_port;
      bit port_push;
      int fifo_level;

      if (!active || broken)
        return;
      cycle++;

      if (in_ready_pin !== in_ready)
        fail($sformatf("in_ready is %b at cycle %0d, the model gives %b", in_ready_pin, cycle, in_ready));
      if (accept && beat.message == null)
        fail("a packet other than a message entered the ingress");

      // WRITE QUEUE OCCUPANCY
      for (int k = 0; k < 8; k++) begin
        int pay_count = pay_queued[k] + (w_pay_valid && w_pay_bank == k) + (c_pay_valid && c_pay_bank == k);
        int desc_count = desc_queue[k].size() + (w_desc_valid && w_desc_bank == k) + (c_desc_valid && c_desc_bank == k);
        payload_full[k] = pay_count >= 2;
        descriptor_full[k] = desc_count >= 4;
      end

      // DRAIN
      use_ahead = !cur_valid && ahead_valid;
      cur_header = header_left != 0;
      read_header = use_ahead || cur_header;
      read_last = !use_ahead && !cur_header && payload_left == 1;
      ahead_hit = 0;
      descriptor_hit = 0;
      for (int k = 0; k < 8; k++)
        foreach (desc_queue[k][i]) begin
          if (desc_queue[k][i] == ahead_buffer)
            ahead_hit = 1;
          if (desc_queue[k][i] == cur_buffer)
            descriptor_hit = 1;
        end
      payload_hit = pay_queued[payload_bank] && pay_entry[payload_bank] == cur_buffer;
      if (cur_valid)
        read_valid = !(cur_header ? descriptor_hit : payload_hit);
      else
        read_valid = ahead_valid && !ahead_hit;
      take = read_valid && use_ahead;
      drain_low = !cur_valid || reads_left <= 4;
      finish = read_valid && read_last;
      ahead_header = (ahead_msgs + 7) / 8;

      // ARBITER
      in_head = new[buffers];
      head_busy = 0;
      filling_any = 0;
      ready_any = 0;
      winner = -1;
      stale_winner = -1;
      // A buffer's age is written at the edge after its open, so in the cycle
      // of the open the dry-link close leaves it out.
      for (int b = 0; b < buffers; b++) begin
        bit fresh = open_valid && open_buffer == b;
        bit filling = held[b] && !closed[b] && !fresh;
        bit candidate = dry_mode ? filling : (eligible[b] && !picked[b]);
        in_head[b] = buffer_epoch[b] == head_epoch;
        if (held[b] && !picked[b] && in_head[b])
          head_busy = 1;
        if (filling)
          filling_any = 1;
        if (held[b] && !closed[b] && (stale_winner < 0 || opened_at[b] < opened_at[stale_winner]))
          stale_winner = b;
        if (eligible[b] && !picked[b])
          ready_any = 1;
        if (candidate) begin
          if (winner < 0 || opened_at[b] < opened_at[winner])
            winner = b;
          else if (opened_at[b] == opened_at[winner])
            fail($sformatf("buffers %0d and %0d have no known age order", winner, b));
        end
      end
      pick = !ahead_valid && !dry_mode && ready_any;
      winner_dest = (winner < 0) ? 0 : buffer_dest[winner];
      winner_fill = (winner < 0) ? 0 : buffer_fill[winner];
      winner_msgs = (winner < 0) ? 0 : buffer_msgs[winner];

      // ASSEMBLER
      m = d_beat.message;
      first = d_beat.first;
      dest = (m != null) ? m.pdest : 0;
      length = (m != null) ? m.length : 1;
      fence = first && m != null && m.word[13];
      fits = dest_filling[dest] && dest_fill[dest] + length <= depth;
      need_new = !fits || fence;
      held_two = dest_held[dest] >= 2;
      spare_valid = spare_count != 0;
      free_index = lowest(free);
      refill = spare_count != 2 && free_index >= 0;
      if (need_new)
        first_ok = spare_valid && !held_two && !payload_full[spare0 % 8] && !descriptor_full[0];
      else
        first_ok = !payload_full[dest_bank[dest]] && !descriptor_full[dest_msgs[dest] % 8];
      message_accept = d_valid && (first ? first_ok : !payload_full[message_bank]);
      take_first = message_accept && first;
      take_next = message_accept && !first;
      opening = take_first && need_new;
      joining = take_first && !need_new;
      fence_event = take_first && fence;
      bump = fence_event && opened_in_current;
      open_epoch = (fence && opened_in_current) ? (current_epoch + 1) % 128 : current_epoch;
      join_close = dest_fill[dest] + length >= fill_limit;
      open_close = length >= fill_limit;
      selected_buffer = dest_buffer[dest];
      target = need_new ? spare0 : selected_buffer;
      slot_bank = need_new ? spare0 % 8 : dest_bank[dest];
      word = need_new ? 0 : dest_msgs[dest];
      next_fill = need_new ? length : dest_fill[dest] + length;
      next_msgs = need_new ? 1 : dest_msgs[dest] + 1;
      close_selected = take_first && dest_filling[dest] && (need_new || join_close);
      open_buffer_next = spare0;
      stall_next = d_valid && first && need_new && (held_two || (!spare_valid && free_index < 0));

      // DRY LINK RULE
      held_term = held_count >= LOADED_HELD;
      busy_term = fence_window != 0 && busy_run == BUSY_RUN;
      loaded_next = stall_window != 0 && (held_term || busy_term);
      // The arbiter registers the epoch, so the fence window starts two
      // cycles after the fence that moves it.
      epoch_moved = epoch_seen != current_epoch;
      epoch_seen = current_epoch;
      dry_ready = drain_low && !ahead_valid && !ready_any && holdoff == 0 && !dry_mode;
      dry_next = (stall || loaded) && dry_ready;

      // INGRESS
      head_valid = skid.size() > 0 || port_valid;
      head = (skid.size() > 0) ? skid[0] : port_beat;
      consume = d_valid && message_accept;
      load = head_valid && (!d_valid || consume);
      take_queue = load && skid.size() > 0;
      take_port = load && skid.size() == 0;
      port_push = port_valid && skid.size() < 2 && !take_port;

      // CONDITIONS
      if (read_valid)
        reads++;
      fifo_level = int'(reads - pin_beats);
      if (fifo_level > worst_fifo)
        worst_fifo = fifo_level;
      if (fifo_level > fifo_limit)
        fail($sformatf("%0d reads issued that the pins have not shown at cycle %0d, so the lane FIFO may lack room (limit %0d)",
                       fifo_level, cycle, fifo_limit));

      // COUNTS
      if (pick) begin
        expected_dest.push_back(winner_dest);
        expected_batch.push_back(contents[winner]);
        expected_count++;
      end
      if (dry_valid)
        dry_closes++;
      if (dry_mode && open_valid) begin
        open_dry_modes++;
        if (stale_winner == open_buffer)
          stale_choices++;
        if (stale_winner == open_buffer && winner >= 0)
          changed_closes++;
      end
      if (held_count + open_valid - release_valid == buffers && held_count != buffers)
        full_count++;
      if (loaded_next && held_count == buffers)
        full_count_loads++;
      if (dry_next && !stall && loaded && loaded_full)
        full_count_dry++;
      if (dry_next && !stall && loaded_busy)
        busy_dry++;
      if (dry_ready && !stall && !loaded && loaded_without_busy)
        busy_stops++;
      if (stall_next && !stall)
        stalls++;

      // WRITE QUEUES
      // Reads and writes reach the queues one edge after they leave the centre.
      for (int k = 0; k < 8; k++) begin
        bit busy = r_valid && !r_header && r_bank == k;
        bit push = w_pay_valid && w_pay_bank == k;
        bit pop = !busy && pay_queued[k];
        bit left = pay_queued[k] && !pop;
        if (push && (busy || pay_queued[k])) begin
          if (left)
            fail($sformatf("payload write queue %0d overflows", k));
          pay_entry[k] = w_pay_buffer;
          left = 1;
        end
        pay_queued[k] = left;
      end
      for (int k = 0; k < 8; k++) begin
        bit busy = r_valid && r_header;
        bit push = w_desc_valid && w_desc_bank == k;
        bit enqueue = push && (busy || desc_queue[k].size() > 0);
        if (!busy && desc_queue[k].size() > 0)
          void'(desc_queue[k].pop_front());
        if (enqueue) begin
          if (desc_queue[k].size() == 4)
            fail($sformatf("descriptor write queue %0d overflows", k));
          desc_queue[k].push_back(w_desc_buffer);
        end
      end
      w_pay_valid = c_pay_valid;
      w_pay_bank = c_pay_bank;
      w_pay_buffer = c_pay_buffer;
      w_desc_valid = c_desc_valid;
      w_desc_bank = c_desc_bank;
      w_desc_buffer = c_desc_buffer;
      r_valid = read_valid;
      r_header = read_header;
      r_bank = payload_bank;
      c_pay_valid = message_accept;
      c_pay_bank = first ? slot_bank : message_bank;
      c_pay_buffer = first ? target : message_buffer;
      c_desc_valid = take_first;
      c_desc_bank = word % 8;
      c_desc_buffer = target;

      // BUFFERS
      // Registers of this cycle that later blocks still read are kept here.
      begin
        bit picked_old[] = picked;
        bit held_old[] = held;
        bit closed_old[] = closed;
        bit in_message_old = in_message;
        int message_buffer_old = message_buffer;
        bit release_old = release_valid;
        int release_buffer_old = release_buffer;
        int release_dest_old = release_dest;
        int spare0_old = spare0;
        int spare_count_old = spare_count;

        for (int b = 0; b < buffers; b++) begin
          bit complete = !(in_message_old && message_buffer_old == b);
          eligible[b] = held_old[b] && closed_old[b] && complete && !picked_old[b] && in_head[b];
          if (opening && b == spare0_old)
            held[b] = 1;
          else if (release_old && b == release_buffer_old)
            held[b] = 0;
          if (opening && b == spare0_old)
            closed[b] = open_close;
          else if (fence_event || (close_selected && b == selected_buffer) || (close_valid && b == close_buffer))
            closed[b] = 1;
          if (release_old && b == release_buffer_old)
            free[b] = 1;
          else if (refill && b == free_index)
            free[b] = 0;
          if (pick && b == winner)
            picked[b] = 1;
          else if (release_old && b == release_buffer_old)
            picked[b] = 0;
        end
        if (count_valid) begin
          buffer_fill[count_buffer] = count_fill;
          buffer_msgs[count_buffer] = count_msgs;
        end
        if (opening) begin
          buffer_epoch[spare0_old] = open_epoch;
          buffer_dest[spare0_old] = dest;
          contents[spare0_old].delete();
        end
        if (take_first)
          contents[target].push_back(m);

        // destinations
        for (int d = 0; d < DESTINATIONS; d++) begin
          bit port_hit = close_valid && close_dest == d && dest_buffer[d] == close_buffer;
          if (opening && d == dest)
            dest_filling[d] = !open_close;
          else if (joining && d == dest)
            dest_filling[d] = !join_close && !port_hit;
          else if (fence_event || port_hit)
            dest_filling[d] = 0;
          if (release_old && release_dest_old == d)
            dest_held[d]--;
        end
        if (opening)
          dest_held[dest]++;
        if (take_first) begin
          dest_buffer[dest] = target;
          dest_fill[dest] = next_fill;
          dest_msgs[dest] = next_msgs;
          dest_bank[dest] = (slot_bank + length) % 8;
        end

        // spares
        if (refill && (spare_count_old == 0 || (spare_count_old == 1 && opening)))
          spare0 = free_index;
        else if (opening)
          spare0 = spare1;
        if (refill)
          spare1 = free_index;
        spare_count = spare_count_old + refill - opening;
      end

      // EPOCHS AND THE MESSAGE IN PROGRESS
      if (!head_busy && head_epoch != current_epoch)
        head_epoch = (head_epoch + 1) % 128;
      if (bump)
        current_epoch = (current_epoch + 1) % 128;
      if (opening)
        opened_in_current = 1;
      else if (bump)
        opened_in_current = 0;
      if (take_first) begin
        in_message = length != 1;
        message_remain = length - 1;
        message_buffer = target;
        message_bank = (slot_bank + 1) % 8;
      end
      else if (take_next) begin
        in_message = message_remain != 1;
        message_remain--;
        message_bank = (message_bank + 1) % 8;
      end
      count_valid = take_first;
      count_buffer = target;
      count_fill = next_fill;
      count_msgs = next_msgs;

      // ARBITER REGISTERS
      if (open_valid)
        opened_at[open_buffer] = opens++;
      loaded_full = loaded_next && held_count == buffers;
      loaded_busy = loaded_next && !held_term;
      loaded_without_busy = stall_window != 0 && (held_term || fence_window != 0);
      loaded = loaded_next;
      held_count = held_count + open_valid - release_valid;
      fence_window = epoch_moved ? FENCE_WINDOW : (fence_window > 0 ? fence_window - 1 : 0);
      busy_run = !d_valid ? 0 : (busy_run < BUSY_RUN ? busy_run + 1 : BUSY_RUN);
      open_valid = opening;
      open_buffer = open_buffer_next;
      stall_window = stall ? 1023 : (stall_window > 0 ? stall_window - 1 : 0);
      stall = stall_next;
      holdoff = dry_mode ? 6 : (holdoff > 0 ? holdoff - 1 : 0);
      close_valid = dry_valid;
      close_dest = dry_dest;
      close_buffer = dry_buffer;
      dry_valid = dry_mode && filling_any;
      dry_mode = dry_next;
      dry_buffer = (winner < 0) ? 0 : winner;
      dry_dest = winner_dest;

      // DRAIN REGISTERS
      release_valid = finish;
      release_buffer = cur_buffer;
      release_dest = cur_dest;
      if (take) begin
        cur_valid = 1;
        cur_buffer = ahead_buffer;
        cur_dest = ahead_dest;
        header_left = ahead_header - 1;
        payload_left = ahead_fill;
        payload_bank = ahead_buffer % 8;
        reads_left = ahead_header + ahead_fill - 1;
      end
      else begin
        if (finish)
          cur_valid = 0;
        if (read_valid) begin
          reads_left--;
          if (cur_header)
            header_left--;
          else begin
            payload_left--;
            payload_bank = (payload_bank + 1) % 8;
          end
        end
      end
      if (pick) begin
        ahead_buffer = winner;
        ahead_dest = winner_dest;
        ahead_fill = winner_fill;
        ahead_msgs = winner_msgs;
      end
      ahead_valid = pick || (ahead_valid && !take);

      // INGRESS REGISTERS
      in_ready = skid.size() + port_valid + accept <= 2;
      if (load) begin
        d_valid = 1;
        d_beat = head;
      end
      else if (consume)
        d_valid = 0;
      if (take_queue)
        void'(skid.pop_front());
      if (port_push)
        skid.push_back(port_beat);
      if (accept) begin
        port_valid = 1;
        port_beat = beat;
      end
      else if (take_port || port_push)
        port_valid = 0;
    endfunction

    // Compares one batch at the pins with the next batch picked.
    function void batch_at_pins(cmb_message batch[$]);
      string seen;
      string predicted;
      bit same;
      if (!active || broken)
        return;
      if (expected_batch.size() == 0) begin
        fail($sformatf("batch of %0d messages for destination %0d at the pins, none picked", batch.size(), batch[0].pdest));
        return;
      end
      same = batch.size() == expected_batch[0].size() && batch[0].pdest == expected_dest[0];
      seen = "";
      predicted = "";
      foreach (batch[i]) begin
        seen = {seen, $sformatf(" %0d", batch[i].id)};
        if (i < expected_batch[0].size() && batch[i] != expected_batch[0][i])
          same = 0;
      end
      foreach (expected_batch[0][i])
        predicted = {predicted, $sformatf(" %0d", expected_batch[0][i].id)};
      if (!same) begin
        fail($sformatf("batch %0d at the pins is destination %0d with messages%s, predicted destination %0d with messages%s",
                       matched + 1, batch[0].pdest, seen, expected_dest[0], predicted));
        return;
      end
      void'(expected_dest.pop_front());
      void'(expected_batch.pop_front());
      matched++;
    endfunction

    function void stop();
      if (active && !broken && expected_batch.size() > 0)
        fail($sformatf("%0d picked batches never reached the pins", expected_batch.size()));
      active = 0;
    endfunction
  endclass

endpackage
