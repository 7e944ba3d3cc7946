`timescale 1ns/1ps

// The design under test, nosing_cmb_wide for the wide-payload derivative
`ifndef CMB_DUT
`define CMB_DUT nosing_cmb
`endif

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
  cmb_close_model close_model;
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
  longint batched_messages = 0;
  longint batched_headers = 0;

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
        release_sample();
        ingress_sample();
        completion_sample();
        close_sample();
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

  `CMB_DUT dut (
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
  realtime beat_time = 0;                // acceptance of the last beat
  realtime beat_spacing = 0;             // from the beat accepted before it
  bit sample_accept = 0;                 // beat taken at the coming edge
  close_beat_t sample_beat;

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
    sample_accept = 0;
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
      sample_accept = 1;
      sample_beat.first = tx_beat == 0;
      if (tx_beat == 0)
        sample_beat.message = (in_hdr[8:5] == TYPE_WRITE || in_hdr[8:5] == TYPE_READ) ? null : model.in_order[$];
      progress_time = $realtime;
      beat_spacing = $realtime - beat_time;
      beat_time = $realtime;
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

  task automatic wait_link_quiet(real quiet, real limit = 20000.0);
    realtime start = $realtime;
    realtime last_change = $realtime;
    longint beats = phy_beats;
    while ($realtime - last_change < quiet) begin
      @(posedge lnk_clk);
      if (phy_beats != beats) begin
        beats = phy_beats;
        last_change = $realtime;
      end
      if ($realtime - start > limit) begin
        fatal("link never went quiet with the credits stopped");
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
    int dest_mode;                       // 0 uniform over the first spread, 1 one destination, 2 round robin, 3 all but one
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
      default: dest = rng.range(0, pr.spread - 1);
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

  // A new profile for the running loop, which keeps its message index
  bit traffic_change = 0;
  profile_t traffic_next;

  task automatic traffic_loop(profile_t pr);
    int index = 0;
    traffic_busy = 1;
    while (traffic_on) begin
      if (traffic_change) begin
        pr = traffic_next;
        traffic_change = 0;
      end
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
  bit ack_script[$];                     // crx_ack at the coming falling edges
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
    release_beat();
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
    if (ack_script.size() > 0)
      crx_ack <= ack_script.pop_front();
    else if (crx_rst_n === 1'b1 && phy_ack_pending > 0 && $realtime >= phy_ack_quiet_until) begin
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
  realtime flush_time = -1.0e9;          // last core or link reset assertion
  longint header_beats_seen = 0;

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
      if (!header || !last)
        fail("the first beat after a reset is not the first header beat of a batch");
    end

    // A header beat with the last bit starts a batch and discards an
    // incomplete one, which only a core or link reset may leave behind.
    if (header && last && parse_state != 0) begin
      if (flush_time < batch_launch - 12.0) begin
        if (parse_state == 1)
          fail($sformatf("header beat %0d of a batch carries the last bit", batch_header_beats + 1));
        else
          fail("a batch starts before the last payload beat of the one ahead, with no reset between");
      end
      drop_batch();
    end

    if (header) begin
      if (!last && parse_state == 0)
        fail("the first header beat of a batch lacks the last bit");
      if (!last && parse_state == 2) begin
        fail("a header beat without the last bit follows a payload beat");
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
      header_beats_seen++;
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
    batched_messages += record.messages;
    batched_headers += record.header_beats;
    if (batch_log.size() > 4096)
      void'(batch_log.pop_front());
    close_model.batch_at_pins(batch_messages);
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

  // RELEASE BOUNDS

  localparam int CORE_CLOCK = 0;
  localparam int LINK_CLOCK = 1;
  localparam int CREDIT_CLOCK = 2;

  typedef struct {
    bit core;
    bit link;
    bit credit;
    bit read_first;                      // a register read waits at the port
    realtime release_time;
    realtime ready_rise;                 // core edge that raised in_ready
    realtime completion_rise;            // core edge that raised cpl_valid
    realtime first_beat;                 // link edge that launched the first beat
    bit batch_open;                      // PHY inside a batch at the release
    bit port_clear;                      // no beat taken on the last in_ready
    longint received;                    // beats against the PHY's count
  } release_event_t;

  bit release_checks = 0;
  bit release_read_first = 0;
  realtime core_edges[$];
  realtime link_edges[$];
  realtime credit_edges[$];
  logic [15:0] credit_pins[$];           // crx_credit at each credit edge
  release_event_t watch;
  bit watching = 0;
  bit ready_took_beat = 0;               // a beat was taken on the last in_ready
  int release_events = 0;
  string clock_names[3] = '{"core_clk", "lnk_clk", "crx_clk"};
  realtime unbounded = 1.0e9;

  always @(posedge core_clk) note_edge(CORE_CLOCK);
  always @(posedge lnk_clk) note_edge(LINK_CLOCK);
  always @(posedge crx_clk) note_edge(CREDIT_CLOCK);

  function automatic void note_edge(int clock);
    realtime now = $realtime;
    case (clock)
      CORE_CLOCK: begin
        core_edges.push_back(now);
        if (core_edges.size() > 512)
          void'(core_edges.pop_front());
      end
      LINK_CLOCK: begin
        link_edges.push_back(now);
        if (link_edges.size() > 512)
          void'(link_edges.pop_front());
      end
      default: begin
        credit_edges.push_back(now);
        credit_pins.push_back(crx_credit);
        if (credit_edges.size() > 512) begin
          void'(credit_edges.pop_front());
          void'(credit_pins.pop_front());
        end
      end
    endcase
  endfunction

  function automatic realtime edge_at(int clock, int i);
    case (clock)
      CORE_CLOCK: return (i < core_edges.size()) ? core_edges[i] : -1.0;
      LINK_CLOCK: return (i < link_edges.size()) ? link_edges[i] : -1.0;
      default: return (i < credit_edges.size()) ? credit_edges[i] : -1.0;
    endcase
  endfunction

  // The n-th rising edge of a clock after time t. A flop whose input changes
  // exactly at its clock edge may take either value, so the early bound
  // counts an edge at t and the late bound does not.
  function automatic realtime edge_after(int clock, realtime t, int n, bit late);
    int count = 0;
    realtime found = -1.0;
    for (int i = 0; edge_at(clock, i) >= 0 && found < 0; i++)
      if (edge_at(clock, i) > t || (!late && edge_at(clock, i) == t)) begin
        count++;
        if (count == n)
          found = edge_at(clock, i);
      end
    if (found < 0)
      fail($sformatf("no %s edge %0d after %0.3f ns", clock_names[clock], n, t));
    return found;
  endfunction

  // Edges of a clock from a to b, negative when b comes first.
  function automatic int edges_between(int clock, realtime a, realtime b);
    int count = 0;
    for (int i = 0; edge_at(clock, i) >= 0; i++) begin
      if (edge_at(clock, i) > a && edge_at(clock, i) <= b)
        count++;
      if (edge_at(clock, i) > b && edge_at(clock, i) <= a)
        count--;
    end
    return count;
  endfunction

  function automatic void release_sample();
    if (in_ready === 1'b1)
      ready_took_beat = (in_valid === 1'b1);
    if (!watching)
      return;
    if (watch.ready_rise < 0 && in_ready === 1'b1)
      watch.ready_rise = core_rise;
    if (watch.completion_rise < 0 && cpl_valid === 1'b1)
      watch.completion_rise = core_rise;
  endfunction

  function automatic void release_beat();
    if (watching && watch.first_beat < 0 && link_rise > watch.release_time)
      watch.first_beat = link_rise;
  endfunction

  function automatic void check_edge(string port, int clock, realtime seen, realtime early, realtime late);
    string kind = {watch.core ? " core" : "", watch.link ? " link" : "", watch.credit ? " credit" : ""};
    string bound = (late == unbounded) ? $sformatf("from %0.3f ns", early) : $sformatf("%0.3f to %0.3f ns", early, late);
    if (seen >= 0 && seen < early)
      fail($sformatf("%s %0d %s edge(s) early after the%s release at %0.3f ns: seen at %0.3f, bound %s",
                     port, edges_between(clock, seen, early), clock_names[clock], kind, watch.release_time, seen, bound));
    else if (seen > late)
      fail($sformatf("%s %0d %s edge(s) late after the%s release at %0.3f ns: seen at %0.3f, bound %s",
                     port, edges_between(clock, late, seen), clock_names[clock], kind, watch.release_time, seen, bound));
    else if (seen < 0 && late != unbounded)
      fail($sformatf("%s not seen within 80 ns after the%s release at %0.3f ns, bound %s",
                     port, kind, watch.release_time, bound));
  endfunction

  function automatic string time_after_release(realtime seen);
    return (seen < 0) ? "none" : $sformatf("%0.3f ns", seen - watch.release_time);
  endfunction

  function automatic void release_summary();
    if (release_events == 0)
      fail("no reset release was checked");
    else
      model.note($sformatf("%0d releases checked against their bounds", release_events));
  endfunction

  // Credit sample taken on the last credit edge before t
  function automatic logic [15:0] credit_sample_before(realtime t);
    logic [15:0] value = 'x;
    for (int i = 0; i < credit_edges.size(); i++)
      if (credit_edges[i] < t)
        value = credit_pins[i];
    return value;
  endfunction

  // Watches the pins after a release and compares them with bounds built
  // from the edges that the bench drove. Index 0 is the early bound, 1 the
  // late one.
  task automatic check_release(bit core, bit link, bit credit, bit read_first);
    realtime ready[2];
    realtime completion[2];
    realtime beat[2];
    realtime up[2];
    realtime start[2];
    bit [15:0] room;
    bit beat_bounded;
    string bounded;
    watch.core = core;
    watch.link = link;
    watch.credit = credit;
    watch.read_first = read_first;
    watch.release_time = $realtime;
    watch.ready_rise = -1;
    watch.completion_rise = -1;
    watch.first_beat = -1;
    watch.batch_open = (parse_state != 0);
    watch.port_clear = core || !ready_took_beat;
    watch.received = phy_received;
    watching = 1;
    release_events++;
    #(80.0);
    watching = 0;

    for (int late = 0; late < 2; late++) begin
      realtime t = watch.release_time;
      realtime clear_edge = -1;
      realtime link_run;
      realtime load;

      // flush handshake
      if (core)
        clear_edge = edge_after(CORE_CLOCK, t, 4, late);
      if (link)
        if (edge_after(CORE_CLOCK, edge_after(LINK_CLOCK, t, 4, late), 3, late) > clear_edge)
          clear_edge = edge_after(CORE_CLOCK, edge_after(LINK_CLOCK, t, 4, late), 3, late);
      beat[late] = -1;
      if (core || link) begin
        link_run = edge_after(LINK_CLOCK, edge_after(CORE_CLOCK, clear_edge, 1, 1), 3, late);
        up[late] = edge_after(CORE_CLOCK, link_run, 3, late);
        ready[late] = edge_after(CORE_CLOCK, up[late], 1, 1);
        completion[late] = edge_after(CORE_CLOCK, ready[late], 3, 1);
        beat[late] = edge_after(LINK_CLOCK, edge_after(CORE_CLOCK, up[late], 3, 1), 4, late);
      end

      // first credit sample after the release
      start[late] = -1;
      if (credit)
        start[late] = edge_after(CREDIT_CLOCK, t, 4, late);
      else if (link)
        start[late] = edge_after(CREDIT_CLOCK, edge_after(LINK_CLOCK, edge_after(CREDIT_CLOCK,
                        edge_after(LINK_CLOCK, t, 4, late), 3, late), 3, late), 3, late);
      if (start[late] >= 0) begin
        load = edge_after(LINK_CLOCK, start[late], 3, late);
        if (link && edge_after(LINK_CLOCK, t, 5, late) > load)
          load = edge_after(LINK_CLOCK, t, 5, late);
        if (edge_after(LINK_CLOCK, load, 3, 1) > beat[late])
          beat[late] = edge_after(LINK_CLOCK, load, 3, 1);
      end
    end

    bounded = "";
    if (core || link) begin
      check_edge("in_ready", CORE_CLOCK, watch.ready_rise, ready[0], watch.port_clear ? ready[1] : unbounded);
      if (watch.port_clear)
        bounded = {bounded, " in_ready"};
    end
    if (core) begin
      check_edge("cpl_valid", CORE_CLOCK, watch.completion_rise, completion[0], read_first ? completion[1] : unbounded);
      if (read_first)
        bounded = {bounded, " cpl_valid"};
    end

    // A later first beat is a fault only with a batch on the link and
    // credit in the first sample. A core reset drops every batch.
    room = (start[1] >= 0) ? credit_sample_before(start[1]) - watch.received[15:0] : 0;
    beat_bounded = !core && watch.batch_open && room != 0 && !room[15];
    check_edge("first beat", LINK_CLOCK, watch.first_beat, beat[0], beat_bounded ? beat[1] : unbounded);
    if (beat_bounded)
      bounded = {bounded, " beat"};

    model.note($sformatf("release of%s%s%s: in_ready %s, cpl_valid %s, first beat %s, late bound on%s",
                         core ? " core" : "", link ? " link" : "", credit ? " credit" : "",
                         (core || link) ? time_after_release(watch.ready_rise) : "as it was",
                         time_after_release(watch.completion_rise),
                         time_after_release(watch.first_beat), (bounded == "") ? " none" : bounded));
  endtask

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
    if (release_checks)
      fork
        check_release(core, link, credit, core && release_read_first);
      join_none
  endtask

  function automatic void core_reset_asserted();
    void'(model.core_reset());
    core_resets++;
    ack_strobes_at_core_reset = ack_strobes;
    if (tx_packet != null && tx_beat > 0)
      tx_packet = null;
    cpl_hold = 0;
    flush_time = $realtime;
    boundary_pending = 1;
    if (boundary_time < $realtime + 12.0)
      boundary_time = $realtime + 12.0;
  endfunction

  function automatic void link_reset_asserted();
    link_events.push_back(model.mark_at_risk($realtime + 10.0, 0));
    flush_time = $realtime;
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

  // BATCHING FIGURES

  int batching_first = 0;
  longint batching_first_messages = 0;
  longint batching_first_headers = 0;

  function automatic void batching_start();
    batching_first = batches;
    batching_first_messages = batched_messages;
    batching_first_headers = batched_headers;
  endfunction

  function automatic void batching_figure(string name);
    int count = batches - batching_first;
    longint messages = batched_messages - batching_first_messages;
    longint headers = batched_headers - batching_first_headers;
    if (count == 0 || messages == 0) begin
      fail($sformatf("%s: no batch at the pins", name));
      return;
    end
    $display("FIGURE %s_messages_per_batch %0.3f", name, 1.0 * messages / count);
    $display("FIGURE %s_header_beats_per_message %0.4f", name, 1.0 * headers / messages);
    model.note($sformatf("%s: %0d messages in %0d batches with %0d header beats", name, messages, count, headers));
  endfunction

  // TESTS

  // Workload traffic after a core reset, with a window of 48 beats, FILL 16
  // and TIMEOUT 0, to the first dests destinations. A floor of 0 records the
  // rate without a check.
  function automatic profile_t fenced_profile(int dests, int fence_every, int idle_percent);
    profile_t pr = profile(1, 8);
    pr.spread = dests;
    pr.fence_every = fence_every;
    pr.idle_percent = idle_percent;
    pr.idle_max = 6;
    return pr;
  endfunction

  function automatic void fenced_phase(string name, int dests, int fence_every, int idle_percent);
    phase($sformatf("%s: %0d destinations, a fence every %0d messages, %0d%% of them after idle cycles",
                    name, dests, fence_every, idle_percent));
  endfunction

  task automatic fenced_setup();
    new_window(48, 0.0);
    apply_reset(1, 0, 0, 40.0);
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
  endtask

  task automatic fenced_rate(string name, int dests, int fence_every, int idle_percent, real span, real floor_pct);
    fenced_phase(name, dests, fence_every, idle_percent);
    fenced_setup();
    batching_start();
    traffic_start(fenced_profile(dests, fence_every, idle_percent));
    rate_measure(name, 3000.0, span, floor_pct);
    traffic_stop();
    batching_figure(name);
  endtask

  task automatic test_workload();
    profile_t pr = profile(1, 8);
    write_register(ADDR_FILL, 16);
    batching_start();
    traffic_start(pr);
    rate_measure("link_beats_pct", 2000.0, 66000.0, 99.9);
    traffic_stop();
    batching_figure("workload");
    settle();
    model.note($sformatf("credit count wrapped: %0d, sent count wrapped: %0d", credit_wrapped, sent_wrapped));
    if (!credit_wrapped || !sent_wrapped)
      fail("the run ended before the credit and sent counts wrapped");
    check_ack_count();
    check_batch_count();

    // Light load, one or two busy destinations. Back to back the ingress
    // outruns the link, and with idle cycles ahead of half the messages it
    // comes close to the link rate, so waits for a buffer come and go.
    fenced_rate("light_d1", 1, 0, 0, 6000.0, 0.0);
    fenced_rate("light_d2", 2, 0, 0, 6000.0, 0.0);
    fenced_rate("light_d1_idle", 1, 0, 50, 6000.0, 0.0);
    fenced_rate("light_d2_idle", 2, 0, 50, 6000.0, 0.0);
    fence_phase();
    settle();
  endtask

  // THIRD BUFFER WITH THE LANE STOPPED

  // Two full batches of the next destinations go ahead of each pass. The
  // drain stops inside the first once the lane FIFO is full and the second
  // is picked ahead, so no buffer is released and no dry-link close is due.
  // Slots are never freed in the phase, and each pass grants credit for
  // exactly the five batches it makes, so the link stops again at its end.
  task automatic third_buffer_phase();
    int per_buffer = model.depth / 7;              // seven-beat messages that fit one buffer
    int plug_beats = 1 + model.depth;
    int dest_beats = (per_buffer + 7) / 8 + 7 * per_buffer;
    int expect_dest[5];
    int expect_messages[5];
    int first;
    cmb_packet packet;
    realtime start;

    new_window(0, 0.0);
    phy_hold = 1;
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 200);
    for (int d = 0; d < DESTINATIONS; d++) begin
      first = batch_log.size();
      for (int p = 1; p <= 2; p++)
        repeat (model.depth / 8)
          send(make_message((d + p) % DESTINATIONS, 8, 0));
      repeat (2 * per_buffer)
        send(make_message(d, 7, 0));
      packet = make_message(d, 7, 0);
      send(packet);

      // one buffer closed and one filling, so the last message waits
      wait_tx_queue_below(1);
      #(200.0);
      if (tx_packet != packet)
        fail($sformatf("destination %0d took a third buffer while its lane was stopped", d));

      phy_credit += 2 * plug_beats + 2 * dest_beats + 8;
      start = $realtime;
      while (model.required() > 0 || parse_state != 0 || tx_packet != null) begin
        @(posedge core_clk);
        if ($realtime - start > 5000.0) begin
          fatal($sformatf("destination %0d: batches missing after the credits returned", d));
          return;
        end
      end
      #(20.0);
      if (phy_received != phy_credit)
        fail($sformatf("destination %0d: %0d credits left after the pass", d, phy_credit - phy_received));

      expect_dest = '{(d + 1) % DESTINATIONS, (d + 2) % DESTINATIONS, d, d, d};
      expect_messages = '{model.depth / 8, model.depth / 8, per_buffer, per_buffer, 1};
      if (batch_log.size() != first + 5)
        fail($sformatf("destination %0d: %0d batches in the pass, expected 5", d, batch_log.size() - first));
      else
        for (int b = 0; b < 5; b++)
          if (batch_log[first + b].pdest != expect_dest[b] || batch_log[first + b].messages != expect_messages[b])
            fail($sformatf("destination %0d: batch %0d of the pass is %0d messages to %0d, expected %0d to %0d", d, b,
                           batch_log[first + b].messages, batch_log[first + b].pdest, expect_messages[b], expect_dest[b]));
    end
    phy_hold = 0;
  endtask

  task automatic test_credit();
    profile_t pr = profile(1, 8);
    cmb_packet packet;
    bit [63:0] value;
    int drained;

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

    // One destination for every two buffers gets a full batch and one
    // message in its next buffer, so every buffer is held. A window of 48
    // beats and the 32-beat lane FIFO take at least 76 beats, so the drain
    // reads that many whole batches (two at 64 buffers, one at 32) and stops
    // in the next. The top-up below opens one buffer for each of them, and
    // the last open takes the last buffer. The drain reads nothing then, and
    // the opening messages follow two idle cycles, so no rule lets them wait.
    phase("every buffer held while the credits are stopped");
    new_window(48, 0.0);
    phy_hold = 1;
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 0);
    drained = (48 + 28) / (model.depth + 1);
    for (int d = 0; d < model.buffers / 2; d++) begin
      repeat (model.depth / 8)
        send(make_message(d, 8, 0));
      send(make_message(d, 1, 0));
    end
    wait_tx_idle();
    #(400.0);
    for (int d = 0; d < drained; d++) begin
      repeat (model.depth / 8 - 1)
        send(make_message(d, 8, 0));
      packet = make_message(d, 8, 0);
      packet.gap_before[0] = 2;
      packet.never_held = !model.open_may_wait(1, model.buffers - drained + d);
      send(packet);
    end
    #(1000.0);
    phy_hold = 0;
    new_window(64, 2.0);

    phase("third buffer of each destination waits while its lane is stopped");
    third_buffer_phase();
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
  //
  // While the close stays due, the closes come exactly eight core cycles
  // apart, so batch b of a run closes 8(b - a) core cycles after batch a.
  // A header reaches the pins at most 11.25 ns after the edge that registers
  // its close, and at least 5 core and 3 link cycles after it: the lane FIFO
  // is written on the fifth core edge, and the write pointer then takes two
  // synchronizer stages, the FIFO read and the launch flop. A batch that
  // found the link idle met no contention, so its header stands at most
  // 8(b - a) core cycles plus that spread (3.79 ns) after the header of any
  // earlier batch of the run, whose own header can only have been late.
  //
  // Both cases hold at most 33 buffers once the closes start (31 one-message
  // buffers and the hot destination's two). After the wait the ingress is
  // idle, so the busy run stays short and a close needs LOADED_HELD held.
  // That allows 34 - LOADED_HELD closes, one more under the
  // wait itself, and one more because the rule reads a held count that lags a
  // release by a few cycles, so 30 at most with 6.
  function automatic void check_dry_closes(int first);
    int count = 0;
    int last = -1;
    int run_start = -1;
    real spacing;
    real closest = 1.0e9;
    real late;
    real latest = -1.0e9;
    real spread = 11.25 - (5 * core_period + 3 * link_period);
    for (int b = first; b < batch_log.size(); b++) begin
      bit idle = b > 0 && batch_log[b].launch - batch_log[b - 1].done > link_period;
      if (batch_log[b].messages != 1 || batch_log[b].payload != 1) begin
        last = -1;
        run_start = -1;
        continue;
      end
      if (run_start < 0)
        run_start = b;
      if (last >= 0 && batch_log[b].first_id < batch_log[last].first_id)
        fail($sformatf("dry-link close took message %0d before the older %0d", batch_log[b].first_id, batch_log[last].first_id));
      if (last > 0 && last == b - 1 && idle && batch_log[last].launch - batch_log[last - 1].done > link_period) begin
        spacing = batch_log[b].launch - batch_log[last].launch;
        if (spacing < closest)
          closest = spacing;
      end
      if (idle)
        for (int a = run_start; a < b; a++) begin
          late = batch_log[b].launch - batch_log[a].launch - 8 * (b - a) * core_period;
          if (late > latest)
            latest = late;
          if (late > spread) begin
            fail($sformatf("dry-link close of message %0d came %0.3f ns late, %0d closes after message %0d (%0.3f ns allowed)",
                           batch_log[b].first_id, late, b - a, batch_log[a].first_id, spread));
            break;
          end
        end
      last = b;
      count++;
    end
    model.note($sformatf("dry-link closes: %0d one-message batches, closest headers %0.3f ns apart, latest %0.3f ns behind the rate of one every eight core cycles",
                         count, closest, latest));
    if (count < 12)
      fail($sformatf("only %0d one-message batches left by dry-link closes", count));
    else if (count > 36 - LOADED_HELD)
      fail($sformatf("%0d one-message batches left by dry-link closes, more than %0d with %0d buffers held",
                     count, 36 - LOADED_HELD, LOADED_HELD));
    else if (closest < 8 * core_period - link_period)
      fail($sformatf("dry-link closes %0.3f ns apart, less than eight core cycles", closest));
  endfunction

  // CLOSE MODEL

  longint close_pin_base = 0;

  function automatic void close_sample();
    if (core_rst_n === 1'b1)
      close_model.step(sample_accept, sample_beat, in_ready, phy_beats - close_pin_base);
  endfunction

  // Round robin over every destination with a fence on 90 to 100% of the
  // messages, so nearly every batch is its own epoch. Most messages are one
  // beat, and such batches leave two beats every three core cycles, below the
  // link rate, so the lane FIFO never runs short of room. The ingress outruns
  // the drain and holds every buffer again and again, and idle cycles between
  // messages leave the stall register at 0 now and then while the window is
  // open. The eligibility lag after each epoch then makes the dry-link rule
  // due, sometimes only through a held count of 64.
  task automatic close_order_phase(int messages);
    int fence_percent = 0;
    apply_reset(1, 0, 0, 40.0);
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
    #(200.0);
    close_pin_base = phy_beats;
    close_model.start(24);
    for (int i = 0; i < messages; i++) begin
      cmb_packet packet;
      if (i % 200 == 0)
        fence_percent = rng.range(90, 100);
      wait_tx_queue_below(8);
      packet = make_message(i % DESTINATIONS, rng.chance(15) ? rng.range(2, 4) : 1, rng.chance(fence_percent));
      if (rng.chance(40))
        packet.gap_before[0] = rng.range(1, 3);
      send(packet);
    end
    send(make_message(0, 1, 1));
    wait_tx_idle();
    #(2500.0);
    close_model.stop();
    model.note($sformatf("close model: %0d batches predicted, %0d matched at the pins, %0d dry-link closes predicted, %0d dry modes in the cycle of an open, %0d of them with the opened buffer oldest by its previous open, %0d of these closing another buffer",
                         close_model.expected_count, close_model.matched, close_model.dry_closes,
                         close_model.open_dry_modes, close_model.stale_choices, close_model.changed_closes));
    model.note($sformatf("close model: held count at %0d %0d times, %0d loads from that count, %0d dry modes due to them alone, %0d waits for a buffer, at most %0d reads ahead of the pins",
                         model.buffers, close_model.full_count, close_model.full_count_loads, close_model.full_count_dry,
                         close_model.stalls, close_model.worst_fifo));
    if (close_model.full_count < 200 || close_model.dry_closes < 200)
      fail($sformatf("close model: the phase held every buffer %0d times and closed %0d buffers on a dry link, fewer than 200",
                     close_model.full_count, close_model.dry_closes));
    if (model.buffers == 64 && close_model.full_count_dry == 0)
      fail("close model: no dry mode came from a held count of 64 alone");
  endtask

  // Destinations 1 to 20 hold one message each. Destination 0 then fills two
  // buffers to a FILL of 16 beats, and its next message waits for a buffer
  // while the first drains, which opens the stall window. From there the
  // dry-link close comes every eight core cycles while LOADED_HELD buffers
  // are held.
  // One-message opens for destinations with no filling buffer follow nine
  // cycles apart, so they pass through every cycle of that rhythm. Most of
  // the buffers they open were last opened before every filling buffer, or
  // not since the reset, so the age of that open would rank them oldest.
  task automatic close_beside_open_phase(int opens);
    int dest = 21;
    apply_reset(1, 0, 0, 40.0);
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
    #(200.0);
    close_pin_base = phy_beats;
    close_model.start(24);

    for (int d = 1; d <= 20; d++)
      send(make_message(d, 1, 0));
    repeat (5)
      send(make_message(0, 8, 0));
    wait_tx_idle();

    // destinations 21 to 31 first, then those that the closes have emptied
    for (int i = 0; i < opens; i++) begin
      cmb_packet packet = make_message(dest, 1, 0);
      packet.gap_before[0] = 8;
      send(packet);
      dest = (dest == DESTINATIONS - 1) ? 1 : dest + 1;
    end
    wait_tx_idle();
    #(1500.0);
    send(make_message(0, 1, 1));
    wait_tx_idle();
    #(1000.0);

    close_model.stop();
    model.note($sformatf("close model: %0d batches predicted, %0d matched at the pins, %0d waits for a buffer, %0d dry-link closes, %0d dry modes in the cycle of an open, %0d of them with the opened buffer oldest by its previous open, %0d of these closing another buffer",
                         close_model.expected_count, close_model.matched, close_model.stalls, close_model.dry_closes,
                         close_model.open_dry_modes, close_model.stale_choices, close_model.changed_closes));
    if (close_model.changed_closes == 0)
      fail("close model: no dry mode in the cycle of an open found the opened buffer oldest by its previous open and another buffer filling");
  endtask

  // WRITE QUEUES BESIDE HEADER READS

  // A batch of 16 one-beat messages takes two header reads in a row, and a
  // header read holds every descriptor bank. Six buffers of n messages each
  // then take one more back to back around those reads, so their writes go
  // to descriptor bank n and the first of them wait in its queue. More
  // messages follow at once, so a first beat held one cycle more or less
  // than the admission rule gives shows at in_ready, which the close model
  // checks in every core cycle. Every bank and eight starts are swept.
  task automatic descriptor_queue_phase();
    int hot = 26;
    apply_reset(1, 0, 0, 40.0);
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
    #(200.0);
    close_pin_base = phy_beats;
    close_model.start(24);
    for (int bank = 0; bank < 8; bank++)
      for (int shift = 0; shift < 8; shift++) begin
        cmb_packet packet;
        repeat (15)
          send(make_message(hot, 1, 0));
        repeat (bank)
          for (int d = 20; d <= 25; d++)
            send(make_message(d, 1, 0));
        wait_tx_idle();
        #(50.0);

        send(make_message(hot, 1, 0));
        for (int d = 20; d <= 25; d++) begin
          packet = make_message(d, 1, 0);
          if (d == 20)
            packet.gap_before[0] = shift;
          send(packet);
        end
        repeat (6)
          send(make_message(hot, 1, 0));
        wait_tx_idle();
        #(60.0);

        // The fence closes the six buffers, which drain after the hot batch
        // to keep the lane FIFO clear of its room limit.
        send(make_message(27, 1, 1));
        wait_tx_idle();
        #(150.0);
      end
    close_model.stop();
    model.note($sformatf("close model: %0d batches predicted, %0d matched at the pins, %0d waits for a buffer, at most %0d reads ahead of the pins",
                         close_model.expected_count, close_model.matched, close_model.stalls, close_model.worst_fifo));
  endtask

  // The same two header reads, with six one-beat messages that all write the
  // payload bank where the hot batch's first payload read goes. A header read
  // holds no payload bank, so these writes wait only for the payload reads.
  // Messages to spare destinations first move the next open to a buffer of
  // the bank under test. The close model then places every destination's
  // next slot in that bank.
  task automatic payload_queue_phase();
    int hot = 26;
    int moved = 0;
    apply_reset(1, 0, 0, 40.0);
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
    #(200.0);
    close_pin_base = phy_beats;
    close_model.start(24);
    for (int bank = 0; bank < 8; bank++)
      for (int shift = 0; shift < 6; shift++) begin
        cmb_packet packet;
        int target;
        for (int d = 0; d < 8 && close_model.spare0 % 8 != bank; d++) begin
          send(make_message(d, 1, 0));
          wait_tx_idle();
          #(10.0);
        end
        if (close_model.spare0 % 8 == bank)
          moved++;

        repeat (15)
          send(make_message(hot, 1, 0));
        for (int d = 20; d <= 25; d++)
          send(make_message(d, 1, 0));
        wait_tx_idle();
        #(10.0);
        target = close_model.dest_buffer[hot] % 8;
        for (int d = 20; d <= 25; d++)
          if ((target - close_model.dest_bank[d] + 8) % 8 != 0)
            send(make_message(d, (target - close_model.dest_bank[d] + 8) % 8, 0));
        wait_tx_idle();
        #(50.0);

        send(make_message(hot, 1, 0));
        for (int d = 20; d <= 25; d++) begin
          packet = make_message(d, 1, 0);
          if (d == 20)
            packet.gap_before[0] = shift;
          send(packet);
        end
        repeat (6)
          send(make_message(hot, 1, 0));
        wait_tx_idle();
        #(60.0);
        send(make_message(27, 1, 1));
        wait_tx_idle();
        #(150.0);
      end
    close_model.stop();
    model.note($sformatf("close model: %0d batches predicted, %0d matched at the pins, %0d of 48 hot batches in the bank under test, at most %0d reads ahead of the pins",
                         close_model.expected_count, close_model.matched, moved, close_model.worst_fifo));
    if (moved < 40)
      fail($sformatf("only %0d of 48 hot batches started in the payload bank under test", moved));
  endtask

  // FENCES OVER FEW DESTINATIONS

  // The close model cannot follow the rate cases, whose link is the
  // bottleneck and whose lane FIFO fills. With idle cycles ahead of every
  // message the reads stay within the model's bound, and the decode stage
  // empties every few messages, so the busy run alone keeps the fence window
  // from making the close due.
  task automatic fenced_close(string name, int dests, int fence_every, real span);
    profile_t pr = fenced_profile(dests, fence_every, 100);
    fenced_phase(name, dests, fence_every, 100);
    fenced_setup();
    #(200.0);
    close_pin_base = phy_beats;
    close_model.start(24);
    batching_start();
    traffic_start(pr);
    rate_measure(name, 1000.0, span, 0.0);
    traffic_stop();
    batching_figure(name);
    send(make_message(0, 1, 1));
    wait_tx_idle();
    #(2500.0);
    close_model.stop();
    model.note($sformatf("close model: %0d batches predicted, %0d matched at the pins, %0d dry-link closes, %0d waits for a buffer, %0d dry modes through the busy run alone, %0d held back by the busy run alone, at most %0d reads ahead of the pins",
                         close_model.expected_count, close_model.matched, close_model.dry_closes, close_model.stalls,
                         close_model.busy_dry, close_model.busy_stops, close_model.worst_fifo));
    if (close_model.busy_stops < 100)
      fail($sformatf("close model: %s held back only %0d dry modes through the busy run alone, fewer than 100",
                     name, close_model.busy_stops));
  endtask

  // Eight destinations fill one batch each, and destination 0 fills two
  // more, so its next message waits behind them for a buffer. The ingress
  // stays busy all along. When the wait ends, one-beat messages to
  // destinations 0 and 1 open two buffers, and the drain can run out before
  // either reaches FILL. The stall window is open then, the decode stage has
  // held a beat for hundreds of cycles and only three buffers are held, but
  // with no fence since the core reset the dry-link close must stay off.
  // Every batch of the phase therefore leaves with exactly 16 payload beats.
  task automatic unfenced_wait(string name, int rounds);
    int first;
    int count;
    int short_batches = 0;
    phase($sformatf("%s: a wait for a buffer, then two destinations back to back without a fence", name));
    fenced_setup();
    first = batches;
    for (int round = 0; round < rounds; round++) begin
      for (int d = 2; d < 10; d++)
        repeat (2) begin
          wait_tx_queue_below(8);
          send(make_message(d, 8, 0));
        end
      repeat (4) begin
        wait_tx_queue_below(8);
        send(make_message(0, 8, 0));
      end
      for (int i = 0; i < 32; i++) begin
        wait_tx_queue_below(8);
        send(make_message(i % 2, 1, 0));
      end
      wait_tx_idle();
      #(500.0);
    end
    count = batches - first;
    for (int b = batch_log.size() - count; b < batch_log.size(); b++)
      if (batch_log[b].payload != 16)
        short_batches++;
    model.note($sformatf("%s: %0d batches, %0d of them without 16 payload beats", name, count, short_batches));
    if (count != 12 * rounds)
      fail($sformatf("%s: %0d batches at the pins, expected %0d", name, count, 12 * rounds));
    else if (short_batches > 0)
      fail($sformatf("%s: %0d batches left without 16 payload beats, so a dry-link close came without a fence", name, short_batches));
  endtask

  // The sign-off list holds twelve runs at most, so the workload run ends
  // with this phase. test=fence_rate runs it alone.
  task automatic fence_phase();
    // fenced traffic, two buffers for every busy destination
    if (model.buffers >= 64) begin
      fenced_rate("fence_rate_d16_k128", 16, 128, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d32_k64", 32, 64, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d1_k8", 1, 8, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d2_k8", 2, 8, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d3_k12", 3, 12, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d4_k16", 4, 16, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d4_k32", 4, 32, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d5_k32", 5, 32, 0, 12000.0, 99.9);
    end else begin
      fenced_rate("fence_rate_d16_k64", 16, 64, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d16_k128", 16, 128, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d8_k128", 8, 128, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d1_k8", 1, 8, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d2_k8", 2, 8, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d3_k12", 3, 12, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d5_k16", 5, 16, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d6_k32", 6, 32, 0, 12000.0, 99.9);
      fenced_rate("fence_rate_d8_k32", 8, 32, 0, 12000.0, 99.9);
    end

    // parts of the dry-link rule
    fenced_close("fence_light_d2_k8", 2, 8, 6000.0);
    unfenced_wait("unfenced_wait", 8);
  endtask

  task automatic test_fence_rate();
    fence_phase();
    settle();
  endtask

  // RATE SCOPE

  // A lead of 1 or 8 beats runs 7 us of messages of that length first, with
  // the same destinations and fences, and then changes the lengths without a
  // pause. The fence spacing runs on across the change.
  task automatic scope_rate(int dests, int len_min, int len_max, int fence_every, int lead, real floor_pct,
                            bit show_batching = 0);
    profile_t pr = fenced_profile(dests, fence_every, 0);
    string lengths = len_min == len_max ? $sformatf("l%0d", len_min) : $sformatf("l%0dto%0d", len_min, len_max);
    string start = lead == 0 ? "reset" : $sformatf("after%0d", lead);
    string name = $sformatf("rate_scope_d%0d_%s_k%0d_%s", dests, lengths, fence_every, start);
    phase($sformatf("%s: %0d destinations, %0d to %0d beats, a fence every %0d messages, from %s", name, dests,
                    len_min, len_max, fence_every, lead == 0 ? "a core reset" : $sformatf("%0d-beat messages", lead)));
    fenced_setup();
    if (lead > 0) begin
      pr.len_min = lead;
      pr.len_max = lead;
      traffic_start(pr);
      #(7000.0);
      traffic_next = pr;
      traffic_next.len_min = len_min;
      traffic_next.len_max = len_max;
      traffic_change = 1;
    end else begin
      pr.len_min = len_min;
      pr.len_max = len_max;
      traffic_start(pr);
    end
    batching_start();
    rate_measure(name, 3000.0, 6000.0, floor_pct);
    traffic_stop();
    if (show_batching)
      batching_figure(name);
  endtask

  // every start state: a core reset alone, after 1-beat and after 8-beat messages
  task automatic scope_case(int dests, int len_min, int len_max, int fence_every);
    scope_rate(dests, len_min, len_max, fence_every, 0, 99.9);
    scope_rate(dests, len_min, len_max, fence_every, 1, 99.9);
    scope_rate(dests, len_min, len_max, fence_every, 8, 99.9);
  endtask

  task automatic test_rate_scope();
    // full rate, two buffers for every busy destination
    scope_case(1, 1, 1, 64);
    scope_case(1, 8, 8, 8);
    scope_case(1, 1, 8, 64);
    scope_case(2, 1, 1, 8);
    scope_case(2, 8, 8, 1);
    scope_case(3, 1, 8, 8);
    scope_case(16, 1, 1, 8);
    scope_case(16, 2, 2, 4);
    if (model.buffers >= 64) begin
      scope_case(32, 3, 3, 128);
      scope_case(24, 4, 4, 64);
    end

    // lowest figures outside the scope
    scope_rate(1, 1, 1, 1, 0, 41.7);
    scope_rate(1, 1, 1, 8, 8, 69.5, 1);
    scope_rate(2, 1, 1, 1, 0, 64.2);
    scope_rate(16, 1, 1, 1, 0, 75.0);
    settle();
  endtask

  // RATE PROBE

  // One fenced case from plusargs for the rate grid, optionally after a lead
  // of other lengths with the same destinations and fences.
  task automatic test_rate_probe();
    int dests = 1;
    int len_min = 1;
    int len_max = 8;
    int fence_every = 8;
    int lead_min = 0;
    int lead_max = 0;
    int fill = 16;
    int timeout = 0;
    real lead_ns = 0.0;
    real warm = 3000.0;
    real span = 12000.0;
    profile_t pr;
    void'($value$plusargs("dests=%d", dests));
    void'($value$plusargs("lmin=%d", len_min));
    void'($value$plusargs("lmax=%d", len_max));
    void'($value$plusargs("k=%d", fence_every));
    void'($value$plusargs("plmin=%d", lead_min));
    void'($value$plusargs("plmax=%d", lead_max));
    void'($value$plusargs("pre_ns=%f", lead_ns));
    void'($value$plusargs("fill=%d", fill));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("warm=%f", warm));
    void'($value$plusargs("span=%f", span));
    fenced_setup();
    if (fill != 16)
      write_register(ADDR_FILL, fill);
    if (timeout != 0)
      write_register(ADDR_TIMEOUT, timeout);
    batching_start();
    pr = fenced_profile(dests, fence_every, 0);
    pr.len_min = len_min;
    pr.len_max = len_max;
    if (lead_min > 0) begin
      profile_t lead = pr;
      lead.len_min = lead_min;
      lead.len_max = lead_max;
      traffic_start(lead);
      #(lead_ns);
      traffic_next = pr;
      traffic_change = 1;
    end else
      traffic_start(pr);
    rate_measure("probe", warm, span, 0.0);
    traffic_stop();
    batching_figure("probe");
  endtask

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
    // first and once every eight core cycles at most, until fewer than
    // LOADED_HELD buffers are held.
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

    // With no credit, every destination fills one buffer and opens a second,
    // so all 64 buffers are held, and the last destination's next message
    // waits for a third. The full batches then leave oldest first, and the
    // wait ends when the last of them is drained. From there the close is
    // due while LOADED_HELD buffers are held, with the ingress idle. By then only 33
    // are held (31 one-message buffers and the last destination's two),
    // because every full batch has left.
    if (model.buffers >= 2 * DESTINATIONS) begin
      phase("dry-link closes after every buffer was held");
      new_window(0, 0.0);
      write_register(ADDR_FILL, 0);
      write_register(ADDR_TIMEOUT, 0);
      for (int d = 0; d < DESTINATIONS; d++) begin
        repeat (model.depth / 8)
          send(make_message(d, 8, 0));
        if (d < DESTINATIONS - 1)
          send(make_message(d, 1, 0));
      end
      repeat (model.depth / 8 - 1)
        send(make_message(DESTINATIONS - 1, 8, 0));
      send(make_message(DESTINATIONS - 1, 1, 0));
      packet = make_message(DESTINATIONS - 1, 8, 0);
      send(packet);
      wait_tx_queue_below(1);
      #(500.0);
      if (tx_packet != packet)
        fail("a message that needs a third buffer was taken while its destination held two");
      first = batch_log.size();
      phy_credit += 1024;
      #(4000.0);
      check_dry_closes(first);
      settle();
      new_window(1024, 0.0);
    end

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

    // A batch of 32 messages takes four header reads in a row, which hold
    // every descriptor bank. The seventh messages of four buffers follow back
    // to back, so their writes to descriptor bank 6 wait in its write queue
    // behind those reads, three or more at a time for some of the eight
    // starts swept. Every header at the pins must carry the words written.
    phase("descriptor writes queued three deep behind header reads");
    for (int shift = 0; shift < 8; shift++) begin
      write_register(ADDR_FILL, 32);
      write_register(ADDR_TIMEOUT, 0);
      for (int i = 0; i < 6; i++)
        for (int d = 20; d <= 23; d++)
          send(make_message(d, 1, 0));
      for (int i = 0; i < 31; i++)
        send(make_message(24, 1, 0));
      wait_tx_idle();
      #(100.0);
      send(make_message(24, 1, 0));
      for (int d = 20; d <= 23; d++) begin
        packet = make_message(d, 1, 0);
        if (d == 20)
          packet.gap_before[0] = shift;
        send(packet);
      end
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

    phase("batch order predicted from the accepted beats under fence-heavy load");
    close_order_phase(6000);
    settle();

    phase("dry-link closes in the cycle of an open");
    close_beside_open_phase(40);
    settle();

    phase("descriptor writes beside two header reads, every bank");
    descriptor_queue_phase();
    settle();

    phase("payload writes to the first payload bank beside two header reads, every bank");
    payload_queue_phase();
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

    phase("TIMEOUT writes over an open buffer");
    timeout_write_phase();
    test_error_clear();
  endtask

  // TIMEOUT WRITES OVER AN OPEN BUFFER

  function automatic longint core_edge(realtime t);
    return longint'($floor((t - core_offset) / core_period + 0.5));
  endfunction

  function automatic cmb_message message_by_id(int id);
    foreach (model.in_order[i])
      if (model.in_order[i].id == id)
        return model.in_order[i];
    return null;
  endfunction

  task automatic wait_batch(int first, real span);
    realtime start = $realtime;
    while (batch_log.size() == first && $realtime - start < span)
      @(posedge lnk_clk);
  endtask

  // After a core reset one message opens a buffer of dest under TIMEOUT
  // old_value, and TIMEOUT becomes new_value when the buffer is age cycles
  // old. With second set a second message follows the write at once and joins
  // the buffer. The age rule gives the close edge, and the header must leave
  // on the fourth link edge after the lane FIFO write five core edges later.
  // A buffer that the rule keeps open must still be open 1,200 cycles after
  // its open, and a DEST_MAP write then sends it whole.
  task automatic timeout_write_case(int dest, bit [15:0] old_value, int age, bit [15:0] new_value, bit second);
    string name = $sformatf("TIMEOUT %0d, then %0d at age %0d, destination %0d", old_value, new_value, age, dest);
    int count = second ? 2 : 1;
    cmb_packet packet;
    cmb_message opener;
    int opener_id;
    int first;
    longint open;
    longint change;
    longint close;
    realtime close_time;
    realtime lane_write;
    realtime early;
    realtime late;

    apply_reset(1, 0, 0, 40.0);
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, old_value);
    wait_tx_idle();
    #(100.0);

    first = batch_log.size();
    opener_id = model.next_id;
    send(make_message(dest, 1, 0));
    packet = make_config(TYPE_WRITE, ADDR_TIMEOUT, new_value);
    packet.gap_before[0] = age - 1;
    send(packet);
    if (second)
      send(make_message(dest, 1, 0));
    wait_tx_idle();
    opener = message_by_id(opener_id);
    if (opener == null) begin
      fail($sformatf("%s: the opening message is not in the model", name));
      return;
    end
    open = core_edge(opener.first_time) + 2;
    change = core_edge(model.timeout_written) + 2;
    close = model.age_close_edge(open, old_value, change, new_value, open + 1200);

    if (close < 0) begin
      #((open + 1200 - core_edge($realtime)) * core_period);
      if (batch_log.size() != first || parse_state != 0) begin
        fail($sformatf("%s: the buffer left within 1,200 cycles of its open with age closes off", name));
        return;
      end
      write_register(ADDR_DEST_MAP + 16'(dest), 64'(dest));
      wait_tx_idle();
      wait_batch(first, 200.0);
      if (batch_log.size() == first)
        fail($sformatf("%s: the buffer did not leave within 200 ns of a DEST_MAP write", name));
    end
    else begin
      close_time = core_offset + close * core_period;
      lane_write = close_time + 5 * core_period;
      wait_batch(first, close_time + 200.0 - $realtime);
      if (batch_log.size() == first) begin
        fail($sformatf("%s: no batch at the pins 200 ns after the age close due at %0.3f ns, %0d cycles after the open",
                       name, close_time, close - open));
        return;
      end
      early = edge_after(LINK_CLOCK, lane_write - 0.001, 4, 1);
      late = edge_after(LINK_CLOCK, lane_write + 0.001, 4, 1);
      if (batch_log[first].launch < early || batch_log[first].launch > late)
        fail($sformatf("%s: header at the pins at %0.3f ns, the close due at %0.3f ns (%0d cycles after the open) gives %0.3f to %0.3f ns",
                       name, batch_log[first].launch, close_time, close - open, early, late));
    end

    #(200.0);
    if (batch_log.size() != first + 1)
      fail($sformatf("%s: %0d batches at the pins, expected one", name, batch_log.size() - first));
    else if (batch_log[first].first_id != opener_id || batch_log[first].messages != count)
      fail($sformatf("%s: the batch starts with message %0d and holds %0d messages, expected %0d and %0d",
                     name, batch_log[first].first_id, batch_log[first].messages, opener_id, count));
  endtask

  // Each case starts from a core reset on an idle ingress with credit to
  // spare. Writes of 0 over a buffer keep it open, lower values close it at
  // once when it is already older, and a constant TIMEOUT closes it exactly
  // TIMEOUT cycles after the open.
  task automatic timeout_write_phase();
    int dests[] = '{0, 13, 31, 22, 5};
    int ages[] = '{101, 150, 201, 137, 30};
    int limits[] = '{20, 60, 41, 27, 60};

    // buffer opened with age closes off
    foreach (dests[i])
      timeout_write_case(dests[i], 0, ages[i], limits[i], 1);

    // lowered over a buffer that is already older
    timeout_write_case(3, 1000, 100, 20, 0);
    timeout_write_case(17, 1000, 100, 60, 0);
    timeout_write_case(28, 1000, 160, 35, 1);

    // age closes turned off
    timeout_write_case(9, 500, 50, 0, 1);
    timeout_write_case(26, 500, 50, 0, 0);
    timeout_write_case(1, 500, 120, 0, 1);

    // unchanged, and a value below 4
    timeout_write_case(11, 40, 10, 40, 1);
    timeout_write_case(4, 2, 1, 2, 0);
    settle();
  endtask

  // ERROR CLEAR

  // Reads of ERROR whose counts the case gives. The model must predict the
  // same counts, and every completion is held to the model.
  cmb_packet error_reads[$];
  bit [31:0] error_counts[$];
  int errors_before = 0;                 // bench errors ahead of the case

  function automatic cmb_packet error_read(int length_errors, int address_errors);
    cmb_packet packet = make_config(TYPE_READ, ADDR_ERROR, rng.next());
    error_reads.push_back(packet);
    error_counts.push_back({16'(address_errors), 16'(length_errors)});
    return packet;
  endfunction

  task automatic expect_errors(int length_errors, int address_errors);
    send(error_read(length_errors, address_errors));
  endtask

  function automatic cmb_packet error_write(bit [63:0] value, int gap);
    cmb_packet packet = make_config(TYPE_WRITE, ADDR_ERROR, value);
    packet.gap_before[0] = gap;
    return packet;
  endfunction

  task automatic clear_errors(bit [63:0] value, int gap = 0);
    send(error_write(value, gap));
  endtask

  // one beat, length field 0
  task automatic length_error(int gap = 0);
    cmb_packet packet = make_message(rng.range(0, DESTINATIONS - 1), 0, 0);
    packet.gap_before[0] = gap;
    send(packet);
  endtask

  // a write to ID, or a read of an unlisted address
  task automatic address_error(bit read, int gap = 0);
    cmb_packet packet;
    if (read)
      packet = make_config(TYPE_READ, 16'h007, rng.next());
    else
      packet = make_config(TYPE_WRITE, ADDR_ID, {rng.next(), rng.next()});
    packet.gap_before[0] = gap;
    send(packet);
  endtask

  task automatic check_errors(string name);
    realtime start;
    wait_tx_idle();
    start = $realtime;
    while (model.reads.size() > 0) begin
      @(posedge core_clk);
      if ($realtime - start > 20000.0) begin
        fatal($sformatf("%s: completions missing", name));
        return;
      end
    end
    foreach (error_reads[i]) begin
      cmb_read read = error_reads[i].read;
      if (read == null)
        fail($sformatf("%s: ERROR read %0d was never accepted", name, i));
      else if (!read.done)
        fail($sformatf("%s: ERROR read %0d got no completion", name, i));
      else if (read.value[31:0] != error_counts[i])
        fail($sformatf("%s: the model gives 0x%08h for ERROR read %0d, the case expects 0x%08h",
                       name, read.value[31:0], i, error_counts[i]));
    end
    model.note($sformatf("%s: %0d ERROR reads checked, %0d bench errors in the case", name, error_reads.size(),
                         model.error_count - errors_before));
    errors_before = model.error_count;
    error_reads.delete();
    error_counts.delete();
  endtask

  // The write and a read of ERROR go ahead of the queued traffic, so the
  // read is the next beat accepted after the write and must return 0.
  task automatic clear_ahead_of_traffic();
    cmb_packet packet = make_config(TYPE_READ, ADDR_ERROR, rng.next());
    error_reads.push_back(packet);
    error_counts.push_back(0);
    tx_queue.push_front(packet);
    tx_queue.push_front(error_write({rng.next(), rng.next()}, 0));
  endtask

  // A negative offset places the write ahead of the assertion.
  task automatic clear_around_reset(bit link, bit credit, real offset, real length);
    if (offset < 0.0) begin
      clear_ahead_of_traffic();
      #(-offset);
      apply_reset(0, link, credit, length);
    end
    else begin
      fork
        apply_reset(0, link, credit, length);
      join_none
      #(offset);
      clear_ahead_of_traffic();
      #(length - offset + 1.0);
    end
  endtask

  task automatic test_error_clear();
    bit [15:0] read_only[] = '{ADDR_ID, ADDR_ACK_COUNT, ADDR_MSG_COUNT, ADDR_BATCH_COUNT};
    bit [15:0] unknown[] = '{16'h007, 16'h0FF, 16'h120, 16'hFFFF};
    bit [15:0] neighbours[] = '{16'h016, 16'h026, 16'h046, 16'h086, 16'h206, 16'h406, 16'h806,
                                16'h1006, 16'h2006, 16'h4006, 16'h8006};
    bit [63:0] extremes[] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0};
    profile_t pr;
    int count;

    errors_before = model.error_count;
    phase("ERROR write then ERROR read");
    clear_errors({rng.next(), rng.next()});
    expect_errors(0, 0);
    repeat (3)
      length_error();
    address_error(1);
    address_error(0);
    expect_errors(3, 2);
    clear_errors(extremes[0]);
    expect_errors(0, 0);
    length_error();
    length_error();
    address_error(0);
    expect_errors(2, 1);
    clear_errors(extremes[1]);
    expect_errors(0, 0);
    check_errors("write then read");

    // A gap of 0 leaves the error's count still on its way when the write
    // is decoded.
    phase("error on the beat just before the ERROR write");
    for (int gap = 0; gap < 4; gap++) begin
      length_error();
      clear_errors({rng.next(), rng.next()}, gap);
      expect_errors(0, 0);
      send(make_message(rng.range(0, DESTINATIONS - 1), 9 + gap, 0));
      clear_errors({rng.next(), rng.next()}, gap);
      expect_errors(0, 0);
      address_error(0);
      clear_errors({rng.next(), rng.next()}, gap);
      expect_errors(0, 0);
      address_error(1);
      clear_errors({rng.next(), rng.next()}, gap);
      expect_errors(0, 0);
      length_error();
      address_error(1);
      clear_errors({rng.next(), rng.next()}, gap);
      expect_errors(0, 0);
    end
    check_errors("error just before the write");

    phase("error on the beat just after the ERROR write");
    for (int gap = 0; gap < 4; gap++) begin
      length_error();
      address_error(0);
      clear_errors({rng.next(), rng.next()});
      length_error(gap);
      expect_errors(1, 0);
      clear_errors({rng.next(), rng.next()});
      address_error(0, gap);
      expect_errors(0, 1);
      clear_errors({rng.next(), rng.next()});
      address_error(1, gap);
      expect_errors(0, 1);
      clear_errors({rng.next(), rng.next()});
      length_error(gap);
      address_error(1);
      length_error();
      expect_errors(2, 1);
    end
    check_errors("error just after the write");

    phase("two ERROR writes back to back");
    length_error();
    address_error(1);
    clear_errors(extremes[0]);
    clear_errors(extremes[1]);
    expect_errors(0, 0);
    length_error();
    address_error(0);
    clear_errors(extremes[1]);
    clear_errors(extremes[0]);
    length_error();
    expect_errors(1, 0);
    clear_errors({rng.next(), rng.next()});
    length_error();
    clear_errors({rng.next(), rng.next()});
    expect_errors(0, 0);
    check_errors("two writes");

    // The ERROR read waits behind a held completion, and the write and the
    // next error wait behind it.
    phase("ERROR read held by the completion port ahead of the write");
    clear_errors({rng.next(), rng.next()});
    length_error();
    length_error();
    address_error(0);
    cpl_mode = 2;
    read_register(ADDR_FILL);
    expect_errors(2, 1);
    clear_errors(extremes[0]);
    length_error();
    expect_errors(1, 0);
    repeat (200)
      @(posedge core_clk);
    cpl_mode = 0;
    check_errors("held read");

    phase("write data of ERROR and settings around it");
    write_register(ADDR_TIMEOUT, 300);
    write_register(ADDR_FILL, 12);
    write_register(ADDR_DEST_MAP + 16'd6, 9);
    foreach (extremes[i]) begin
      length_error();
      address_error(1);
      clear_errors(extremes[i]);
      expect_errors(0, 0);
      read_register(ADDR_TIMEOUT);
      read_register(ADDR_FILL);
      read_register(ADDR_DEST_MAP + 16'd6);
      read_register(ADDR_MSG_COUNT);
    end
    check_errors("write data");

    phase("writes to read-only, unlisted and neighbouring addresses stay address errors");
    clear_errors({rng.next(), rng.next()});
    count = 0;
    foreach (read_only[i])
      foreach (extremes[j]) begin
        write_register(read_only[i], extremes[j]);
        count++;
        expect_errors(0, count);
      end
    foreach (unknown[i])
      foreach (extremes[j]) begin
        write_register(unknown[i], extremes[j]);
        count++;
        expect_errors(0, count);
      end
    foreach (neighbours[i]) begin
      write_register(neighbours[i], extremes[i % 2]);
      count++;
      expect_errors(0, count);
    end
    read_register(ADDR_ID);
    read_register(ADDR_MSG_COUNT);
    read_register(ADDR_TIMEOUT);
    read_register(ADDR_FILL);
    check_errors("other addresses");

    phase("ERROR writes among messages with length errors, random back-pressure");
    pr = profile(1, 8);
    pr.error_percent = 30;
    cpl_mode = 1;
    for (int i = 0; i < 120; i++)
      case (rng.range(0, 5))
        0: clear_errors({rng.next(), rng.next()});
        1: read_register(ADDR_ERROR);
        2: address_error(rng.chance(50));
        3: begin
          clear_errors({rng.next(), rng.next()});
          read_register(ADDR_ERROR);
        end
        default: send_messages(pr, rng.range(1, 3));
      endcase
    wait_tx_idle();
    cpl_mode = 0;
    settle();

    // The write is presented all through the reset, so it is the first beat
    // accepted once in_ready rises. The release is stepped against the clock.
    phase("ERROR write as the first packet after a core reset");
    for (int i = 0; i < 4; i++) begin
      length_error();
      wait_tx_idle();
      #(50.0);
      @(posedge core_clk);
      clear_errors(extremes[i % 2]);
      expect_errors(0, 0);
      length_error();
      expect_errors(1, 0);
      address_error(0);
      expect_errors(1, 1);
      apply_reset(1, 0, 0, 20.0 + i * 0.29);
      check_errors("first packet after a core reset");
    end
    write_register(ADDR_FILL, 16);
    write_register(ADDR_TIMEOUT, 200);

    // Offsets run from 4 ns ahead of the assertion to 16 ns into the reset.
    phase("ERROR write while a link or credit reset is asserted in traffic");
    pr = profile(1, 8);
    pr.error_percent = 30;
    traffic_start(pr);
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < 6; i++) begin
        #(rng.range(400, 900) * 1.0);
        clear_around_reset(kind == 0, kind == 1, -4.0 + 4.0 * i, 24.0);
        #(300.0);
        read_register(ADDR_ERROR);
      end
    traffic_stop();
    settle();
    check_errors("link and credit resets");
    check_ack_count();
  endtask

  // ERROR COUNT SATURATION

  int straight_read_cycles = 0;          // beat to completion, no wait on the way

  // Cycles from the beat ahead of the read to the read's beat, and from the
  // read's beat to its completion. The spacing is -1 when the read was
  // accepted before the call.
  task automatic read_timing(cmb_packet packet, output int spacing, output int latency);
    realtime start = $realtime;
    spacing = -1;
    latency = 0;
    if (packet.read == null) begin
      while (packet.read == null) begin
        @(posedge core_clk);
        if ($realtime - start > 20000.0) begin
          fatal("an ERROR read was never accepted");
          return;
        end
      end
      spacing = int'(beat_spacing / core_period);
    end
    while (!packet.read.done) begin
      @(posedge core_clk);
      if ($realtime - start > 20000.0) begin
        fatal("an ERROR read got no completion");
        return;
      end
    end
    latency = int'(($realtime - packet.read.time_accepted) / core_period);
  endtask

  // A one-beat length error and an ERROR read on the next beat. The error is
  // still pending when the read is decoded only if neither beat waited, which
  // shows at the ports as beats one cycle apart and a read that completes in
  // straight_read_cycles. The idle cycles ahead of the error let the ingress
  // drain.
  task automatic pending_read(int length_errors, int address_errors, profile_t pr, inout int pending);
    cmb_packet packet = error_read(length_errors, address_errors);
    int spacing;
    int latency;
    length_error(4);
    send(packet);
    send_message(pr, 0);
    read_timing(packet, spacing, latency);
    if (latency < straight_read_cycles)
      fail($sformatf("an ERROR read completed %0d cycles after its beat, before the %0d of an idle ingress",
                     latency, straight_read_cycles));
    else if (spacing == 1 && latency == straight_read_cycles)
      pending++;
  endtask

  // Each length error is a one-beat message with a length field of 0, and
  // each address error a read of an unlisted address. A read waits while the
  // previous completion is out, so the two kinds alternate to keep the
  // ingress busy in every cycle. Every 64th address error is a write to ID,
  // and every eighth pair is followed by a message without error.
  // An address error is never pending at a read: a read waits for the
  // completion of a bad read, and the beat after a write waits a cycle.
  task automatic test_error_wrap();
    bit [15:0] read_only[] = '{ADDR_ID, ADDR_ACK_COUNT, ADDR_MSG_COUNT, ADDR_BATCH_COUNT};
    int full = 65535;
    int probes = 32;
    profile_t pr = profile(1, 8);
    int length_count;
    int address_count;
    int pending;
    int spacing;
    cmb_packet packet;

    phase("ERROR read on an idle ingress");
    packet = error_read(0, 0);
    send(packet);
    read_timing(packet, spacing, straight_read_cycles);
    model.note($sformatf("an ERROR read on an idle ingress completes %0d core cycles after its beat",
                         straight_read_cycles));
    check_errors("idle ingress");

    phase("both ERROR counts up to 0xFFFF among messages");
    clear_errors({rng.next(), rng.next()});
    expect_errors(0, 0);
    for (int i = 1; i <= full; i++) begin
      wait_tx_queue_below(16);
      length_error();
      address_error(i % 64 != 0);
      if (i % 8 == 0)
        send_message(pr, i);
      if (i == 32768)
        expect_errors(i, i);
    end
    expect_errors(full, full);
    check_errors("up to 0xFFFF");
    length_count = full;
    address_count = full;

    phase("ERROR reads with a length error pending at 0xFFFF, among messages");
    pending = 0;
    for (int i = 0; i < probes; i++) begin
      repeat (rng.range(1, 3))
        send_message(pr, i);
      pending_read(full, full, pr, pending);
      length_count++;
    end
    check_errors("pending at 0xFFFF");
    model.note($sformatf("%0d of %0d ERROR reads right behind a length error saw it pending (beats one cycle apart, completion after %0d cycles)",
                         pending, probes, straight_read_cycles));
    if (pending == 0)
      fail("no ERROR read saw a length error pending at 0xFFFF");

    phase("both counts held at 0xFFFF by errors of every kind, among messages");
    for (int i = 0; i < 600; i++) begin
      wait_tx_queue_below(16);
      case (rng.range(0, 7))
        0: begin
          length_error();
          length_count++;
        end
        1: begin
          send(make_message(rng.range(0, DESTINATIONS - 1), rng.range(9, 15), 0));
          length_count++;
        end
        2: begin
          address_error(1);
          address_count++;
        end
        3: begin
          write_register(read_only[rng.range(0, read_only.size() - 1)], {rng.next(), rng.next()});
          address_count++;
        end
        // read three cycles behind, after the count
        4: begin
          length_error();
          length_count++;
          packet = error_read(full, full);
          packet.gap_before[0] = 3;
          send(packet);
        end
        5: expect_errors(full, full);
        default: send_message(pr, i);
      endcase
    end
    expect_errors(full, full);
    check_errors("held at 0xFFFF");
    model.note($sformatf("%0d length errors and %0d address errors since the ERROR write", length_count,
                         address_count));

    // The write is decoded while the length error ahead of it is pending.
    phase("ERROR write at 0xFFFF right behind a length error");
    length_error();
    clear_errors({rng.next(), rng.next()});
    expect_errors(0, 0);
    check_errors("write at 0xFFFF");

    phase("both counts again from 0, among messages");
    pending = 0;
    for (int i = 1; i <= 4; i++) begin
      address_error(1);
      send_message(pr, i);
      pending_read(i, i, pr, pending);
    end
    repeat (5)
      length_error();
    address_error(0);
    send(make_message(rng.range(0, DESTINATIONS - 1), 12, 0));
    expect_errors(10, 5);
    check_errors("again from 0");
    model.note($sformatf("%0d of 4 ERROR reads right behind a length error saw it pending", pending));

    phase("ERROR write after counting again");
    clear_errors({rng.next(), rng.next()});
    expect_errors(0, 0);
    check_errors("write after counting again");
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
    release_read_first = first_read;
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

  // Credit resets alone with strobes sampled on the second and third credit
  // edges after the release. The count restarts at the third.
  task automatic ack_count_at_release(int trials);
    bit [63:0] value;
    realtime start = $realtime;
    while (phy_ack_pending > 0) begin
      @(posedge crx_clk);
      if ($realtime - start > 5000.0) begin
        fatal("acknowledges still pending before the credit reset");
        return;
      end
    end
    for (int i = 0; i < trials; i++) begin
      @(posedge crx_clk);
      #(credit_period / 4 + i * 0.1);
      apply_reset(0, 0, 1, 16.0);
      ack_script = '{0, 1, 1, 0};
      #(200.0);
      read_wait(ADDR_ACK_COUNT, value);
      if (value != 1)
        fail($sformatf("ACK_COUNT reads %0d after strobes on the second and third crx_clk edges after the credit release, expected 1",
                       value));
      ack_strobes += 2;
      phy_acks = 1;
    end
  endtask

  task automatic test_reset();
    profile_t pr = profile(1, 8);
    bit [63:0] value;
    pr.fence_percent = 2;
    release_checks = 1;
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

    // A beat read just before a link reset is cancelled and never reaches the
    // PHY, so it must not be charged to the window. With the credits stopped
    // after each reset, the link must then use every credit.
    phase("whole credit window used after link resets in traffic");
    for (int i = 0; i < 8; i++) begin
      reset_in_traffic(0, 1, 0, 16.0 + 2.5 * i, 0);
      #(400.0 + 37.0 * i);
      phy_hold = 1;
      wait_link_quiet(400.0);
      if (phy_received != phy_credit)
        fail($sformatf("link stopped with %0d of %0d credits unused after a link reset in traffic",
                       phy_credit - phy_received, phy_credit));
      phy_hold = 0;
    end
    traffic_stop();
    release_checks = 0;
    release_summary();
    settle();
    check_ack_count();

    phase("acknowledges at the credit release");
    ack_count_at_release(4);

    phase("ACK_COUNT read while core and credit domains leave reset");
    ack_count_through_resets(20);
    settle();
    read_wait(ADDR_FILL, value, CHECK_MODEL);
  endtask

  // BATCH START AFTER A CUT

  int cut_misses = 0;

  // Batch A of one-beat messages to one destination, then batch B of three
  // two-beat messages to another, both closed by a map write, and a reset
  // asserted offset ns after the write was accepted. The cut is placed by
  // the beats of A that reached the PHY before the release. After a core
  // reset B is lost with A, so three more two-beat messages follow it.
  task automatic cut_trial(bit core, bit link, bit credit, int count, real offset,
                           output int header, output int payload);
    cmb_message first[$];
    cmb_message next[$];
    int dest_a = rng.range(0, DESTINATIONS - 1);
    int dest_b;
    int dropped;
    int size;
    bit leftover;
    bit cut;
    longint header_base;
    longint beat_base;
    realtime start;
    string miss = "";
    string kind = {core ? " core" : "", link ? " link" : "", credit ? " credit" : ""};

    do
      dest_b = rng.range(0, DESTINATIONS - 1);
    while (model.dest_map[dest_b] == model.dest_map[dest_a]);
    write_register(ADDR_FILL, 0);
    write_register(ADDR_TIMEOUT, 0);
    wait_tx_idle();
    leftover = parse_state != 0;
    dropped = batches_dropped;
    header_base = header_beats_seen;
    beat_base = phy_beats;

    for (int i = 0; i < count; i++)
      send(make_message(dest_a, 1, 0));
    for (int i = 0; i < 3; i++)
      send(make_message(dest_b, 2, 0));
    write_register(ADDR_DEST_MAP + 16'(dest_a), 64'(model.dest_map[dest_a]));
    wait_tx_idle();
    size = model.in_order.size();
    for (int i = 0; i < count; i++)
      first.push_back(model.in_order[size - count - 3 + i]);
    for (int i = 0; i < 3; i++)
      next.push_back(model.in_order[size - 3 + i]);

    if (beat_time + offset > $realtime)
      #(beat_time + offset - $realtime);
    apply_reset(core, link, credit, 16.0);
    header = header_beats_seen - header_base;
    payload = phy_beats - beat_base - header;

    if (core) begin
      for (int i = 0; i < 3; i++)
        send(make_message(dest_b, 2, 0));
      write_register(ADDR_DEST_MAP + 16'(dest_a), 64'(model.dest_map[dest_a]));
      wait_tx_idle();
      next.delete();
      size = model.in_order.size();
      for (int i = 0; i < 3; i++)
        next.push_back(model.in_order[size - 3 + i]);
    end

    // A that left whole leaves B open to the cut
    if (payload >= count)
      return;

    start = $realtime;
    while (!delivered_all(next) && $realtime - start < 2000.0)
      #(10.0);
    wait_link_quiet(40.0);
    cut = header > 0 || payload > 0;
    if (!delivered_all(next))
      miss = core ? "the messages sent after it not received whole" : "batch B not received whole";
    else if (batches_dropped - dropped != cut + leftover)
      miss = $sformatf("%0d batches discarded", batches_dropped - dropped - leftover);
    else if (cut && delivered_any(first))
      miss = "batch A delivered";
    if (miss != "") begin
      cut_misses++;
      fail($sformatf("%s after the%s reset that cut batch A after %0d header and %0d payload beats",
                     miss, kind, header, payload));
      if (cut_misses <= 12)
        model.note($sformatf("batch start miss: the%s reset %0.1f ns after the map write cut batch A after %0d of %0d header beats and %0d payload beats, %s",
                             kind, offset, header, (count + 7) / 8, payload, miss));
    end
  endtask

  function automatic bit delivered_all(cmb_message batch[$]);
    foreach (batch[i])
      if (batch[i].state != MSG_DELIVERED)
        return 0;
    return 1;
  endfunction

  function automatic bit delivered_any(cmb_message batch[$]);
    foreach (batch[i])
      if (batch[i].state == MSG_DELIVERED)
        return 1;
    return 0;
  endfunction

  // Each reset kind is first stepped by 2 ns from the map write until a beat
  // of A gets out before the release, then by 0.5 ns from a little earlier
  // until the cut is two payload beats into A. The clock phases move from
  // one batch to the next, so the fine steps are repeated from random starts
  // while a header beat was missed, up to five times. A fills every word of
  // its header beats, and the kinds with a credit reset leave three words of
  // its last one empty.
  task automatic batch_start_sweep();
    int kinds[6] = '{3'b010, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    int trials = 0;
    new_window(1024, 0.0);
    foreach (kinds[k]) begin
      bit core = kinds[k][2];
      bit link = kinds[k][1];
      bit credit = kinds[k][0];
      int count = model.depth - (credit ? 11 : 8);
      int beats = (count + 7) / 8;
      bit after_header[] = new[beats + 1];
      bit in_payload = 0;
      int header;
      int payload;
      real offset = 2.0;
      real first_out;
      string missed;
      string kind = {core ? " core" : "", link ? " link" : "", credit ? " credit" : ""};

      do begin
        cut_trial(core, link, credit, count, offset, header, payload);
        trials++;
        offset += 2.0;
      end while (header + payload == 0 && offset < 40.0);
      first_out = offset - 2.0;

      for (int pass = 0; pass < 5; pass++) begin
        missed = "";
        for (int h = 1; h <= beats; h++)
          if (!after_header[h])
            missed = {missed, $sformatf(" %0d", h)};
        if (pass > 0 && missed == "" && in_payload)
          break;
        offset = first_out - 2.5 + ((pass == 0) ? 0.0 : rng.range(0, 499) / 1000.0);
        do begin
          cut_trial(core, link, credit, count, offset, header, payload);
          trials++;
          if (payload == 0 && header >= 1 && header <= beats)
            after_header[header] = 1;
          if (payload > 0 && payload < count)
            in_payload = 1;
          offset += 0.5;
        end while (payload < 2 && offset < first_out + 2.0 * beats + 10.0);
      end

      missed = "";
      for (int h = 1; h <= beats; h++)
        if (!after_header[h])
          missed = {missed, $sformatf(" %0d", h)};
      if (missed != "")
        fail($sformatf("no%s reset cut batch A right after header beat%s of %0d", kind, missed, beats));
      if (!in_payload)
        fail($sformatf("no%s reset cut batch A inside its payload", kind));
      model.note($sformatf("batch start after the%s reset: %0d cuts so far", kind, trials));
    end
    model.note($sformatf("batch start: %0d cuts, %0d with a batch lost or discarded wrongly", trials, cut_misses));
    if (cut_misses > 0)
      fail($sformatf("%0d of %0d cuts lost a batch or discarded one wrongly", cut_misses, trials));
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
    release_checks = 1;
    new_window(64, 2.0);
    restore_fill = 8;
    restore_timeout = 64;
    write_register(ADDR_FILL, 8);
    write_register(ADDR_TIMEOUT, 64);
    traffic_start(pr);
    for (int kind = 0; kind < 7; kind++) begin
      for (int i = 0; i < steps; i++) begin
        #(rng.range(120, 260) * 1.0);
        @(posedge crx_clk);
        #(i * step);
        case (kind)
          0: reset_in_traffic(1, 0, 0, 16.0, 0);
          1: reset_in_traffic(0, 1, 0, 16.0, 0);
          2: reset_in_traffic(0, 0, 1, 16.0, 0);
          3: reset_in_traffic(1, 1, 1, 16.0, 0);
          4: reset_in_traffic(1, 1, 0, 16.0, 0);
          5: reset_in_traffic(0, 1, 1, 16.0, 0);
          default: reset_in_traffic(1, 0, 1, 16.0, 0);
        endcase
      end
      model.note($sformatf("reset sweep %0d done, %0d messages delivered", kind, model.delivered));
    end
    traffic_stop();
    release_checks = 0;
    release_summary();
    settle();
    check_ack_count();

    phase("batch start after a reset that cuts a batch");
    batch_start_sweep();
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
    close_model = new(model);
    core_offset = rng.range(0, 800) / 1000.0;
    link_offset = rng.range(0, 999) / 1000.0;
    credit_offset = rng.range(0, 1999) / 1000.0;
    latency_limit = 11.25 + 2 * core_period;
    case (test_name)
      "reset", "reset_sweep", "stress": phy_window = 64;
      default: phy_window = 1024;
    endcase
    // The rate_scope run takes about 480 us at 64 buffers, past the usual limit.
    if (test_name == "rate_scope")
      time_limit = 600000.0;
    bench_ready = 1;
    clocks_ready = 1;
    model.note($sformatf("test %s, seed %0d, core period %0.4f ns, clock offsets %0.3f, %0.3f and %0.3f ns",
                         test_name, seed, core_period, core_offset, link_offset, credit_offset));

    initial_reset();
    read_wait(ADDR_ID, value, CHECK_ID);

    case (test_name)
      "workload": test_workload();
      "fence_rate": test_fence_rate();
      "rate_scope": test_rate_scope();
      "rate_probe": test_rate_probe();
      "credit": test_credit();
      "latency": test_latency();
      "batching": test_batching();
      "order": test_order();
      "config": test_config();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "stress": test_stress();
      "error_wrap": test_error_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    finish_run();
  end

endmodule
