// Unit testbench of the link side.
`timescale 1ns/1ps

`ifndef CMB_LINK_RESET_REGISTER
`define CMB_LINK_RESET_REGISTER link_reset
`endif
`define CMB_QUOTE(text) `"text`"

module cmb_link_side_tb;

  // DUT PORTS
  logic         core_clk;
  logic         core_pin_n;
  logic         core_rst_n;
  logic         fifo_wr_en;
  logic [263:0] fifo_wr_data;
  logic         fifo_room;
  logic         fifo_flush;
  logic         link_up;
  logic [15:0]  ack_count;
  logic         lnk_clk;
  logic         lnk_rst_n;
  logic         crx_clk;
  logic         crx_rst_n;
  logic [15:0]  crx_credit;
  logic         crx_ack;
  logic [63:0]  ftx_data0, ftx_data1, ftx_data2, ftx_data3;
  logic [3:0]   ftx_ctl0, ftx_ctl1, ftx_ctl2, ftx_ctl3;
  logic         ftx_clk0, ftx_clk1, ftx_clk2, ftx_clk3;

  typedef struct packed {
    logic [31:0]  seq;
    logic [31:0]  epoch;
    logic [63:0]  write_ps;
    logic         header;
    logic         last;
    logic [255:0] data;
  } beat_t;

  // KNOBS
  real reset_ns;                 // length of every reset pulse
  int  reserve;                  // PHY slots held back at a credit restart
  int  stream_beats;             // beats in the long stream, past the count wrap

  // BENCH STATE
  int          errors;
  bit          checking;
  beat_t       expected [$];
  int unsigned epoch;
  bit          flush_seen;
  int unsigned next_seq;
  int unsigned accepted;
  int unsigned received;
  int          drain_mode;       // 0 off, 1 stream, 2 single beats
  int          drain_rate;       // percent of cycles that may issue
  bit          drain_idle;
  beat_t       stage0;
  beat_t       stage1;
  bit          stage0_valid;
  bit          stage1_valid;
  beat_t       write_item;
  bit          in_batch;
  int          batch_left;
  int          window;
  int          occupancy;
  int          free_limit;       // mean slots freed per credit cycle
  bit [15:0]   credit_count;
  bit [15:0]   received_since_restart;
  bit          credit_quiet;
  bit          credit_clock_run;
  bit          ack_enable;
  int          ack_rate;
  bit [15:0]   ack_true;
  int          core_reset_cycles;
  bit          measure_latency;
  real         latency_max;
  int unsigned latency_samples;
  int unsigned link_cycles;
  int unsigned link_beats;
  bit          measure_rate;
  logic [255:0] previous_data;
  bit [15:0]   lane_beats [4];   // valid beats per lane since the credit restart
  int          lanes_apart;      // cycles in which the lanes disagreed

  task automatic fail(input string message);
    $display("BENCH FAIL: %s at %0t ps", message, $time);
    errors++;
    if (errors > 8) begin
      $finish;
    end
  endtask

  function automatic real jitter();
    return (real'($urandom_range(0, 6)) - 3.0) * 0.001;
  endfunction

  // CORE RESET
  // The block takes its core reset already synchronized.
  cmb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // DESIGN UNDER TEST
  cmb_link_side dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_room    (fifo_room),
    .fifo_flush   (fifo_flush),
    .link_up      (link_up),
    .ack_count    (ack_count),
    .lnk_clk      (lnk_clk),
    .lnk_rst_n    (lnk_rst_n),
    .crx_clk      (crx_clk),
    .crx_rst_n    (crx_rst_n),
    .crx_credit   (crx_credit),
    .crx_ack      (crx_ack),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .ftx_data0    (ftx_data0),
    .ftx_data1    (ftx_data1),
    .ftx_data2    (ftx_data2),
    .ftx_data3    (ftx_data3),
    .ftx_ctl0     (ftx_ctl0),
    .ftx_ctl1     (ftx_ctl1),
    .ftx_ctl2     (ftx_ctl2),
    .ftx_ctl3     (ftx_ctl3),
    .ftx_clk0     (ftx_clk0),
    .ftx_clk1     (ftx_clk1),
    .ftx_clk2     (ftx_clk2),
    .ftx_clk3     (ftx_clk3)
  );

  // CLOCKS
  // Each half period carries a few picoseconds of jitter and the credit clock
  // runs 0.1% slow, so every phase between the three clocks is visited.
  initial begin
    core_clk = 1'b0;
    #(real'($urandom_range(0, 892)) * 0.001);
    forever begin
      #(0.4464 + jitter());
      core_clk = ~core_clk;
    end
  end

  initial begin
    lnk_clk = 1'b0;
    #(real'($urandom_range(0, 999)) * 0.001);
    forever begin
      #(0.5 + jitter());
      lnk_clk = ~lnk_clk;
    end
  end

  initial begin
    crx_clk = 1'b0;
    #(real'($urandom_range(0, 1999)) * 0.001);
    forever begin
      #(1.001 + jitter());
      if (credit_clock_run || crx_clk) begin
        crx_clk = ~crx_clk;
      end
    end
  end

  // DRAIN MODEL
  // Issue to write takes three core edges, so fifo_room covers every write
  // in flight.
  function automatic beat_t new_beat();
    beat_t item;
    item.seq = next_seq;
    next_seq++;
    item.epoch = 0;
    item.write_ps = 0;
    for (int word = 0; word < 8; word++) begin
      item.data[32*word +: 32] = $urandom();
    end
    for (int lane = 0; lane < 4; lane++) begin
      item.data[64*lane+32 +: 32] = item.seq;
    end
    if (!in_batch) begin
      batch_left = $urandom_range(1, 12);
      in_batch = 1'b1;
      item.header = 1'b1;
    end else begin
      item.header = 1'b0;
    end
    batch_left--;
    item.last = (batch_left == 0);
    if (item.last) begin
      in_batch = 1'b0;
    end
    return item;
  endfunction

  function automatic logic [263:0] pack_beat(input beat_t item);
    logic [263:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[66*lane +: 66] = {item.last, item.header, item.data[64*lane +: 64]};
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    bit  issue;
    real now_ns;

    // write taken at this edge
    if (fifo_wr_en && link_up) begin
      write_item.epoch = epoch;
      // copied first, since the simulator drops the fraction of a product
      // taken straight from $realtime
      now_ns = $realtime;
      write_item.write_ps = 64'($rtoi(now_ns * 1000.0));
      expected.push_back(write_item);
      accepted++;
    end

    if (fifo_flush && !flush_seen) begin
      epoch++;
    end
    flush_seen = fifo_flush;

    // reset and flush checks
    if (!core_rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (checking && core_reset_cycles > 3) begin
      if (!fifo_flush || link_up || fifo_room) begin
        fail("core reset did not hold the FIFO in flush");
      end
      if (ack_count != 16'd0) begin
        fail("ack_count not cleared by the core reset");
      end
    end
    if (checking && !link_up && fifo_room) begin
      fail("fifo_room while the link is down");
    end

    // issue pipeline
    if (!core_rst_n) begin
      stage0_valid = 1'b0;
      stage1_valid = 1'b0;
      in_batch = 1'b0;
      fifo_wr_en <= 1'b0;
    end else begin
      // Writes while fifo_flush is high must be ignored, so the drain model
      // sometimes offers a stray beat then. One that meets link_up at the
      // next edge is taken and joins the stream.
      if (!stage1_valid && fifo_flush && ($urandom_range(0, 1) == 1)) begin
        stage1 = new_beat();
        stage1_valid = 1'b1;
      end
      fifo_wr_en <= stage1_valid;
      fifo_wr_data <= pack_beat(stage1);
      write_item = stage1;
      stage1 = stage0;
      stage1_valid = stage0_valid;
      if (fifo_flush) begin
        in_batch = 1'b0;
      end
      issue = link_up && fifo_room && ($urandom_range(0, 99) < drain_rate);
      if (drain_mode == 0) begin
        issue = 1'b0;
      end
      if (drain_mode == 2) begin
        issue = issue && drain_idle && !stage0_valid && !stage1_valid && !fifo_wr_en;
      end
      if (issue) begin
        stage0 = new_beat();
        stage0_valid = 1'b1;
        drain_idle = 1'b0;
      end else begin
        stage0_valid = 1'b0;
      end
    end
  end

  // PHY RECEIVER
  // Samples at the rising edge of the forwarded clock, in the middle of the bit.
  always @(posedge ftx_clk0) begin
    logic [255:0] data;
    logic [15:0]  control;
    beat_t        item;
    real          latency;

    data = {ftx_data3, ftx_data2, ftx_data1, ftx_data0};
    control = {ftx_ctl3, ftx_ctl2, ftx_ctl1, ftx_ctl0};
    if (measure_rate) begin
      link_cycles++;
      if (control[0]) begin
        link_beats++;
      end
    end

    if (checking) begin
      if (lnk_clk || !ftx_clk1 || !ftx_clk2 || !ftx_clk3) begin
        fail("lane clocks are not the link clock inverted");
      end
      if (control[0] != control[4] || control[0] != control[8] || control[0] != control[12]) begin
        fail("lanes out of lockstep");
      end
      if (!control[0]) begin
        if ((control & 16'heeee) != 16'd0) begin
          fail("control bits set without valid");
        end
        if (data != previous_data) begin
          fail("data pins changed without valid");
        end
      end else begin
        if (credit_quiet) begin
          fail("beat sent during a credit reset");
        end
        while (expected.size() > 0 && expected[0].seq != data[63:32]) begin
          if (expected[0].epoch >= epoch) begin
            fail($sformatf("beat %0d lost without a flush", expected[0].seq));
          end
          void'(expected.pop_front());
        end
        if (expected.size() == 0) begin
          fail($sformatf("unexpected beat %0d", data[63:32]));
        end else begin
          item = expected.pop_front();
          if (data != item.data) begin
            fail($sformatf("beat %0d data mismatch", item.seq));
          end
          for (int lane = 0; lane < 4; lane++) begin
            if (control[4*lane+1] != item.header || control[4*lane+2] != item.last) begin
              fail($sformatf("beat %0d header or last wrong on lane %0d", item.seq, lane));
            end
            if (control[4*lane+3] != ^data[64*lane +: 64]) begin
              fail($sformatf("beat %0d parity wrong on lane %0d", item.seq, lane));
            end
          end
          if (measure_latency) begin
            latency = $realtime;
            latency = latency - real'(item.write_ps) / 1000.0;
            latency_samples++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            drain_idle = 1'b1;
          end
        end
        received++;
        received_since_restart++;
        occupancy++;
        if (occupancy > window) begin
          fail($sformatf("PHY overflow, %0d beats held in a window of %0d", occupancy, window));
        end
      end
    end
    previous_data = data;
  end

  // LANE COUNTS
  always @(posedge ftx_clk0) begin
    logic [63:0] data [4];
    logic [3:0]  valid;

    data = '{ftx_data0, ftx_data1, ftx_data2, ftx_data3};
    valid = {ftx_ctl3[0], ftx_ctl2[0], ftx_ctl1[0], ftx_ctl0[0]};
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane]) begin
        lane_beats[lane]++;
      end
    end
    if (valid != 4'b0000 && valid != 4'b1111) begin
      lanes_apart++;
    end else if (valid == 4'b1111) begin
      if (data[1][63:32] != data[0][63:32] || data[2][63:32] != data[0][63:32]
          || data[3][63:32] != data[0][63:32]) begin
        lanes_apart++;
      end
    end
  end

  // PHY CREDIT RETURN
  always @(posedge crx_clk) begin
    int freed;
    bit strobe;

    freed = $urandom_range(0, 2 * free_limit);
    if (freed > occupancy) begin
      freed = occupancy;
    end
    occupancy -= freed;
    credit_count += 16'(freed);
    crx_credit <= credit_count;

    strobe = ack_enable && ($urandom_range(0, 99) < ack_rate);
    crx_ack <= strobe;
    if (strobe && crx_rst_n) begin
      ack_true++;
    end
  end

  // The PHY restarts its count from its free space when crx_rst_n falls.
  task automatic phy_restart(input int held_back);
    int free_space;
    free_space = window - occupancy - held_back;
    if (free_space < 0) begin
      free_space = 0;
    end
    credit_count = 16'(free_space);
    received_since_restart = 16'd0;
    foreach (lane_beats[lane]) begin
      lane_beats[lane] = 16'd0;
    end
    ack_true = 16'd0;
  endtask

  // RESETS
  task automatic pulse_reset(input int which, input real delay_ns, input int held_back);
    #(delay_ns);
    case (which)
      0: begin
        core_pin_n = 1'b0;
        #(reset_ns);
        core_pin_n = 1'b1;
      end
      1: begin
        lnk_rst_n = 1'b0;
        #(reset_ns);
        if (link_up && reset_ns >= 8.0) begin
          fail("link_up while the link side is in reset");
        end
        lnk_rst_n = 1'b1;
      end
      default: begin
        crx_rst_n = 1'b0;
        phy_restart(held_back);
        if (reset_ns > 8.0) begin
          #(8.0);
          credit_quiet = 1'b1;
          #(reset_ns - 8.0);
        end else begin
          #(reset_ns);
        end
        // Strobes in the cycles after the release may fall either side of
        // it, so the PHY model holds them back for a while.
        ack_enable = 1'b0;
        crx_rst_n = 1'b1;
        #(2.0);
        credit_quiet = 1'b0;
        #(10.0);
        ack_enable = 1'b1;
      end
    endcase
  endtask

  task automatic expect_traffic(input string after);
    int unsigned start;
    int          waited;
    start = received;
    waited = 0;
    while (received <= start + 20 && waited < 300) begin
      #(10.0);
      waited++;
    end
    if (received <= start + 20) begin
      fail($sformatf("no traffic after %s", after));
    end
  endtask

  task automatic check_ack_quiet();
    ack_enable = 1'b0;
    #(200.0);
    if (ack_count != ack_true) begin
      fail($sformatf("ack_count %0d, expected %0d", ack_count, ack_true));
    end
    ack_enable = 1'b1;
  endtask

  // Wait until every beat has reached the PHY and the PHY has freed it.
  task automatic drain_all();
    int waited;
    drain_mode = 0;
    waited = 0;
    while ((expected.size() != 0 || occupancy != 0) && waited < 500) begin
      #(10.0);
      waited++;
    end
    #(100.0);
  endtask

  // The link must stop exactly when the sent count meets the credit count.
  task automatic check_credit_exact(input string where);
    int keep_limit;
    keep_limit = free_limit;
    free_limit = 0;
    drain_mode = 1;
    #(3000.0);
    if (received_since_restart != credit_count) begin
      fail($sformatf("%s: %0d beats sent against %0d credits", where, received_since_restart, credit_count));
    end
    free_limit = keep_limit;
  endtask

  // LINK RESET AN EDGE LATE
  // A link reset alone is asserted 0.1 ns before a rising lnk_clk edge while the link sends a
  // beat every cycle against 300 credits that the PHY never refreshes. When late is set, the
  // named register is held at 0 over that edge and released before the next, which it then
  // takes the assertion on, as a flop that resolves late or sees the reset after the edge would.
  task automatic link_reset_phase(input bit late);
    string     name;
    bit [15:0] sent;
    int        waited;

    name = late ? {"link reset with ", `CMB_QUOTE(`CMB_LINK_RESET_REGISTER), " an edge late"}
                : "link reset on time";
    drain_all();
    free_limit = 0;
    window = 300;
    pulse_reset(2, 0.0, 0);
    if (credit_count != 16'd300) begin
      fail($sformatf("%s: credit restart gave %0d credits, not 300", name, credit_count));
    end
    #(100.0);
    lanes_apart = 0;
    drain_mode = 1;
    drain_rate = 100;
    wait (received_since_restart >= 100);

    @(negedge lnk_clk);
    #(0.4);
    if (!ftx_ctl0[0]) begin
      fail($sformatf("%s: link idle at the assertion", name));
    end
    lnk_rst_n = 1'b0;
    if (late) begin
      force dut.`CMB_LINK_RESET_REGISTER = 1'b0;
    end
    @(posedge lnk_clk);
    #(0.1);

    // A released variable keeps its forced value until the next edge writes it.
    if (late) begin
      @(negedge lnk_clk);
      release dut.`CMB_LINK_RESET_REGISTER;
      #(0.1);
      if (dut.`CMB_LINK_RESET_REGISTER !== 1'b0) begin
        fail($sformatf("%s: register changed at the release", name));
      end
      @(posedge lnk_clk);
      #(0.1);
    end
    if (dut.`CMB_LINK_RESET_REGISTER !== 1'b1) begin
      fail($sformatf("%s: register did not take the assertion", name));
    end
    #(reset_ns);
    lnk_rst_n = 1'b1;

    // the credit used up after the release
    waited = 0;
    while (dut.u_pacing.sent_count != credit_count && waited < 300) begin
      #(10.0);
      waited++;
    end
    #(200.0);
    sent = dut.u_pacing.sent_count;
    if (sent != credit_count) begin
      fail($sformatf("%s: sent count %0d against %0d credits", name, sent, credit_count));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_beats[lane] != sent) begin
        fail($sformatf("%s: sent count %0d, %0d beats at the pins of lane %0d", name, sent,
                       lane_beats[lane], lane));
      end
      if (lane_beats[lane] > credit_count) begin
        fail($sformatf("%s: %0d beats at the pins of lane %0d against %0d credits", name,
                       lane_beats[lane], lane, credit_count));
      end
    end
    if (lanes_apart != 0) begin
      fail($sformatf("%s: lanes apart in %0d link cycles", name, lanes_apart));
    end
    $display("%s: sent count %0d, lanes %0d %0d %0d %0d", name, sent, lane_beats[0],
             lane_beats[1], lane_beats[2], lane_beats[3]);

    free_limit = 2;
    drain_all();
  endtask

  // WATCHDOG
  initial begin
    #(2000000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // STIMULUS
  initial begin
    int          kinds;
    int          first;
    bit [15:0]   base;
    int unsigned start_count;

    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 16.0;
    end
    if (!$value$plusargs("reserve=%d", reserve)) begin
      reserve = 4;
    end
    if (!$value$plusargs("stream_beats=%d", stream_beats)) begin
      stream_beats = 70000;
    end

    errors = 0;
    checking = 1'b0;
    epoch = 0;
    flush_seen = 1'b0;
    next_seq = 1;
    drain_mode = 0;
    drain_rate = 100;
    drain_idle = 1'b1;
    in_batch = 1'b0;
    stage0_valid = 1'b0;
    stage1_valid = 1'b0;
    window = 64;
    occupancy = 0;
    free_limit = 2;
    credit_quiet = 1'b0;
    credit_clock_run = 1'b1;
    ack_enable = 1'b0;
    ack_rate = 30;
    measure_latency = 1'b0;
    measure_rate = 1'b0;
    latency_max = 0.0;
    fifo_wr_en = 1'b0;
    fifo_wr_data = '0;
    crx_ack = 1'b0;
    crx_credit = 16'd0;

    // POWER-UP
    core_pin_n = 1'b0;
    lnk_rst_n = 1'b0;
    crx_rst_n = 1'b0;
    phy_restart(0);
    #(5.0);
    checking = 1'b1;
    fork
      #(reset_ns + real'($urandom_range(0, 4000)) * 0.001) core_pin_n = 1'b1;
      #(reset_ns + real'($urandom_range(0, 4000)) * 0.001) lnk_rst_n = 1'b1;
      #(reset_ns + real'($urandom_range(0, 4000)) * 0.001) crx_rst_n = 1'b1;
    join
    #(20.0);
    ack_enable = 1'b1;

    // STREAM PAST THE COUNT WRAP
    // The PHY frees slots faster than the link fills them, so only the
    // credit crossing can hold the link back.
    free_limit = 3;
    drain_mode = 1;
    drain_rate = 100;
    wait (received >= 2000);
    link_cycles = 0;
    link_beats = 0;
    measure_rate = 1'b1;
    wait (received >= 22000);
    measure_rate = 1'b0;
    $display("link beats %0d of %0d cycles (%0.3f%%) with a window of %0d", link_beats, link_cycles,
             100.0 * link_beats / link_cycles, window);
    if (link_beats * 1000 < link_cycles * 999) begin
      fail("link rate below 99.9% with ample credit");
    end
    wait (received >= stream_beats);
    $display("stream of %0d beats passed the 16-bit count wrap", received);
    check_ack_quiet();
    free_limit = 2;

    // LATENCY INTO AN EMPTY FIFO
    drain_all();
    drain_mode = 2;
    measure_latency = 1'b1;
    drain_idle = 1'b1;
    repeat (200) begin
      wait (!drain_idle);
      wait (drain_idle);
      #(real'($urandom_range(0, 3000)) * 0.001);
    end
    measure_latency = 1'b0;
    // From the write edge the launch edge is at most four link cycles away,
    // and the PHY samples half a cycle after it.
    $display("latency from write to pins at most %0.3f ns over %0d beats", latency_max, latency_samples);
    if (latency_max > 4.55) begin
      fail("write to pins above 4.5 ns");
    end

    // EXACT CREDIT USE AFTER A CLEAN RESTART
    drain_all();
    free_limit = 0;
    window = 20;
    pulse_reset(2, 0.0, 0);
    #(100.0);
    check_credit_exact("clean restart");

    // CREDIT WINDOW EDGES
    window = 100;
    base = credit_count;
    credit_count = base + 16'd32768;
    #(600.0);
    if (received_since_restart != base) begin
      fail("beat sent with 32768 credits outstanding");
    end
    credit_count = base - 16'd1;
    #(600.0);
    if (received_since_restart != base) begin
      fail("beat sent with the credit count behind the sent count");
    end
    credit_count = base + 16'd5;
    #(600.0);
    if (received_since_restart != base + 16'd5) begin
      fail("five new credits not used exactly");
    end

    // EACH RESET ALONE IN TRAFFIC
    free_limit = 2;
    drain_all();
    window = 64;
    pulse_reset(2, 0.0, 0);
    drain_mode = 1;
    drain_rate = 100;
    expect_traffic("credit restart");
    repeat (3) begin
      #(real'($urandom_range(200, 900)));
      pulse_reset(1, real'($urandom_range(0, 1000)) * 0.001, 0);
      expect_traffic("link reset");
      #(real'($urandom_range(200, 900)));
      pulse_reset(0, real'($urandom_range(0, 1000)) * 0.001, 0);
      expect_traffic("core reset");
    end
    check_credit_exact("link and core resets");
    check_ack_quiet();
    free_limit = 2;
    repeat (3) begin
      #(real'($urandom_range(200, 900)));
      pulse_reset(2, real'($urandom_range(0, 1000)) * 0.001, reserve);
      expect_traffic("credit reset");
    end
    check_ack_quiet();

    // CREDIT RESETS WHILE CREDIT BOUND
    // The PHY frees slots at half the link rate, so it is nearly full when
    // its count restarts and every beat in flight then counts.
    free_limit = 1;
    repeat (120) begin
      #(real'($urandom_range(100, 600)));
      pulse_reset(2, real'($urandom_range(0, 2000)) * 0.001, reserve);
      expect_traffic("credit reset while credit bound");
    end
    free_limit = 2;

    // LINK RESET WITH THE CREDIT CLOCK HELD
    // No fresh credit sample can cross, so the link must stay silent.
    repeat (6) begin
      #(real'($urandom_range(50, 300)));
      credit_clock_run = 1'b0;
      pulse_reset(1, real'($urandom_range(0, 10000)) * 0.001, 0);
      #(10.0);
      start_count = received;
      #(400.0);
      if (received != start_count) begin
        fail("beat sent after a link reset before a fresh credit sample");
      end
      credit_clock_run = 1'b1;
      expect_traffic("the credit clock restarted");
    end

    // RESETS DURING THE FLUSH HANDSHAKE
    // A second reset follows the first within the time the handshake takes.
    repeat (400) begin
      first = $urandom_range(0, 1);
      pulse_reset(first, 0.0, reserve);
      pulse_reset($urandom_range(0, 1), real'($urandom_range(0, 30000)) * 0.001, reserve);
      expect_traffic("a reset during the handshake");
    end

    // RANDOM RESETS
    repeat (80) begin
      drain_rate = $urandom_range(30, 100);
      free_limit = $urandom_range(1, 2);
      kinds = $urandom_range(1, 7);
      fork
        if ((kinds & 1) != 0) pulse_reset(0, real'($urandom_range(0, 20000)) * 0.001, reserve);
        if ((kinds & 2) != 0) pulse_reset(1, real'($urandom_range(0, 20000)) * 0.001, reserve);
        if ((kinds & 4) != 0) pulse_reset(2, real'($urandom_range(0, 20000)) * 0.001, reserve);
      join
      #(real'($urandom_range(0, 600)));
    end
    drain_rate = 100;
    free_limit = 2;
    expect_traffic("random resets");
    check_ack_quiet();

    // LINK RESET AN EDGE LATE
    link_reset_phase(1'b0);
    link_reset_phase(1'b1);

    // FINAL CHECKS
    drain_all();
    free_limit = 0;
    window = 40;
    pulse_reset(2, 0.0, 0);
    #(100.0);
    check_credit_exact("final restart");
    free_limit = 2;
    drain_all();
    foreach (expected[index]) begin
      if (expected[index].epoch >= epoch) begin
        fail($sformatf("beat %0d never sent", expected[index].seq));
      end
    end
    check_ack_quiet();

    $display("%0d beats written, %0d received", accepted, received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
