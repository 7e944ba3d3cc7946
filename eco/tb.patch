--- a/tb/nosing_cmb_tb.sv
+++ b/tb/nosing_cmb_tb.sv
@@ -155,6 +155,8 @@
   int tx_gap = 0;
   int tag_next = 1;
   realtime progress_time = 0;
+  realtime beat_time = 0;                // acceptance of the last beat
+  realtime beat_spacing = 0;             // from the beat accepted before it
 
   always @(negedge core_clk) begin : ingress_drive
     if (bench_ready) begin
@@ -191,6 +193,8 @@
       bit done;
       done = model.accept_beat(tx_packet, in_hdr, in_data);
       progress_time = $realtime;
+      beat_spacing = $realtime - beat_time;
+      beat_time = $realtime;
       tx_beat++;
       if (tx_beat == tx_packet.beats.size()) begin
         if (!done)
@@ -1765,11 +1769,15 @@
   bit [31:0] error_counts[$];
   int errors_before = 0;                 // bench errors ahead of the case
 
-  task automatic expect_errors(int length_errors, int address_errors);
+  function automatic cmb_packet error_read(int length_errors, int address_errors);
     cmb_packet packet = make_config(TYPE_READ, ADDR_ERROR, rng.next());
     error_reads.push_back(packet);
     error_counts.push_back({16'(address_errors), 16'(length_errors)});
-    send(packet);
+    return packet;
+  endfunction
+
+  task automatic expect_errors(int length_errors, int address_errors);
+    send(error_read(length_errors, address_errors));
   endtask
 
   function automatic cmb_packet error_write(bit [63:0] value, int gap);
@@ -2062,46 +2070,177 @@
     check_ack_count();
   endtask
 
-  // ERROR COUNT WRAP
+  // ERROR COUNT SATURATION
+
+  int straight_read_cycles = 0;          // beat to completion, no wait on the way
+
+  // Cycles from the beat ahead of the read to the read's beat, and from the
+  // read's beat to its completion. The spacing is -1 when the read was
+  // accepted before the call.
+  task automatic read_timing(cmb_packet packet, output int spacing, output int latency);
+    realtime start = $realtime;
+    spacing = -1;
+    latency = 0;
+    if (packet.read == null) begin
+      while (packet.read == null) begin
+        @(posedge core_clk);
+        if ($realtime - start > 20000.0) begin
+          fatal("an ERROR read was never accepted");
+          return;
+        end
+      end
+      spacing = int'(beat_spacing / core_period);
+    end
+    while (!packet.read.done) begin
+      @(posedge core_clk);
+      if ($realtime - start > 20000.0) begin
+        fatal("an ERROR read got no completion");
+        return;
+      end
+    end
+    latency = int'(($realtime - packet.read.time_accepted) / core_period);
+  endtask
+
+  // A one-beat length error and an ERROR read on the next beat. The error is
+  // still pending when the read is decoded only if neither beat waited, which
+  // shows at the ports as beats one cycle apart and a read that completes in
+  // straight_read_cycles. The idle cycles ahead of the error let the ingress
+  // drain.
+  task automatic pending_read(int length_errors, int address_errors, profile_t pr, inout int pending);
+    cmb_packet packet = error_read(length_errors, address_errors);
+    int spacing;
+    int latency;
+    length_error(4);
+    send(packet);
+    send_message(pr, 0);
+    read_timing(packet, spacing, latency);
+    if (latency < straight_read_cycles)
+      fail($sformatf("an ERROR read completed %0d cycles after its beat, before the %0d of an idle ingress",
+                     latency, straight_read_cycles));
+    else if (spacing == 1 && latency == straight_read_cycles)
+      pending++;
+  endtask
 
   // Each length error is a one-beat message with a length field of 0, and
   // each address error a read of an unlisted address. A read waits while the
   // previous completion is out, so the two kinds alternate to keep the
-  // ingress busy in every cycle. Every 64th address error is a write to ID.
+  // ingress busy in every cycle. Every 64th address error is a write to ID,
+  // and every eighth pair is followed by a message without error.
+  // An address error is never pending at a read: a read waits for the
+  // completion of a bad read, and the beat after a write waits a cycle.
   task automatic test_error_wrap();
-    int wrap = 65536;
+    bit [15:0] read_only[] = '{ADDR_ID, ADDR_ACK_COUNT, ADDR_MSG_COUNT, ADDR_BATCH_COUNT};
+    int full = 65535;
+    int probes = 32;
+    profile_t pr = profile(1, 8);
+    int length_count;
+    int address_count;
+    int pending;
+    int spacing;
+    cmb_packet packet;
+
+    phase("ERROR read on an idle ingress");
+    packet = error_read(0, 0);
+    send(packet);
+    read_timing(packet, spacing, straight_read_cycles);
+    model.note($sformatf("an ERROR read on an idle ingress completes %0d core cycles after its beat",
+                         straight_read_cycles));
+    check_errors("idle ingress");
 
-    phase("both ERROR counts up to 0xFFFF");
+    phase("both ERROR counts up to 0xFFFF among messages");
     clear_errors({rng.next(), rng.next()});
     expect_errors(0, 0);
-    for (int i = 1; i < wrap; i++) begin
+    for (int i = 1; i <= full; i++) begin
       wait_tx_queue_below(16);
       length_error();
       address_error(i % 64 != 0);
-      if (i == wrap / 2)
+      if (i % 8 == 0)
+        send_message(pr, i);
+      if (i == 32768)
         expect_errors(i, i);
     end
-    expect_errors(wrap - 1, wrap - 1);
+    expect_errors(full, full);
     check_errors("up to 0xFFFF");
+    length_count = full;
+    address_count = full;
+
+    phase("ERROR reads with a length error pending at 0xFFFF, among messages");
+    pending = 0;
+    for (int i = 0; i < probes; i++) begin
+      repeat (rng.range(1, 3))
+        send_message(pr, i);
+      pending_read(full, full, pr, pending);
+      length_count++;
+    end
+    check_errors("pending at 0xFFFF");
+    model.note($sformatf("%0d of %0d ERROR reads right behind a length error saw it pending (beats one cycle apart, completion after %0d cycles)",
+                         pending, probes, straight_read_cycles));
+    if (pending == 0)
+      fail("no ERROR read saw a length error pending at 0xFFFF");
 
-    phase("both counts wrap");
+    phase("both counts held at 0xFFFF by errors of every kind, among messages");
+    for (int i = 0; i < 600; i++) begin
+      wait_tx_queue_below(16);
+      case (rng.range(0, 7))
+        0: begin
+          length_error();
+          length_count++;
+        end
+        1: begin
+          send(make_message(rng.range(0, DESTINATIONS - 1), rng.range(9, 15), 0));
+          length_count++;
+        end
+        2: begin
+          address_error(1);
+          address_count++;
+        end
+        3: begin
+          write_register(read_only[rng.range(0, read_only.size() - 1)], {rng.next(), rng.next()});
+          address_count++;
+        end
+        // read three cycles behind, after the count
+        4: begin
+          length_error();
+          length_count++;
+          packet = error_read(full, full);
+          packet.gap_before[0] = 3;
+          send(packet);
+        end
+        5: expect_errors(full, full);
+        default: send_message(pr, i);
+      endcase
+    end
+    expect_errors(full, full);
+    check_errors("held at 0xFFFF");
+    model.note($sformatf("%0d length errors and %0d address errors since the ERROR write", length_count,
+                         address_count));
+
+    // The write is decoded while the length error ahead of it is pending.
+    phase("ERROR write at 0xFFFF right behind a length error");
     length_error();
-    expect_errors(0, wrap - 1);
-    address_error(1);
+    clear_errors({rng.next(), rng.next()});
     expect_errors(0, 0);
+    check_errors("write at 0xFFFF");
+
+    phase("both counts again from 0, among messages");
+    pending = 0;
+    for (int i = 1; i <= 4; i++) begin
+      address_error(1);
+      send_message(pr, i);
+      pending_read(i, i, pr, pending);
+    end
     repeat (5)
       length_error();
-    repeat (3)
-      address_error(1);
     address_error(0);
     send(make_message(rng.range(0, DESTINATIONS - 1), 12, 0));
-    expect_errors(6, 4);
-    check_errors("wrap");
+    expect_errors(10, 5);
+    check_errors("again from 0");
+    model.note($sformatf("%0d of 4 ERROR reads right behind a length error saw it pending", pending));
 
-    phase("ERROR write after the wrap");
+    phase("ERROR write after counting again");
     clear_errors({rng.next(), rng.next()});
     expect_errors(0, 0);
-    check_errors("write after the wrap");
+    check_errors("write after counting again");
   endtask
 
   // One reset kind in mid-traffic. The first packet after the reset is a
