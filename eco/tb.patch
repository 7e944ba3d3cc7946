diff --git a/tb/nosing_cmb_tb.sv b/tb/nosing_cmb_tb.sv
index aae489f..4f0f11e 100644
--- a/tb/nosing_cmb_tb.sv
+++ b/tb/nosing_cmb_tb.sv
@@ -1682,6 +1682,312 @@ module nosing_cmb_tb;
     check_ack_count();
     read_wait(ADDR_ERROR, value);
     model.note($sformatf("the ERROR register reads 0x%08h after %0d completions", value, completions));
+    test_error_clear();
+  endtask
+
+  // ERROR CLEAR
+
+  // Reads of ERROR whose counts the case gives. The model must predict the
+  // same counts, and every completion is held to the model.
+  cmb_packet error_reads[$];
+  bit [31:0] error_counts[$];
+  int errors_before = 0;                 // bench errors ahead of the case
+
+  task automatic expect_errors(int length_errors, int address_errors);
+    cmb_packet packet = make_config(TYPE_READ, ADDR_ERROR, rng.next());
+    error_reads.push_back(packet);
+    error_counts.push_back({16'(address_errors), 16'(length_errors)});
+    send(packet);
+  endtask
+
+  function automatic cmb_packet error_write(bit [63:0] value, int gap);
+    cmb_packet packet = make_config(TYPE_WRITE, ADDR_ERROR, value);
+    packet.gap_before[0] = gap;
+    return packet;
+  endfunction
+
+  task automatic clear_errors(bit [63:0] value, int gap = 0);
+    send(error_write(value, gap));
+  endtask
+
+  // one beat, length field 0
+  task automatic length_error(int gap = 0);
+    cmb_packet packet = make_message(rng.range(0, DESTINATIONS - 1), 0, 0);
+    packet.gap_before[0] = gap;
+    send(packet);
+  endtask
+
+  // a write to ID, or a read of an unlisted address
+  task automatic address_error(bit read, int gap = 0);
+    cmb_packet packet;
+    if (read)
+      packet = make_config(TYPE_READ, 16'h007, rng.next());
+    else
+      packet = make_config(TYPE_WRITE, ADDR_ID, {rng.next(), rng.next()});
+    packet.gap_before[0] = gap;
+    send(packet);
+  endtask
+
+  task automatic check_errors(string name);
+    realtime start;
+    wait_tx_idle();
+    start = $realtime;
+    while (model.reads.size() > 0) begin
+      @(posedge core_clk);
+      if ($realtime - start > 20000.0) begin
+        fatal($sformatf("%s: completions missing", name));
+        return;
+      end
+    end
+    foreach (error_reads[i]) begin
+      cmb_read read = error_reads[i].read;
+      if (read == null)
+        fail($sformatf("%s: ERROR read %0d was never accepted", name, i));
+      else if (!read.done)
+        fail($sformatf("%s: ERROR read %0d got no completion", name, i));
+      else if (read.value[31:0] != error_counts[i])
+        fail($sformatf("%s: the model gives 0x%08h for ERROR read %0d, the case expects 0x%08h",
+                       name, read.value[31:0], i, error_counts[i]));
+    end
+    model.note($sformatf("%s: %0d ERROR reads checked, %0d bench errors in the case", name, error_reads.size(),
+                         model.error_count - errors_before));
+    errors_before = model.error_count;
+    error_reads.delete();
+    error_counts.delete();
+  endtask
+
+  // The write and a read of ERROR go ahead of the queued traffic, so the
+  // read is the next beat accepted after the write and must return 0.
+  task automatic clear_ahead_of_traffic();
+    cmb_packet packet = make_config(TYPE_READ, ADDR_ERROR, rng.next());
+    error_reads.push_back(packet);
+    error_counts.push_back(0);
+    tx_queue.push_front(packet);
+    tx_queue.push_front(error_write({rng.next(), rng.next()}, 0));
+  endtask
+
+  // A negative offset places the write ahead of the assertion.
+  task automatic clear_around_reset(bit link, bit credit, real offset, real length);
+    if (offset < 0.0) begin
+      clear_ahead_of_traffic();
+      #(-offset);
+      apply_reset(0, link, credit, length);
+    end
+    else begin
+      fork
+        apply_reset(0, link, credit, length);
+      join_none
+      #(offset);
+      clear_ahead_of_traffic();
+      #(length - offset + 1.0);
+    end
+  endtask
+
+  task automatic test_error_clear();
+    bit [15:0] read_only[] = '{ADDR_ID, ADDR_ACK_COUNT, ADDR_MSG_COUNT, ADDR_BATCH_COUNT};
+    bit [15:0] unknown[] = '{16'h007, 16'h0FF, 16'h120, 16'hFFFF};
+    bit [15:0] neighbours[] = '{16'h016, 16'h026, 16'h046, 16'h086, 16'h206, 16'h406, 16'h806,
+                                16'h1006, 16'h2006, 16'h4006, 16'h8006};
+    bit [63:0] extremes[] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0};
+    profile_t pr;
+    int count;
+
+    errors_before = model.error_count;
+    phase("ERROR write then ERROR read");
+    clear_errors({rng.next(), rng.next()});
+    expect_errors(0, 0);
+    repeat (3)
+      length_error();
+    address_error(1);
+    address_error(0);
+    expect_errors(3, 2);
+    clear_errors(extremes[0]);
+    expect_errors(0, 0);
+    length_error();
+    length_error();
+    address_error(0);
+    expect_errors(2, 1);
+    clear_errors(extremes[1]);
+    expect_errors(0, 0);
+    check_errors("write then read");
+
+    // A gap of 0 leaves the error's count still on its way when the write
+    // is decoded.
+    phase("error on the beat just before the ERROR write");
+    for (int gap = 0; gap < 4; gap++) begin
+      length_error();
+      clear_errors({rng.next(), rng.next()}, gap);
+      expect_errors(0, 0);
+      send(make_message(rng.range(0, DESTINATIONS - 1), 9 + gap, 0));
+      clear_errors({rng.next(), rng.next()}, gap);
+      expect_errors(0, 0);
+      address_error(0);
+      clear_errors({rng.next(), rng.next()}, gap);
+      expect_errors(0, 0);
+      address_error(1);
+      clear_errors({rng.next(), rng.next()}, gap);
+      expect_errors(0, 0);
+      length_error();
+      address_error(1);
+      clear_errors({rng.next(), rng.next()}, gap);
+      expect_errors(0, 0);
+    end
+    check_errors("error just before the write");
+
+    phase("error on the beat just after the ERROR write");
+    for (int gap = 0; gap < 4; gap++) begin
+      length_error();
+      address_error(0);
+      clear_errors({rng.next(), rng.next()});
+      length_error(gap);
+      expect_errors(1, 0);
+      clear_errors({rng.next(), rng.next()});
+      address_error(0, gap);
+      expect_errors(0, 1);
+      clear_errors({rng.next(), rng.next()});
+      address_error(1, gap);
+      expect_errors(0, 1);
+      clear_errors({rng.next(), rng.next()});
+      length_error(gap);
+      address_error(1);
+      length_error();
+      expect_errors(2, 1);
+    end
+    check_errors("error just after the write");
+
+    phase("two ERROR writes back to back");
+    length_error();
+    address_error(1);
+    clear_errors(extremes[0]);
+    clear_errors(extremes[1]);
+    expect_errors(0, 0);
+    length_error();
+    address_error(0);
+    clear_errors(extremes[1]);
+    clear_errors(extremes[0]);
+    length_error();
+    expect_errors(1, 0);
+    clear_errors({rng.next(), rng.next()});
+    length_error();
+    clear_errors({rng.next(), rng.next()});
+    expect_errors(0, 0);
+    check_errors("two writes");
+
+    // The ERROR read waits behind a held completion, and the write and the
+    // next error wait behind it.
+    phase("ERROR read held by the completion port ahead of the write");
+    clear_errors({rng.next(), rng.next()});
+    length_error();
+    length_error();
+    address_error(0);
+    cpl_mode = 2;
+    read_register(ADDR_FILL);
+    expect_errors(2, 1);
+    clear_errors(extremes[0]);
+    length_error();
+    expect_errors(1, 0);
+    repeat (200)
+      @(posedge core_clk);
+    cpl_mode = 0;
+    check_errors("held read");
+
+    phase("write data of ERROR and settings around it");
+    write_register(ADDR_TIMEOUT, 300);
+    write_register(ADDR_FILL, 12);
+    write_register(ADDR_DEST_MAP + 16'd6, 9);
+    foreach (extremes[i]) begin
+      length_error();
+      address_error(1);
+      clear_errors(extremes[i]);
+      expect_errors(0, 0);
+      read_register(ADDR_TIMEOUT);
+      read_register(ADDR_FILL);
+      read_register(ADDR_DEST_MAP + 16'd6);
+      read_register(ADDR_MSG_COUNT);
+    end
+    check_errors("write data");
+
+    phase("writes to read-only, unlisted and neighbouring addresses stay address errors");
+    clear_errors({rng.next(), rng.next()});
+    count = 0;
+    foreach (read_only[i])
+      foreach (extremes[j]) begin
+        write_register(read_only[i], extremes[j]);
+        count++;
+        expect_errors(0, count);
+      end
+    foreach (unknown[i])
+      foreach (extremes[j]) begin
+        write_register(unknown[i], extremes[j]);
+        count++;
+        expect_errors(0, count);
+      end
+    foreach (neighbours[i]) begin
+      write_register(neighbours[i], extremes[i % 2]);
+      count++;
+      expect_errors(0, count);
+    end
+    read_register(ADDR_ID);
+    read_register(ADDR_MSG_COUNT);
+    read_register(ADDR_TIMEOUT);
+    read_register(ADDR_FILL);
+    check_errors("other addresses");
+
+    phase("ERROR writes among messages with length errors, random back-pressure");
+    pr = profile(1, 8);
+    pr.error_percent = 30;
+    cpl_mode = 1;
+    for (int i = 0; i < 120; i++)
+      case (rng.range(0, 5))
+        0: clear_errors({rng.next(), rng.next()});
+        1: read_register(ADDR_ERROR);
+        2: address_error(rng.chance(50));
+        3: begin
+          clear_errors({rng.next(), rng.next()});
+          read_register(ADDR_ERROR);
+        end
+        default: send_messages(pr, rng.range(1, 3));
+      endcase
+    wait_tx_idle();
+    cpl_mode = 0;
+    settle();
+
+    // The write is presented all through the reset, so it is the first beat
+    // accepted once in_ready rises. The release is stepped against the clock.
+    phase("ERROR write as the first packet after a core reset");
+    for (int i = 0; i < 4; i++) begin
+      length_error();
+      wait_tx_idle();
+      #(50.0);
+      @(posedge core_clk);
+      clear_errors(extremes[i % 2]);
+      expect_errors(0, 0);
+      length_error();
+      expect_errors(1, 0);
+      address_error(0);
+      expect_errors(1, 1);
+      apply_reset(1, 0, 0, 20.0 + i * 0.29);
+      check_errors("first packet after a core reset");
+    end
+    write_register(ADDR_FILL, 16);
+    write_register(ADDR_TIMEOUT, 200);
+
+    // Offsets run from 4 ns ahead of the assertion to 16 ns into the reset.
+    phase("ERROR write while a link or credit reset is asserted in traffic");
+    pr = profile(1, 8);
+    pr.error_percent = 30;
+    traffic_start(pr);
+    for (int kind = 0; kind < 2; kind++)
+      for (int i = 0; i < 6; i++) begin
+        #(rng.range(400, 900) * 1.0);
+        clear_around_reset(kind == 0, kind == 1, -4.0 + 4.0 * i, 24.0);
+        #(300.0);
+        read_register(ADDR_ERROR);
+      end
+    traffic_stop();
+    settle();
+    check_errors("link and credit resets");
+    check_ack_count();
   endtask
 
   // One reset kind in mid-traffic. The first packet after the reset is a
