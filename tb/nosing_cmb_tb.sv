`timescale 1ns/1ps

module nosing_cmb_tb;
  import cmb_ref_model_pkg::*;

  // RUN SETTINGS

  string test_name = "workload";
  int seed = 1;
  real core_period = 0.8928;
  real link_period = 1.0;
  real credit_period = 2.0;
  real core_offset = 0.0;
  real link_offset = 0.0;
  real credit_offset = 0.0;
  real time_limit = 300000.0;            // ns

  cmb_ref_model model;
  cmb_random rng;                        // stimulus
  cmb_random noise;                      // idle data and back-pressure
  bit bench_ready = 0;
  bit clocks_ready = 0;
  bit armed = 0;                         // outputs are judged from here on
  bit finishing = 0;
  int core_resets = 0;

  bit rate_open = 0;
  longint rate_cycles = 0;
  longint rate_beats = 0;

  // CLOCKS

  logic core_clk = 0;
  logic lnk_clk = 0;
  logic crx_clk = 0;
  realtime core_rise = 0;
  realtime link_rise = 0;

  // The core handshakes are sampled by the clock process itself, just before
  // it raises the edge. Gate-level flops may update in the same time step as
  // the edge, and this keeps the bench out of that race.
  initial begin : core_clock
    wait (clocks_ready);
    #(core_offset);
    forever begin
      if (bench_ready && armed) begin
        ingress_sample();
        completion_sample();
      end
      core_clk = 1;
      core_rise = $realtime;
      #(core_period / 2);
      core_clk = 0;
      #(core_period - core_period / 2);
    end
  end

  initial begin : link_clock
    wait (clocks_ready);
    #(link_offset);
    forever begin
      lnk_clk = 1;
      link_rise = $realtime;
      #(link_period / 2);
      lnk_clk = 0;
      #(link_period / 2);
    end
  end

  initial begin : credit_clock
    wait (clocks_ready);
    #(credit_offset);
    forever begin
      crx_clk = 1;
      #(credit_period / 2);
      crx_clk = 0;
      #(credit_period / 2);
    end
  end

  // DEVICE UNDER TEST

  logic core_rst_n = 1;
  logic lnk_rst_n = 1;
  logic crx_rst_n = 1;
  logic in_valid = 0;
  wire in_ready;
  logic [255:0] in_data = 0;
  logic [31:0] in_hdr = 0;
  wire cpl_valid;
  logic cpl_ready = 1;
  wire [63:0] cpl_data;
  wire [63:0] ftx_data0;
  wire [63:0] ftx_data1;
  wire [63:0] ftx_data2;
  wire [63:0] ftx_data3;
  wire [3:0] ftx_ctl0;
  wire [3:0] ftx_ctl1;
  wire [3:0] ftx_ctl2;
  wire [3:0] ftx_ctl3;
  wire ftx_clk0;
  wire ftx_clk1;
  wire ftx_clk2;
  wire ftx_clk3;
  logic [15:0] crx_credit = 0;
  logic crx_ack = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  nosing_cmb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (lnk_rst_n),
    .crx_clk    (crx_clk),
    .crx_rst_n  (crx_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_hdr     (in_hdr),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .ftx_data0  (ftx_data0),
    .ftx_data1  (ftx_data1),
    .ftx_data2  (ftx_data2),
    .ftx_data3  (ftx_data3),
    .ftx_ctl0   (ftx_ctl0),
    .ftx_ctl1   (ftx_ctl1),
    .ftx_ctl2   (ftx_ctl2),
    .ftx_ctl3   (ftx_ctl3),
    .ftx_clk0   (ftx_clk0),
    .ftx_clk1   (ftx_clk1),
    .ftx_clk2   (ftx_clk2),
    .ftx_clk3   (ftx_clk3),
    .crx_credit (crx_credit),
    .crx_ack    (crx_ack),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // INGRESS DRIVER

  cmb_packet tx_queue[$];
  cmb_packet tx_packet = null;
  int tx_beat = 0;
  int tx_gap = 0;
  int tag_next = 1;
  realtime progress_time = 0;

  always @(negedge core_clk) begin : ingress_drive
    if (bench_ready) begin
      if (tx_packet == null && tx_queue.size() > 0) begin
        tx_packet = tx_queue.pop_front();
        tx_beat = 0;
        tx_gap = tx_packet.gap_before[0];
      end
      if (tx_packet != null && tx_gap == 0) begin
        in_valid <= 1'b1;
        in_hdr <= (tx_beat == 0) ? tx_packet.hdr : noise.next();
        in_data <= tx_packet.beats[tx_beat];
      end
      else begin
        in_valid <= 1'b0;
        in_hdr <= noise.next();
        in_data <= noise.beat();
        if (tx_packet != null)
          tx_gap--;
      end
    end
  end

  function automatic void ingress_sample();
    if (core_rst_n !== 1'b1) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not 0 while core_rst_n is asserted");
      if (cpl_valid !== 1'b0)
        fail("cpl_valid is not 0 while core_rst_n is asserted");
    end
    else if (tx_packet != null && in_valid === 1'b1 && in_ready !== 1'b1 && tx_packet.never_held)
      fail($sformatf("in_ready is 0 for beat %0d of a message that nothing may hold", tx_beat));
    else if (tx_packet != null && in_valid === 1'b1 && in_ready === 1'b1) begin
      bit done;
      done = model.accept_beat(tx_packet, in_hdr, in_data);
      progress_time = $realtime;
      tx_beat++;
      if (tx_beat == tx_packet.beats.size()) begin
        if (!done)
          fail("packet ended at the bench but not in the model");
        tx_packet = null;
      end
      else begin
        if (done)
          fail("packet ended in the model before the bench sent all its beats");
        tx_gap = tx_packet.gap_before[tx_beat];
      end
    end
    else if (in_ready !== 1'b0 && in_ready !== 1'b1)
      fail("in_ready is unknown after reset");
  endfunction

  function automatic void send(cmb_packet packet);
    tx_queue.push_back(packet);
  endfunction

  function automatic cmb_packet make_message(int dest, int length_field, bit fence);
    cmb_packet packet = new;
    bit [3:0] kind = 4'(rng.range(0, 13));
    bit [17:0] tag = 18'(tag_next);
    int beats = (length_field == 0) ? 1 : (length_field > 8) ? 8 : length_field;
    tag_next++;
    packet.hdr = {tag, fence, 4'(length_field), kind, 5'(dest)};
    for (int b = 0; b < beats; b++) begin
      packet.beats.push_back(rng.beat());
      packet.gap_before.push_back(0);
    end
    return packet;
  endfunction

  // Length, fence and tag of a configuration packet are ignored, so they
  // carry random values.
  function automatic cmb_packet make_config(bit [3:0] kind, bit [15:0] addr, bit [63:0] value);
    cmb_packet packet = new;
    bit [255:0] data = rng.beat();
    bit [31:0] upper = rng.next();
    packet.hdr = {upper[31:9], kind, 5'(rng.range(0, 31))};
    data[15:0] = addr;
    data[127:64] = value;
    packet.beats.push_back(data);
    packet.gap_before.push_back(0);
    return packet;
  endfunction

  task automatic write_register(bit [15:0] addr, bit [63:0] value);
    send(make_config(TYPE_WRITE, addr, value));
  endtask

  task automatic read_register(bit [15:0] addr, read_check_e check = CHECK_MODEL, bit [63:0] expect_value = 0);
    cmb_packet packet = make_config(TYPE_READ, addr, rng.next());
    packet.check = check;
    packet.expect_value = expect_value;
    send(packet);
  endtask

  task automatic wait_tx_idle(real limit = 50000.0);
    realtime start = $realtime;
    while (tx_queue.size() > 0 || tx_packet != null) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fatal("ingress made no progress");
        break;
      end
    end
  endtask

  task automatic wait_tx_queue_below(int size, real limit = 50000.0);
    realtime start = $realtime;
    while (tx_queue.size() >= size) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fatal("ingress made no progress");
        break;
      end
    end
  endtask

  // Posts a read and waits for its completion. The value is 0 when a core
  // reset dropped the read.
  task automatic read_wait(bit [15:0] addr, output bit [63:0] value, input read_check_e check = CHECK_NONE,
                           input bit [63:0] expect_value = 0);
    cmb_packet packet = make_config(TYPE_READ, addr, rng.next());
    int resets = core_resets;
    realtime start = $realtime;
    packet.check = check;
    packet.expect_value = expect_value;
    send(packet);
    value = 0;
    forever begin
      if (packet.read != null)
        if (packet.read.done)
          break;
      @(posedge core_clk);
      if (core_resets != resets)
        return;
      if ($realtime - start > 50000.0) begin
        fatal($sformatf("no completion for the read of address 0x%03h", addr));
        return;
      end
    end
    value = packet.read.got;
  endtask

  // TRAFFIC

  typedef struct {
    int dest_mode;                       // 0 uniform, 1 one destination, 2 round robin, 3 all but one
    int dest;
    int spread;                          // destinations that a round robin visits
    int len_min;
    int len_max;
    int fence_every;
    int fence_percent;
    int gap_percent;                     // messages with a pause inside
    int gap_min;
    int gap_max;
    int idle_percent;                    // messages with idle cycles ahead
    int idle_max;
    int error_percent;                   // messages with a length field of 0 or above 8
    int map_every;                       // a DEST_MAP write after every N messages
  } profile_t;

  bit traffic_on = 0;
  bit traffic_busy = 0;
  bit traffic_pause = 0;
  int traffic_sent = 0;

  function automatic profile_t profile(int len_min, int len_max);
    profile_t value;
    value.dest_mode = 0;
    value.dest = 0;
    value.spread = DESTINATIONS;
    value.len_min = len_min;
    value.len_max = len_max;
    value.fence_every = 0;
    value.fence_percent = 0;
    value.gap_percent = 0;
    value.gap_min = 0;
    value.gap_max = 0;
    value.idle_percent = 0;
    value.idle_max = 0;
    value.error_percent = 0;
    value.map_every = 0;
    return value;
  endfunction

  function automatic void send_message(profile_t pr, int index);
    cmb_packet packet;
    int dest;
    int length;
    int field;
    bit fence;
    case (pr.dest_mode)
      1: dest = pr.dest;
      2: dest = index % pr.spread;
      3: dest = (pr.dest + rng.range(1, DESTINATIONS - 1)) % DESTINATIONS;
      default: dest = rng.range(0, DESTINATIONS - 1);
    endcase
    length = rng.range(pr.len_min, pr.len_max);
    field = length;
    if (pr.error_percent > 0 && rng.chance(pr.error_percent))
      field = rng.chance(50) ? 0 : rng.range(9, 15);
    fence = (pr.fence_every > 0 && index % pr.fence_every == pr.fence_every - 1) ||
            (pr.fence_percent > 0 && rng.chance(pr.fence_percent));
    packet = make_message(dest, field, fence);
    if (pr.gap_percent > 0 && packet.beats.size() > 1 && rng.chance(pr.gap_percent))
      packet.gap_before[rng.range(1, packet.beats.size() - 1)] = rng.range(pr.gap_min, pr.gap_max);
    if (pr.idle_percent > 0 && rng.chance(pr.idle_percent))
      packet.gap_before[0] = rng.range(1, pr.idle_max);
    send(packet);
    if (pr.map_every > 0 && index % pr.map_every == pr.map_every - 1)
      send(make_config(TYPE_WRITE, ADDR_DEST_MAP + 16'(rng.range(0, DESTINATIONS - 1)), rng.next()));
  endfunction

  task automatic send_messages(profile_t pr, int count);
    for (int i = 0; i < count; i++) begin
      wait_tx_queue_below(8);
      send_message(pr, i);
    end
  endtask

  task automatic traffic_loop(profile_t pr);
    int index = 0;
    traffic_busy = 1;
    while (traffic_on) begin
      if (traffic_pause || tx_queue.size() >= 8)
        @(posedge core_clk);
      else begin
        send_message(pr, index);
        index++;
        traffic_sent++;
      end
    end
    traffic_busy = 0;
  endtask

  task automatic traffic_start(profile_t pr);
    traffic_on = 1;
    fork
      traffic_loop(pr);
    join_none
    #0;
  endtask

  task automatic traffic_stop();
    realtime start = $realtime;
    traffic_on = 0;
    while (traffic_busy) begin
      @(posedge core_clk);
      if ($realtime - start > 1000.0) begin
        fatal("traffic did not stop");
        break;
      end
    end
  endtask

  // COMPLETIONS

  int cpl_mode = 0;                      // 0 always ready, 1 random, 2 held low
  bit cpl_hold = 0;
  bit [63:0] cpl_hold_data = 0;
  int completions = 0;

  always @(negedge core_clk) begin : completion_ready
    if (bench_ready)
      cpl_ready <= (cpl_mode == 0) ? 1'b1 : (cpl_mode == 1) ? noise.chance(55) : 1'b0;
  end

  function automatic void completion_sample();
    if (core_rst_n === 1'b1) begin
      if (cpl_valid !== 1'b0 && cpl_valid !== 1'b1)
        fail("cpl_valid is unknown after reset");
      if (cpl_hold && (cpl_valid !== 1'b1 || cpl_data !== cpl_hold_data))
        fail("completion changed before cpl_ready took it");
      cpl_hold = 0;
      if (cpl_valid === 1'b1) begin
        if (cpl_ready === 1'b1)
          take_completion(cpl_data);
        else begin
          cpl_hold = 1;
          cpl_hold_data = cpl_data;
        end
      end
    end
    else
      cpl_hold = 0;
  endfunction

  function automatic void take_completion(logic [63:0] data);
    cmb_read read;
    completions++;
    if (model.reads.size() == 0) begin
      fail($sformatf("completion 0x%016h without a read", data));
      return;
    end
    read = model.reads.pop_front();
    read.done = 1;
    read.got = data;
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned unknown bits", read.addr));
    case (read.check)
      CHECK_MODEL, CHECK_VALUE:
        if (data !== read.value)
          fail($sformatf("read of 0x%03h returned 0x%016h, expected 0x%016h", read.addr, data, read.value));
      CHECK_ID: check_id(data);
      default: ;
    endcase
  endfunction

  function automatic void check_id(logic [63:0] data);
    int buffers = data[7:0];
    int depth = data[15:8];
    if (data[63:16] !== 0)
      fail($sformatf("ID bits 63:16 are not zero: 0x%016h", data));
    if (buffers < 32 || buffers > 80)
      fail($sformatf("ID gives %0d buffers, outside 32 to 80", buffers));
    else if (depth != 8 * (256 / buffers))
      fail($sformatf("ID gives a depth of %0d for %0d buffers", depth, buffers));
    else
      model.set_sizes(buffers, depth);
  endfunction

  // PHY STATE

  int phy_window = 1024;
  real phy_free_delay = 0.0;
  bit phy_hold = 0;
  longint phy_credit = 0;                // granted since the count restarted
  longint phy_received = 0;              // taken against those credits
  longint phy_beats = 0;                 // every valid beat
  realtime phy_free_at[$];               // one entry per occupied slot
  realtime phy_grace_until = 0;
  bit phy_overrun = 0;
  int phy_ack_pending = 0;
  int phy_acks = 0;                      // strobes since the count restarted
  longint ack_strobes = 0;
  longint ack_strobes_at_core_reset = 0;
  realtime phy_ack_quiet_until = 0;
  int ack_run = 0;
  int ack_run_max = 0;
  bit credit_wrapped = 0;
  bit sent_wrapped = 0;

  // PHY LANES

  typedef struct packed {
    logic [3:0] ctl;
    logic [63:0] data;
  } lane_sample_t;

  typedef struct {
    int messages;
    int header_beats;
    int payload;
    int pdest;
    realtime launch;
    realtime done;
    int first_id;
  } batch_record_t;

  lane_sample_t lane_queue[4][$];
  bit phy_armed = 0;
  logic [255:0] last_beat = 0;
  logic [2:0] last_kind = 0;
  bit last_beat_seen = 0;

  always @(posedge ftx_clk0) lane_capture(0, {ftx_ctl0, ftx_data0});
  always @(posedge ftx_clk1) lane_capture(1, {ftx_ctl1, ftx_data1});
  always @(posedge ftx_clk2) lane_capture(2, {ftx_ctl2, ftx_data2});
  always @(posedge ftx_clk3) lane_capture(3, {ftx_ctl3, ftx_data3});

  function automatic void lane_capture(int lane, lane_sample_t sample);
    if (!phy_armed) begin
      lane_queue[lane].delete();
      return;
    end
    lane_queue[lane].push_back(sample);
    if (lane_queue[lane].size() > 2) begin
      fail($sformatf("lane %0d runs ahead of the other lanes", lane));
      for (int n = 0; n < 4; n++)
        lane_queue[n].delete();
      return;
    end
    if (lane_queue[0].size() > 0 && lane_queue[1].size() > 0 && lane_queue[2].size() > 0 && lane_queue[3].size() > 0)
      link_cycle();
  endfunction

  // One link cycle as seen by the PHY: lane checks, rate and credit
  // accounting, then the batch parser.
  function automatic void link_cycle();
    lane_sample_t lane[4];
    logic [255:0] data;
    bit valid;
    for (int n = 0; n < 4; n++) begin
      lane[n] = lane_queue[n].pop_front();
      data[64*n +: 64] = lane[n].data;
    end

    for (int n = 0; n < 4; n++)
      if ($isunknown(lane[n].ctl)) begin
        fail($sformatf("lane %0d control bits are unknown: %b", n, lane[n].ctl));
        return;
      end
    for (int n = 1; n < 4; n++)
      if (lane[n].ctl[2:0] != lane[0].ctl[2:0])
        fail($sformatf("lanes 0 and %0d disagree on the beat kind: %b and %b", n, lane[0].ctl[2:0], lane[n].ctl[2:0]));
    valid = lane[0].ctl[0];

    if (rate_open && phy_credit > phy_received) begin
      rate_cycles++;
      if (valid)
        rate_beats++;
    end

    if (!valid) begin
      for (int n = 0; n < 4; n++)
        if (lane[n].ctl != 0)
          fail($sformatf("lane %0d control bits are %b on an idle cycle", n, lane[n].ctl));
      return;
    end

    for (int n = 0; n < 4; n++) begin
      if ($isunknown(lane[n].data))
        fail($sformatf("lane %0d carries unknown data bits in a valid beat", n));
      else if (lane[n].ctl[3] != ^lane[n].data)
        fail($sformatf("lane %0d parity is wrong", n));
    end

    if (last_beat_seen && data === last_beat && lane[0].ctl[2:0] == last_kind)
      fail("a beat was sent twice");
    last_beat = data;
    last_kind = lane[0].ctl[2:0];
    last_beat_seen = 1;
    progress_time = $realtime;
    phy_take_beat();
    parse_beat(data, lane[0].ctl[1], lane[0].ctl[2]);
  endfunction

  // PHY CREDITS AND ACKNOWLEDGES

  // Beats launched just before a credit reset reached the link side were sent
  // against the old count, so they are not charged to the new one.
  function automatic void phy_take_beat();
    realtime free_time = $realtime + phy_free_delay;
    phy_beats++;
    if (phy_free_at.size() > 0 && phy_free_at[$] > free_time)
      free_time = phy_free_at[$];
    phy_free_at.push_back(free_time);
    if ($realtime >= phy_grace_until) begin
      phy_received++;
      if (phy_received == 65536)
        sent_wrapped = 1;
      if (phy_received > phy_credit && !phy_overrun) begin
        phy_overrun = 1;
        fail($sformatf("PHY window overrun: %0d beats taken against %0d credits", phy_received, phy_credit));
      end
    end
  endfunction

  function automatic void phy_restart();
    int occupied = phy_free_at.size();
    phy_credit = (phy_window > occupied) ? phy_window - occupied : 0;
    phy_received = 0;
    phy_overrun = 0;
    phy_acks = 0;
    phy_grace_until = $realtime + 8.0;
  endfunction

  always @(posedge crx_clk) begin : phy_free
    while (!phy_hold && phy_free_at.size() > 0 && phy_free_at[0] <= $realtime) begin
      void'(phy_free_at.pop_front());
      phy_credit++;
      if (phy_credit == 65536)
        credit_wrapped = 1;
    end
  end

  always @(negedge crx_clk) begin : phy_return
    crx_credit <= phy_credit[15:0];
    if (crx_rst_n === 1'b1 && phy_ack_pending > 0 && $realtime >= phy_ack_quiet_until) begin
      crx_ack <= 1'b1;
      phy_ack_pending--;
      phy_acks++;
      ack_strobes++;
      ack_run++;
      if (ack_run > ack_run_max)
        ack_run_max = ack_run;
    end
    else begin
      crx_ack <= 1'b0;
      ack_run = 0;
    end
  end

  // BATCH PARSER

  int parse_state = 0;                   // 0 between batches, 1 header beats, 2 payload beats
  bit [31:0] batch_words[$];
  int batch_header_beats = 0;
  cmb_message batch_messages[$];
  int batch_payload = 0;
  int batch_expected = 0;
  int batch_message = 0;
  int batch_beat = 0;
  bit batch_bad = 0;
  realtime batch_launch = 0;
  batch_record_t batch_log[$];
  int batches = 0;
  int batches_dropped = 0;
  bit boundary_pending = 0;
  realtime boundary_time = 0;

  real latency_limit = 0.0;
  real latency_worst = 0.0;
  int latency_samples = 0;
  int latency_bins[25] = '{default: 0};

  function automatic void drop_batch();
    if (parse_state != 0)
      batches_dropped++;
    parse_state = 0;
  endfunction

  function automatic void parse_beat(logic [255:0] data, bit header, bit last);
    // first beat after a core or link reset
    if (boundary_pending && $realtime >= boundary_time) begin
      boundary_pending = 0;
      if (!header)
        fail("the first beat after a reset is not a header beat");
      drop_batch();
    end

    if (header) begin
      if (last)
        fail("last bit set on a header beat");
      if (parse_state == 2) begin
        fail("header beat inside a batch");
        drop_batch();
      end
      if (parse_state == 0) begin
        batch_words.delete();
        batch_messages.delete();
        batch_header_beats = 0;
        batch_launch = link_rise;
        parse_state = 1;
      end
      for (int w = 0; w < 8; w++)
        batch_words.push_back(data[32*w +: 32]);
      batch_header_beats++;
      if (batch_header_beats > (model.depth + 7) / 8)
        fail($sformatf("batch has %0d header beats", batch_header_beats));
      return;
    end

    if (parse_state == 0) begin
      fail("payload beat outside a batch");
      return;
    end
    if (parse_state == 1) begin
      finish_header();
      parse_state = 2;
    end

    if (batch_payload >= batch_expected) begin
      if (batch_payload == batch_expected)
        fail($sformatf("batch runs past the %0d payload beats of its descriptors", batch_expected));
    end
    else if (!batch_bad) begin
      cmb_message m = batch_messages[batch_message];
      if (batch_beat >= m.beats.size())
        fail($sformatf("payload beat for message %0d, which has no stored beats left", m.id));
      else if (data !== m.beats[batch_beat])
        fail($sformatf("payload beat %0d of message %0d differs from the accepted beat", batch_beat, m.id));
      batch_beat++;
      if (batch_beat == m.length) begin
        batch_message++;
        batch_beat = 0;
      end
    end
    batch_payload++;

    if (last) begin
      if (batch_payload != batch_expected)
        fail($sformatf("batch ends after %0d payload beats, its descriptors give %0d", batch_payload, batch_expected));
      else if (!batch_bad)
        commit_batch();
      parse_state = 0;
    end
  endfunction

  function automatic void finish_header();
    int count = 0;
    bit empty_seen = 0;
    int pdest = -1;
    batch_bad = 0;
    batch_expected = 0;
    batch_payload = 0;
    batch_message = 0;
    batch_beat = 0;

    foreach (batch_words[w]) begin
      if (batch_words[w] == 0)
        empty_seen = 1;
      else if (empty_seen) begin
        fail($sformatf("descriptor word %0d follows an empty slot", w));
        batch_bad = 1;
      end
      else
        count++;
    end
    if (count == 0) begin
      fail("header beats carry no descriptor");
      batch_bad = 1;
      return;
    end
    if (batch_header_beats != (count + 7) / 8)
      fail($sformatf("%0d descriptors in %0d header beats", count, batch_header_beats));

    for (int w = 0; w < count; w++) begin
      cmb_message m = model.lookup(batch_words[w]);
      if (m == null) begin
        fail($sformatf("descriptor word 0x%08h matches no message in flight", batch_words[w]));
        batch_bad = 1;
        continue;
      end
      if (batch_words[w] != m.word)
        fail($sformatf("descriptor of message %0d is 0x%08h, expected 0x%08h", m.id, batch_words[w], m.word));
      if (pdest < 0)
        pdest = m.pdest;
      else if (m.pdest != pdest)
        fail($sformatf("batch mixes destinations %0d and %0d", pdest, m.pdest));
      foreach (batch_messages[i])
        if (batch_messages[i] == m) begin
          fail($sformatf("message %0d appears twice in one batch", m.id));
          batch_bad = 1;
        end
      batch_messages.push_back(m);
      batch_expected += m.length;
      if (m.probe)
        record_latency(m);
    end

    if (batch_expected > model.depth)
      fail($sformatf("batch of %0d payload beats is deeper than %0d", batch_expected, model.depth));
    if (batch_messages.size() > 0)
      if (model.fill_written < batch_messages[0].first_time && batch_expected > model.fill_beats() + 7)
        fail($sformatf("batch of %0d payload beats passes the fill threshold %0d by a whole message",
                       batch_expected, model.fill_beats()));
  endfunction

  function automatic void commit_batch();
    batch_record_t record;
    record.messages = batch_messages.size();
    record.header_beats = batch_header_beats;
    record.payload = batch_payload;
    record.pdest = batch_messages[0].pdest;
    record.launch = batch_launch;
    record.done = $realtime;
    record.first_id = batch_messages[0].id;
    batch_log.push_back(record);
    if (batch_log.size() > 4096)
      void'(batch_log.pop_front());
    model.batch_done(batch_messages);
    batches++;
    phy_ack_pending++;
  endfunction

  // LATENCY

  function automatic void record_latency(cmb_message m);
    real latency = batch_launch - m.last_time;
    real phase = m.last_time - link_offset;
    int bin;
    phase = phase - link_period * $floor(phase / link_period);
    bin = int'($floor(phase / link_period * 25.0));
    if (bin > 24)
      bin = 24;
    latency_bins[bin]++;
    latency_samples++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > latency_limit)
      fail($sformatf("header of message %0d at the pins %0.3f ns after its beat, limit %0.3f ns",
                     m.id, latency, latency_limit));
  endfunction

  // RESETS

  int link_events[$];

  // Keeps an asynchronous core reset away from a core clock edge, where the
  // bench could not tell whether the beat on the port was taken.
  task automatic avoid_core_edge();
    realtime next_rise = core_rise + core_period;
    if ($realtime - core_rise < 0.01)
      #(0.011);
    else if (next_rise - $realtime < 0.01)
      #(next_rise - $realtime + 0.011);
  endtask

  task automatic apply_reset(bit core, bit link, bit credit, real length);
    if (core) begin
      avoid_core_edge();
      core_rst_n = 0;
      core_reset_asserted();
    end
    if (link) begin
      lnk_rst_n = 0;
      link_reset_asserted();
    end
    if (credit) begin
      crx_rst_n = 0;
      phy_restart();
      phy_ack_quiet_until = $realtime + 1.0e6;
    end
    #(length);
    if (core)
      core_rst_n = 1;
    if (link)
      lnk_rst_n = 1;
    if (credit) begin
      crx_rst_n = 1;
      phy_ack_quiet_until = $realtime + 8 * credit_period;
    end
  endtask

  function automatic void core_reset_asserted();
    void'(model.core_reset());
    core_resets++;
    ack_strobes_at_core_reset = ack_strobes;
    if (tx_packet != null && tx_beat > 0)
      tx_packet = null;
    cpl_hold = 0;
    boundary_pending = 1;
    if (boundary_time < $realtime + 12.0)
      boundary_time = $realtime + 12.0;
  endfunction

  function automatic void link_reset_asserted();
    link_events.push_back(model.mark_at_risk($realtime + 10.0, 0));
    boundary_pending = 1;
    if (boundary_time < $realtime + 5.0)
      boundary_time = $realtime + 5.0;
  endfunction

  task automatic initial_reset();
    #(0.3);
    core_rst_n = 0;
    lnk_rst_n = 0;
    crx_rst_n = 0;
    phy_restart();
    repeat (3)
      @(posedge core_clk);
    armed = 1;
    #(40.0);
    core_rst_n = 1;
    #(rng.range(0, 1000) / 1000.0);
    lnk_rst_n = 1;
    #(rng.range(0, 1000) / 1000.0);
    crx_rst_n = 1;
    phy_ack_quiet_until = $realtime + 8 * credit_period;
    for (int n = 0; n < 4; n++)
      lane_queue[n].delete();
    phy_armed = 1;
  endtask

  // QUIET POINTS

  // Closes what is still filling and waits until every message that must
  // leave has left.
  task automatic settle(real limit = 60000.0);
    realtime start;
    cpl_mode = 0;
    phy_hold = 0;
    wait_tx_idle();
    if (model.timeout == 0 || model.timeout > 200)
      write_register(ADDR_TIMEOUT, 100);
    send(make_message(rng.range(0, DESTINATIONS - 1), 1, 1));
    wait_tx_idle();
    start = $realtime;
    while (model.required() > 0 || model.reads.size() > 0 || parse_state != 0) begin
      #(100.0);
      if ($realtime - start > limit) begin
        fatal($sformatf("%0d messages still missing %0.0f ns after the ingress went idle", model.required(), limit));
        return;
      end
    end
    #(400.0);
  endtask

  // Acknowledges are counted from the last credit reset. After a core reset
  // the count is only compared once a strobe has followed it.
  task automatic check_ack_count();
    bit [63:0] value;
    int expected;
    if (phy_ack_pending != 0)
      #(4 * credit_period * (phy_ack_pending + 4));
    if (core_resets > 0 && ack_strobes == ack_strobes_at_core_reset) begin
      model.note("no acknowledge since the last core reset, ACK_COUNT not compared");
      return;
    end
    #(100.0);
    expected = phy_acks;
    read_wait(ADDR_ACK_COUNT, value, CHECK_VALUE, 64'(expected[15:0]));
    model.note($sformatf("ACK_COUNT reads %0d after %0d strobes, longest run of strobes %0d", value, expected, ack_run_max));
  endtask

  task automatic check_batch_count();
    bit [63:0] value;
    read_wait(ADDR_BATCH_COUNT, value, CHECK_VALUE, 64'(model.batches_since_core_reset));
  endtask

  // RATE

  task automatic rate_measure(string name, real warm, real span, real floor_pct);
    real pct;
    #(warm);
    rate_cycles = 0;
    rate_beats = 0;
    rate_open = 1;
    #(span);
    rate_open = 0;
    if (rate_cycles == 0) begin
      fail($sformatf("%s: no link cycle with credit in the window", name));
      return;
    end
    pct = 100.0 * rate_beats / rate_cycles;
    $display("FIGURE %s %0.3f", name, pct);
    model.note($sformatf("%s: %0d beats in %0d link cycles with credit", name, rate_beats, rate_cycles));
    if (pct < floor_pct)
      fail($sformatf("%s is %0.3f%%, below %0.1f%%", name, pct, floor_pct));
  endtask

  function automatic void phase(string name);
    model.note($sformatf("phase: %s", name));
  endfunction

  // restart the credit count with a new window once the link is idle
  task automatic new_window(int window, real free_delay);
    settle();
    phy_window = window;
    phy_free_delay = free_delay;
    apply_reset(0, 0, 1, 20.0);
    #(100.0);
  endtask

  // TESTS

  task automatic test_workload();
    profile_t pr = profile(1, 8);
    write_register(ADDR_FILL, 16);
    traffic_start(pr);
    rate_measure("link_beats_pct", 2000.0, 66000.0, 99.9);
    traffic_stop();
    settle();
    model.note($sformatf("credit count wrapped: %0d, sent count wrapped: %0d", credit_wrapped, sent_wrapped));
    if (!credit_wrapped || !sent_wrapped)
      fail("the run ended before the credit and sent counts wrapped");
    check_ack_count();
    check_batch_count();
  endtask

  task automatic test_credit();
    profile_t pr = profile(1, 8);
    cmb_packet packet;
    bit [63:0] value;

    phase("smallest window for the full rate");
    new_window(48, 0.0);
    write_register(ADDR_FILL, 16);
    traffic_start(pr);
    rate_measure("window48_beats_pct", 1000.0, 8000.0, 99.9);

    phase("credits stop and start");
    for (int i = 0; i < 12; i++) begin
      #(rng.range(100, 400) * 1.0);
      phy_hold = 1;
      #(rng.range(50, 500) * 1.0);
      phy_hold = 0;
    end
    traffic_stop();

    phase("windows below the full rate and slow slot release");
    new_window(8, 3.0);
    traffic_start(pr);
    #(3000.0);
    traffic_stop();
    new_window(40, 30.0);
    traffic_start(pr);
    #(3000.0);
    traffic_stop();

    phase("lane FIFO runs empty between small batches");
    new_window(64, 2.0);
    pr = profile(1, 3);
    pr.idle_percent = 70;
    pr.idle_max = 40;
    write_register(ADDR_FILL, 2);
    send_messages(pr, 300);

    phase("back-to-back acknowledges");
    settle();
    write_register(ADDR_FILL, 1);
    pr = profile(1, 1);
    send_messages(pr, 400);
    settle();
    phy_ack_pending += 40;
    check_ack_count();
    if (ack_run_max < 8)
      fail($sformatf("longest run of acknowledge strobes is %0d", ack_run_max));

    // Every destination gets a full batch and one message in its next
    // buffer. A window of 48 beats and the 32-beat lane FIFO let the drain
    // read the first two batches and then stop, so the last open of the
    // top-up below takes the 64th buffer. The drain reads nothing then, and
    // the opening messages follow two idle cycles, so they may not wait.
    phase("every buffer held while the credits are stopped");
    new_window(48, 0.0);
    phy_hold = 1;
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 0);
    for (int d = 0; d < DESTINATIONS; d++) begin
      repeat (4)
        send(make_message(d, 8, 0));
      send(make_message(d, 1, 0));
    end
    wait_tx_idle();
    #(400.0);
    for (int d = 0; d < 2; d++) begin
      repeat (3)
        send(make_message(d, 8, 0));
      packet = make_message(d, 8, 0);
      packet.gap_before[0] = 2;
      packet.never_held = 1;
      send(packet);
    end
    #(1000.0);
    phy_hold = 0;
    new_window(64, 2.0);

    phase("credit reset in mid-traffic restarts both counts");
    write_register(ADDR_FILL, 16);
    pr = profile(1, 8);
    traffic_start(pr);
    #(2000.0);
    apply_reset(0, 0, 1, 24.0);
    #(2000.0);
    traffic_stop();
    settle();
    check_ack_count();
    read_wait(ADDR_FILL, value, CHECK_MODEL);
  endtask

  task automatic test_latency();
    int closing_gap = 111;               // 111 core cycles step the core phase by 8 ps against the link
    write_register(ADDR_FILL, 3);
    wait_tx_idle();
    #(200.0);
    for (int i = 0; i < 250; i++) begin
      cmb_packet packet;
      int dest = i % DESTINATIONS;
      if (i == 125) begin
        wait_tx_idle();
        #(100.0);
        write_register(ADDR_FILL, 1);
      end
      if (i < 125) begin
        packet = make_message(dest, 1, 0);
        packet.gap_before[0] = closing_gap - 5;
        send(packet);
        packet = make_message(dest, 1, 0);
        packet.gap_before[0] = 1;
        send(packet);
        packet = make_message(dest, 1, 0);
        packet.gap_before[0] = 1;
      end
      else begin
        packet = make_message(dest, 1, 0);
        packet.gap_before[0] = closing_gap - 1;
      end
      packet.probe = 1;
      send(packet);
      wait_tx_queue_below(1);
    end
    settle();
    foreach (latency_bins[b])
      if (latency_bins[b] == 0)
        fail($sformatf("latency sweep missed the link phase bin %0d", b));
    if (latency_samples < 250)
      fail($sformatf("only %0d latency samples", latency_samples));
    $display("FIGURE latency_ns %0.3f", latency_worst);
    model.note($sformatf("latency: %0d samples, worst %0.3f ns, limit %0.3f ns", latency_samples, latency_worst, latency_limit));
  endtask

  // One-message batches that dry-link closes send in a row leave oldest
  // first, and a close registers at most once every eight core cycles. Only
  // batches that found the link idle show when they closed, and a header
  // reaches the pins on a link edge, so two of them may stand one link cycle
  // closer than their closes.
  function automatic void check_dry_closes(int first);
    int count = 0;
    int last = -1;
    real spacing;
    real closest = 1.0e9;
    for (int b = first; b < batch_log.size(); b++) begin
      bit idle = b > 0 && batch_log[b].launch - batch_log[b - 1].done > link_period;
      if (batch_log[b].messages != 1 || batch_log[b].payload != 1) begin
        last = -1;
        continue;
      end
      if (last >= 0 && batch_log[b].first_id < batch_log[last].first_id)
        fail($sformatf("dry-link close took message %0d before the older %0d", batch_log[b].first_id, batch_log[last].first_id));
      if (last > 0 && last == b - 1 && idle && batch_log[last].launch - batch_log[last - 1].done > link_period) begin
        spacing = batch_log[b].launch - batch_log[last].launch;
        if (spacing < closest)
          closest = spacing;
      end
      last = b;
      count++;
    end
    model.note($sformatf("dry-link closes: %0d one-message batches, closest headers %0.3f ns apart", count, closest));
    if (count < 12)
      fail($sformatf("only %0d one-message batches left by dry-link closes", count));
    else if (closest < 8 * core_period - link_period)
      fail($sformatf("dry-link closes %0.3f ns apart, less than eight core cycles", closest));
  endfunction

  task automatic test_batching();
    profile_t pr;
    cmb_packet packet;
    int first;
    realtime last_accept;
    bit [63:0] value;

    phase("one destination at light load closes on fill only");
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 1000);
    wait_tx_idle();
    #(200.0);
    first = batch_log.size();
    for (int i = 0; i < 16; i++) begin
      packet = make_message(7, 1, 0);
      packet.gap_before[0] = 9;
      send(packet);
    end
    wait_tx_idle();
    last_accept = $realtime;
    #(300.0);
    if (batch_log.size() != first + 1)
      fail($sformatf("light load gave %0d batches, expected one", batch_log.size() - first));
    else if (batch_log[first].messages != 16 || batch_log[first].header_beats != 2 || batch_log[first].payload != 16)
      fail($sformatf("light-load batch has %0d messages, %0d header and %0d payload beats",
                     batch_log[first].messages, batch_log[first].header_beats, batch_log[first].payload));
    else if (batch_log[first].launch - last_accept > 100.0)
      fail("light-load batch did not close on fill");

    // Destination d gets d + 1 messages, so every destination but the last
    // closes on age once.
    phase("partial header beats at every message count");
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 60);
    for (int count = 1; count <= 32; count++) begin
      int dest = count - 1;

      // full descriptor rows ahead, so that stale words would show
      if (count % 2 == 1) begin
        for (int i = 0; i < 32; i++)
          send(make_message((dest + 1) % DESTINATIONS, 1, 0));
        wait_tx_idle();
        #(150.0);
      end

      first = batch_log.size();
      for (int i = 0; i < count; i++)
        send(make_message(dest, 1, 0));
      wait_tx_idle();
      #(200.0);
      if (batch_log.size() != first + 1 || batch_log[first].messages != count)
        fail($sformatf("%0d messages to one destination did not leave as one batch", count));
    end
    settle();

    phase("pauses inside messages longer than the timeout");
    write_register(ADDR_TIMEOUT, 20);
    write_register(ADDR_FILL, 16);
    for (int i = 0; i < 24; i++) begin
      packet = make_message(rng.range(0, 3), 8, 0);
      packet.gap_before[3] = rng.range(30, 90);
      send(packet);
      send(make_message(rng.range(0, 3), rng.range(1, 8), 0));
    end
    pr = profile(1, 8);
    pr.gap_percent = 40;
    pr.gap_min = 25;
    pr.gap_max = 80;
    pr.idle_percent = 30;
    pr.idle_max = 50;
    send_messages(pr, 200);
    settle();

    phase("fill threshold of one beat");
    write_register(ADDR_FILL, 1);
    wait_tx_idle();
    #(100.0);
    first = batch_log.size();
    pr = profile(1, 8);
    send_messages(pr, 100);
    settle();
    for (int b = first; b < batch_log.size(); b++)
      if (batch_log[b].messages != 1) begin
        fail($sformatf("batch of %0d messages with a fill threshold of 1", batch_log[b].messages));
        break;
      end

    // No age close, so every batch closes full. The load is kept near half
    // the ingress rate because a stalled ingress may close a small buffer
    // to keep the link busy. The message count grows with the depth, so
    // that ten full batches can leave at every buffer count.
    phase("no age close");
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
    #(100.0);
    first = batch_log.size();
    pr = profile(1, 8);
    pr.idle_percent = 100;
    pr.idle_max = 6;
    pr.dest_mode = 1;
    for (int i = 0; i < 120 * model.depth / 32; i++) begin
      pr.dest = rng.range(0, 3);
      send_messages(pr, 1);
    end
    wait_tx_idle();
    #(500.0);
    for (int b = first; b < batch_log.size(); b++)
      if (batch_log[b].payload < model.depth - 7)
        fail($sformatf("batch of %0d payload beats left with age closes off and fill %0d", batch_log[b].payload, model.depth));
    if (batch_log.size() - first < 10)
      fail($sformatf("only %0d full batches with age closes off", batch_log.size() - first));
    settle();

    // Four seven-beat messages leave four beats free, so the fifth waits
    // for a buffer while the other batch drains. Only a dry-link close of the
    // filling buffer keeps the link busy then.
    phase("one hot destination that waits for a buffer");
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 0);
    pr = profile(7, 7);
    pr.dest_mode = 1;
    pr.dest = 9;
    traffic_start(pr);
    rate_measure("dry_close_beats_pct", 600.0, 5000.0, 99.9);
    traffic_stop();
    settle();

    // Thirty-one destinations hold one message each. Destination 0 then
    // fills one buffer and most of a second, and its next message waits for a
    // buffer. From there the dry-link close feeds the link, oldest buffer
    // first and once every eight core cycles at most, until fewer than 16
    // buffers are held.
    phase("dry-link closes of one-message buffers in a row");
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
    #(1000.0);
    first = batch_log.size();
    for (int d = 1; d < DESTINATIONS; d++)
      send(make_message(d, 1, 0));
    repeat (7)
      send(make_message(0, 8, 0));
    send(make_message(0, 1, 0));
    send(make_message(0, 8, 0));
    wait_tx_idle();
    #(1500.0);
    check_dry_closes(first);
    settle();

    // Two one-message batches close on age just ahead of a fill close. Their
    // header reads hold second descriptor words of other buffers in bank 1,
    // so the word of the fill-closed batch is still queued behind another one
    // when the drain turns to it. The spacing is swept around the alignment
    // that the age closes give.
    phase("header read of a batch whose descriptor write is still queued");
    write_register(ADDR_FILL, 3);
    write_register(ADDR_TIMEOUT, 20);
    for (int shift = -4; shift <= 4; shift++) begin
      wait_tx_idle();
      #(300.0);
      send(make_message(10, 1, 0));
      packet = make_message(11, 1, 0);
      packet.gap_before[0] = 1;
      send(packet);
      packet = make_message(12, 2, 0);
      packet.gap_before[0] = 2;
      send(packet);
      send(make_message(13, 1, 0));
      send(make_message(14, 1, 0));
      packet = make_message(13, 1, 0);
      packet.gap_before[0] = 13 + shift;
      send(packet);
      send(make_message(14, 1, 0));
      send(make_message(12, 1, 0));
      wait_tx_idle();
      #(300.0);
    end
    settle();

    // The seventh message of one buffer writes descriptor bank 6 while the
    // four header reads of a full batch hold that bank. The seventh messages
    // of two more buffers follow back to back, the first of them two cycles
    // later. No payload read has started, and only two descriptor writes can
    // be in bank 6 or on their way there, so nothing may hold the last one.
    phase("ingress beside a descriptor bank held by header reads");
    for (int shift = 0; shift <= 4; shift++) begin
      write_register(ADDR_FILL, 0);
      write_register(ADDR_TIMEOUT, 0);
      for (int i = 0; i < 6; i++)
        for (int d = 20; d <= 22; d++)
          send(make_message(d, 1, 0));
      for (int i = 0; i < 31; i++)
        send(make_message(23, 1, 0));
      wait_tx_idle();
      #(100.0);
      send(make_message(23, 1, 0));
      packet = make_message(20, 1, 0);
      packet.gap_before[0] = shift;
      send(packet);
      packet = make_message(21, 1, 0);
      packet.gap_before[0] = 2;
      send(packet);
      packet = make_message(22, 8, 0);
      packet.never_held = 1;
      send(packet);
      settle();
    end

    // One-beat batches in payload banks 6 and 4 are read back to back while
    // one-beat messages arrive for bank 4 on two cycles in three, so the
    // write queue of bank 4 drains only between reads. The free list hands
    // out the lowest free buffer, so after the batch that stops the drain
    // destination d opens buffer d + shift, where the shift of 0 or 1 depends
    // on what the free list held before. Buffers 6, 12, 14, 22, 28 and 30
    // close at once and wait, and every other destination fills up to bank
    // 4. The credits then return, and the writes start after a delay that is
    // swept over 8 ns.
    phase("writes to bank 4 while one-beat batches in banks 6 and 4 are read");
    for (int shift = 0; shift < 2; shift++)
      for (int delay = 4; delay < 12; delay++) begin
        new_window(0, 0.0);
        write_register(ADDR_FILL, 0);
        write_register(ADDR_TIMEOUT, 0);
        repeat (4)
          send(make_message(31, 8, 0));
        wait_tx_idle();
        #(200.0);
        for (int d = 0; d < 31; d++)
          if ((d + shift) inside {6, 12, 14, 22, 28, 30}) begin
            write_register(ADDR_FILL, 1);
            send(make_message(d, 1, 0));
            write_register(ADDR_FILL, 0);
          end
          else
            send(make_message(d, 1, 0));
        for (int d = 0; d < 31; d++)
          if (!((d + shift) inside {6, 12, 14, 22, 28, 30}) && (43 - d - shift) % 8 != 0)
            send(make_message(d, (43 - d - shift) % 8, 0));
        wait_tx_idle();
        #(200.0);
        phy_credit += 1024;
        #(delay * 1.0);
        for (int d = 0; d < 31; d++)
          if (!((d + shift) inside {6, 12, 14, 22, 28, 30}))
            send(make_message(d, 1, 0));
        wait_tx_idle();
      end
    new_window(1024, 0.0);

    phase("thresholds that mean DEPTH, and a mid-size threshold");
    write_register(ADDR_FILL, 100);
    pr = profile(1, 8);
    pr.idle_percent = 20;
    pr.idle_max = 10;
    send_messages(pr, 200);
    write_register(ADDR_FILL, 8);
    send_messages(pr, 200);
    write_register(ADDR_FILL, 127);
    send_messages(pr, 200);
    settle();

    check_batch_count();
    check_ack_count();
    read_wait(ADDR_FILL, value, CHECK_MODEL);
  endtask

  task automatic test_order();
    profile_t pr;
    bit [63:0] value;
    int held_messages[DESTINATIONS] = '{default: 0};
    int held_batches;
    bit link_held;
    int held_dests = 0;
    int dest_limit;
    int held_sends;
    realtime start;

    phase("short fenced epochs at full rate");
    write_register(ADDR_FILL, 16);
    pr = profile(2, 2);
    pr.fence_every = 4;
    traffic_start(pr);
    rate_measure("fenced_beats_pct", 600.0, 5000.0, 99.9);
    traffic_stop();

    phase("one hot destination");
    pr = profile(1, 8);
    pr.dest_mode = 1;
    pr.dest = 9;
    traffic_start(pr);
    rate_measure("hot_beats_pct", 600.0, 5000.0, 99.9);
    traffic_stop();

    // Below 64 buffers some of 32 busy destinations hold one buffer each,
    // and the dry-link close then feeds the link with one batch of two beats
    // or more every eight core cycles.
    phase("one-beat messages round robin over every destination");
    pr = profile(1, 1);
    pr.dest_mode = 2;
    traffic_start(pr);
    if (model.buffers >= 2 * DESTINATIONS)
      rate_measure("round_robin_beats_pct", 1500.0, 5000.0, 99.9);
    else
      rate_measure("round_robin_beats_pct", 1500.0, 5000.0, 100.0 * 2.0 * link_period / (8.0 * core_period));
    traffic_stop();
    settle();

    // The full rate holds while every busy destination can keep two buffers.
    if (model.buffers < 2 * DESTINATIONS) begin
      phase("one-beat messages round robin over as many destinations as can double buffer");
      pr = profile(1, 1);
      pr.dest_mode = 2;
      pr.spread = model.buffers / 2;
      traffic_start(pr);
      rate_measure("round_robin_double_beats_pct", 1500.0, 5000.0, 99.9);
      traffic_stop();
      settle();
    end

    phase("a fence on every message");
    pr = profile(1, 4);
    pr.fence_every = 1;
    send_messages(pr, 600);
    settle();

    phase("map writes in mid-traffic");
    pr = profile(1, 8);
    pr.map_every = 20;
    pr.fence_percent = 3;
    send_messages(pr, 800);
    settle();

    // The last map sends logical d to physical (7d + 3) mod 32, so logical
    // 14 lands on the destination whose batch waits for credit. At 64
    // buffers that batch fits in the window and the lane FIFO, so its buffer
    // is already free. At 32 it does not, and that destination may take one
    // message more. While the PHY is held each physical destination gets at
    // most two messages, and no more destinations than the free buffers can
    // serve two each, so every message must be accepted. Credit returns
    // before the unrestricted messages, since those may wait for a drained
    // buffer.
    phase("map rewritten while a batch is stuck for want of credit");
    new_window(24, 0.0);
    phy_hold = 1;
    write_register(ADDR_FILL, 0);
    for (int i = 0; i < model.depth / 8; i++)
      send(make_message(5, 8, 0));
    wait_tx_idle();
    #(400.0);
    if (parse_state != 2)
      fail("the batch meant to wait for credit is not on the link");
    held_batches = batches;
    for (int pass = 0; pass < 3; pass++)
      for (int d = 0; d < DESTINATIONS; d++)
        write_register(ADDR_DEST_MAP + 16'(d), (pass == 2) ? 64'((d * 7 + 3) % DESTINATIONS) : {rng.next(), rng.next()});
    write_register(ADDR_FILL, 16);

    // Physical destination 6 takes nothing, and 5 holds the batch on the link.
    link_held = model.depth + 1 > 24 + LANE_FIFO_DEPTH;
    if (link_held)
      held_messages[5] = 1;
    dest_limit = (model.buffers - 2 * link_held) / 2;
    if (dest_limit > DESTINATIONS - 2)
      dest_limit = DESTINATIONS - 2;
    held_sends = 2 * dest_limit + (link_held ? 1 : 2);
    if (held_sends > 60)
      held_sends = 60;
    for (int i = 0; i < held_sends; i++) begin
      int dest;
      int pdest;
      do begin
        dest = (5 + rng.range(1, DESTINATIONS - 1)) % DESTINATIONS;
        pdest = (dest * 7 + 3) % DESTINATIONS;
      end while (held_messages[pdest] == 2 || (pdest != 5 && held_messages[pdest] == 0 && held_dests == dest_limit));
      if (pdest != 5 && held_messages[pdest] == 0)
        held_dests++;
      held_messages[pdest]++;
      send(make_message(dest, rng.range(1, 8), 0));
    end
    start = $realtime;
    while ((tx_queue.size() > 0 || tx_packet != null) && $realtime - start < 3000.0)
      @(posedge core_clk);
    if (tx_queue.size() > 0 || tx_packet != null)
      fail("a message that needs no third buffer was not accepted while the PHY was held");
    if (batches != held_batches || parse_state != 2)
      fail("a batch ended while the PHY was held");
    phy_hold = 0;

    pr = profile(1, 8);
    pr.dest_mode = 3;
    pr.dest = 5;
    send_messages(pr, 60);
    settle();
    for (int d = 0; d < DESTINATIONS; d++)
      read_register(ADDR_DEST_MAP + 16'(d));
    pr = profile(1, 8);
    send_messages(pr, 200);
    new_window(1024, 0.0);
    read_wait(ADDR_FILL, value, CHECK_MODEL);
  endtask

  task automatic test_config();
    bit [15:0] unknown[] = '{16'h007, 16'h008, 16'h0FF, 16'h120, 16'h13F, 16'h1FF, 16'h200, 16'h8001, 16'hFFFF};
    bit [15:0] read_only[] = '{ADDR_ID, ADDR_ACK_COUNT, ADDR_MSG_COUNT, ADDR_BATCH_COUNT, ADDR_ERROR};
    profile_t pr;
    bit [63:0] value;

    phase("reset values");
    read_register(ADDR_ID);
    read_register(ADDR_TIMEOUT);
    read_register(ADDR_FILL);
    read_register(ADDR_ACK_COUNT, CHECK_VALUE, 0);
    read_register(ADDR_MSG_COUNT);
    read_register(ADDR_BATCH_COUNT, CHECK_VALUE, 0);
    read_register(ADDR_ERROR);
    for (int d = 0; d < DESTINATIONS; d++)
      read_register(ADDR_DEST_MAP + 16'(d));
    wait_tx_idle();

    phase("writes and reads back to back");
    repeat (4) begin
      write_register(ADDR_TIMEOUT, {rng.next(), rng.next()});
      read_register(ADDR_TIMEOUT);
      write_register(ADDR_FILL, {rng.next(), rng.next()});
      read_register(ADDR_FILL);
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      write_register(ADDR_DEST_MAP + 16'(d), {rng.next(), rng.next()});
      if (d % 2 == 0)
        read_register(ADDR_DEST_MAP + 16'(d));
    end
    for (int d = 0; d < DESTINATIONS; d++)
      read_register(ADDR_DEST_MAP + 16'(d));

    phase("read-only and unknown addresses");
    foreach (read_only[i]) begin
      write_register(read_only[i], {rng.next(), rng.next()});
      read_register(ADDR_ERROR);
    end
    read_register(ADDR_ID);
    foreach (unknown[i]) begin
      read_register(unknown[i]);
      write_register(unknown[i], {rng.next(), rng.next()});
      read_register(unknown[i]);
      read_register(ADDR_ERROR);
    end
    read_register(ADDR_TIMEOUT);
    read_register(ADDR_FILL);

    phase("message count and length errors, read right behind the messages");
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 200);
    pr = profile(1, 8);
    pr.error_percent = 30;
    for (int i = 0; i < 12; i++) begin
      send_messages(pr, rng.range(1, 12));
      read_register(ADDR_MSG_COUNT);
      read_register(ADDR_ERROR);
    end
    settle();
    read_register(ADDR_MSG_COUNT);
    read_register(ADDR_ERROR);

    phase("a held completion stops further reads");
    cpl_mode = 2;
    read_register(ADDR_FILL);
    send(make_message(3, 4, 0));
    read_register(ADDR_TIMEOUT);
    send(make_message(4, 2, 0));
    read_register(ADDR_DEST_MAP + 16'd3);
    read_register(ADDR_MSG_COUNT);
    repeat (300)
      @(posedge core_clk);
    cpl_mode = 0;
    wait_tx_idle();

    phase("random back-pressure with reads among messages");
    cpl_mode = 1;
    for (int i = 0; i < 150; i++) begin
      case (rng.range(0, 5))
        0: read_register(ADDR_DEST_MAP + 16'(rng.range(0, DESTINATIONS - 1)));
        1: read_register(ADDR_MSG_COUNT);
        2: read_register(ADDR_ERROR);
        3: write_register(ADDR_DEST_MAP + 16'(rng.range(0, DESTINATIONS - 1)), rng.next());
        4: read_register(16'(rng.range(0, 7)));
        default: send_messages(pr, 2);
      endcase
    end
    wait_tx_idle();
    cpl_mode = 0;
    settle();
    check_batch_count();
    check_ack_count();
    read_wait(ADDR_ERROR, value);
    model.note($sformatf("the ERROR register reads 0x%08h after %0d completions", value, completions));
  endtask

  // One reset kind in mid-traffic. The first packet after the reset is a
  // register read, presented all through the reset.
  int restore_fill = 16;
  int restore_timeout = 200;

  task automatic reset_in_traffic(bit core, bit link, bit credit, real length, bit first_read);
    traffic_pause = 1;
    @(posedge core_clk);
    if (core) begin
      tx_queue.delete();
      if (tx_packet != null && tx_beat == 0)
        tx_packet = null;
    end
    if (first_read) begin
      if (core) begin
        read_register(ADDR_FILL);
        read_register(ADDR_TIMEOUT);
        read_register(ADDR_DEST_MAP + 16'd5);
        read_register(ADDR_MSG_COUNT);
      end
      else
        read_register(ADDR_ACK_COUNT, CHECK_NONE);
    end
    apply_reset(core, link, credit, length);
    if (core) begin
      write_register(ADDR_FILL, restore_fill);
      write_register(ADDR_TIMEOUT, restore_timeout);
    end
    traffic_pause = 0;
  endtask

  // The core and credit resets are asserted together and the core leaves
  // reset first, with ACK_COUNT reads waiting at the port. Both counts
  // restart and the PHY sends no strobe, so every read returns 0, also while
  // the first sample after the credit reset crosses. The credit release is
  // stepped against the core clock.
  task automatic ack_count_through_resets(int trials);
    realtime start;
    write_register(ADDR_FILL, 1);
    for (int i = 0; i < trials; i++) begin
      send(make_message(rng.range(0, DESTINATIONS - 1), 1, 0));
      send(make_message(rng.range(0, DESTINATIONS - 1), 1, 0));
      wait_tx_idle();
      start = $realtime;
      while (model.required() > 0 || phy_ack_pending > 0) begin
        @(posedge core_clk);
        if ($realtime - start > 5000.0) begin
          fatal("batches or acknowledges missing before the paired reset");
          return;
        end
      end
      #(100.0);

      avoid_core_edge();
      core_rst_n = 0;
      core_reset_asserted();
      crx_rst_n = 0;
      phy_restart();
      phy_ack_quiet_until = $realtime + 1.0e6;
      repeat (48)
        read_register(ADDR_ACK_COUNT, CHECK_VALUE, 0);
      #(20.0);
      core_rst_n = 1;
      #(8.0 + (i % 7) * 0.93);
      crx_rst_n = 1;
      wait_tx_idle();
      #(100.0);
      phy_ack_quiet_until = $realtime;
      write_register(ADDR_FILL, 1);
    end
  endtask

  task automatic test_reset();
    profile_t pr = profile(1, 8);
    bit [63:0] value;
    pr.fence_percent = 2;
    new_window(64, 4.0);
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 200);
    traffic_start(pr);
    #(4000.0);

    phase("each reset alone");
    reset_in_traffic(0, 1, 0, 24.0, 1);
    #(2500.0);
    reset_in_traffic(0, 0, 1, 24.0, 1);
    #(2500.0);
    reset_in_traffic(1, 0, 0, 24.0, 1);
    #(2500.0);

    phase("again with a completion held back and the credits stopped");
    cpl_mode = 2;
    read_register(ADDR_FILL);
    read_register(ADDR_TIMEOUT);
    #(200.0);
    reset_in_traffic(1, 0, 0, 30.0, 1);
    cpl_mode = 0;
    #(2000.0);
    phy_hold = 1;
    #(300.0);
    reset_in_traffic(0, 1, 0, 30.0, 1);
    #(200.0);
    phy_hold = 0;
    #(2000.0);
    phy_hold = 1;
    #(300.0);
    reset_in_traffic(0, 0, 1, 30.0, 1);
    #(200.0);
    phy_hold = 0;
    #(2000.0);

    phase("pairs and all three");
    reset_in_traffic(1, 1, 0, 20.0, 1);
    #(2000.0);
    reset_in_traffic(0, 1, 1, 20.0, 1);
    #(2000.0);
    reset_in_traffic(1, 0, 1, 20.0, 1);
    #(2000.0);
    reset_in_traffic(1, 1, 1, 20.0, 1);
    #(2000.0);
    for (int i = 0; i < 6; i++) begin
      reset_in_traffic(0, 1, 0, 16.0 + rng.range(0, 20), 0);
      #(rng.range(300, 1500) * 1.0);
    end
    traffic_stop();
    settle();
    check_ack_count();

    phase("ACK_COUNT read while core and credit domains leave reset");
    ack_count_through_resets(20);
    settle();
    read_wait(ADDR_FILL, value, CHECK_MODEL);
  endtask

  // Minimum-length resets started at swept times after a credit clock edge.
  task automatic test_reset_sweep();
    profile_t pr = profile(1, 8);
    int steps = 48;
    real step = 0.5;
    bit [63:0] value;
    pr.fence_percent = 4;
    pr.idle_percent = 20;
    pr.idle_max = 8;
    new_window(64, 2.0);
    restore_fill = 8;
    restore_timeout = 64;
    write_register(ADDR_FILL, 8);
    write_register(ADDR_TIMEOUT, 64);
    traffic_start(pr);
    for (int kind = 0; kind < 4; kind++) begin
      for (int i = 0; i < steps; i++) begin
        #(rng.range(120, 260) * 1.0);
        @(posedge crx_clk);
        #(i * step);
        case (kind)
          0: reset_in_traffic(1, 0, 0, 16.0, 0);
          1: reset_in_traffic(0, 1, 0, 16.0, 0);
          2: reset_in_traffic(0, 0, 1, 16.0, 0);
          default: reset_in_traffic(1, 1, 1, 16.0, 0);
        endcase
      end
      model.note($sformatf("reset sweep %0d done, %0d messages delivered", kind, model.delivered));
    end
    traffic_stop();
    settle();
    check_ack_count();
    read_wait(ADDR_FILL, value, CHECK_MODEL);
  endtask

  // Random phases of traffic, configuration, back-pressure and resets.
  task automatic test_stress();
    profile_t pr;
    int windows[] = '{48, 64, 256};
    new_window(windows[rng.range(0, 2)], rng.range(0, 20) * 1.0);
    for (int phase = 0; phase < 40; phase++) begin
      pr = profile(1, rng.range(1, 8));
      pr.dest_mode = rng.range(0, 3);
      pr.dest = rng.range(0, DESTINATIONS - 1);
      pr.fence_percent = rng.chance(30) ? rng.range(1, 50) : 0;
      pr.gap_percent = rng.chance(30) ? 20 : 0;
      pr.gap_min = 1;
      pr.gap_max = 300;
      pr.idle_percent = rng.chance(40) ? rng.range(10, 90) : 0;
      pr.idle_max = 60;
      pr.error_percent = rng.chance(20) ? 10 : 0;
      pr.map_every = rng.chance(20) ? rng.range(5, 60) : 0;
      restore_fill = rng.range(0, 127);
      restore_timeout = rng.chance(10) ? 0 : rng.range(1, 400);
      write_register(ADDR_FILL, restore_fill);
      write_register(ADDR_TIMEOUT, restore_timeout);
      cpl_mode = rng.range(0, 1);
      traffic_start(pr);

      repeat (rng.range(2, 6)) begin
        #(rng.range(100, 600) * 1.0);
        case (rng.range(0, 9))
          0: reset_in_traffic(1, 0, 0, rng.range(16, 40), 1);
          1: reset_in_traffic(0, 1, 0, rng.range(16, 40), 1);
          2: reset_in_traffic(0, 0, 1, rng.range(16, 40), 1);
          3: reset_in_traffic(rng.chance(50), 1, 1, 16.0, 0);
          4: begin
            phy_hold = 1;
            #(rng.range(50, 400) * 1.0);
            phy_hold = 0;
          end
          5: begin
            traffic_pause = 1;
            read_register(16'(rng.range(0, 7)));
            read_register(ADDR_DEST_MAP + 16'(rng.range(0, 40)));
            traffic_pause = 0;
          end
          default: ;
        endcase
      end
      traffic_stop();
      if (phase % 8 == 7) begin
        settle();
        check_ack_count();
      end
    end
    cpl_mode = 0;
    settle();
    check_ack_count();
  endtask

  // END OF RUN

  task automatic fatal(string text);
    fail(text);
    report();
  endtask

  function automatic void report();
    if (finishing)
      return;
    finishing = 1;
    $display("[%0.3f ns] %s: %0d messages accepted, %0d delivered, %0d dropped by resets, %0d batches, %0d cut short, %0d link beats",
             $realtime, test_name, model.next_id, model.delivered, model.lost, batches, batches_dropped, phy_beats);
    if (model.error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors, first: %s", model.error_count, model.first_error);
      $error("bench failed");
    end
    $finish;
  endfunction

  // A link reset may drop the lane FIFO, the batch on the link and the one
  // being read. A message that outlives one link reset may fall to the next,
  // so the drops are bounded over all link resets together.
  task automatic finish_run();
    int link_lost = 0;
    model.final_check();
    foreach (link_events[i])
      link_lost += model.lost_beats_by_event[link_events[i]];
    if (link_lost > link_events.size() * (LANE_FIFO_DEPTH + 2 * model.depth + 16))
      fail($sformatf("%0d link resets dropped %0d payload beats", link_events.size(), link_lost));
    if (phy_beats == 0)
      fail("no beat reached the PHY");
    report();
  endtask

  // WATCHDOG

  initial begin : watchdog
    wait (bench_ready);
    forever begin
      #(1000.0);
      if ($realtime > time_limit)
        fatal($sformatf("watchdog: the run passed %0.0f ns", time_limit));
      if ($realtime - progress_time > 20000.0 && (model.required() > 0 || tx_packet != null))
        fatal($sformatf("watchdog: nothing accepted or sent for 20 us (%0d packets waiting, in_ready %b, %0d credits left, hold %0d)",
                        tx_queue.size() + (tx_packet != null), in_ready, phy_credit - phy_received, phy_hold));
    end
  end

  // MAIN

  initial begin : main
    bit [63:0] value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = new(seed);
    noise = new(seed + 7919);
    model = new;
    core_offset = rng.range(0, 800) / 1000.0;
    link_offset = rng.range(0, 999) / 1000.0;
    credit_offset = rng.range(0, 1999) / 1000.0;
    latency_limit = 11.25 + 2 * core_period;
    case (test_name)
      "reset", "reset_sweep", "stress": phy_window = 64;
      default: phy_window = 1024;
    endcase
    bench_ready = 1;
    clocks_ready = 1;
    model.note($sformatf("test %s, seed %0d, core period %0.4f ns, clock offsets %0.3f, %0.3f and %0.3f ns",
                         test_name, seed, core_period, core_offset, link_offset, credit_offset));

    initial_reset();
    read_wait(ADDR_ID, value, CHECK_ID);

    case (test_name)
      "workload": test_workload();
      "credit": test_credit();
      "latency": test_latency();
      "batching": test_batching();
      "order": test_order();
      "config": test_config();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    finish_run();
  end

endmodule
