--- a/rtl/cmb_config.v
+++ b/rtl/cmb_config.v
@@ -57,7 +57,7 @@
   wire is_error  = d_address == ADDRESS_ERROR;
   wire is_map    = d_address[15:5] == 11'h008;
   wire readable  = is_id | is_time | is_fill | is_ack | is_msg | is_batch | is_error | is_map;
-  wire writable  = is_time | is_fill | is_map;
+  wire writable  = is_time | is_fill | is_error | is_map;
 
   // A read waits while any completion is held, so cpl_ready feeds only the cpl_valid flop.
   assign config_free = ~cpl_valid;
@@ -65,6 +65,7 @@
   wire write_take = d_valid & d_config_write;
   wire read_take  = d_valid & d_config_read & config_free;
   wire bad_access = (write_take & ~writable) | (read_take & ~readable);
+  wire error_clear = write_take & is_error;
 
   // SETTINGS
   // Timeout, fill setting and destination map load only in reset or on a write, so they are
@@ -121,7 +122,8 @@
 
   // COUNTERS
   // Events are registered before the counters to keep the carry chains off the accept path.
-  // A read in the next cycle adds the event still pending.
+  // A read in the next cycle adds the event still pending. A write to ERROR clears the error
+  // counts and drops the event of the beat before it, which is still pending in that cycle.
   reg [31:0] message_count;
   reg [31:0] batch_count;
   reg [15:0] length_errors;
@@ -161,6 +163,8 @@
   always @(posedge clk) begin
     if (reset) begin
       length_errors <= 16'd0;
+    end else if (error_clear) begin
+      length_errors <= 16'd0;
     end else if (length_event) begin
       length_errors <= length_errors + 16'd1;
     end
@@ -169,6 +173,8 @@
   always @(posedge clk) begin
     if (reset) begin
       address_errors <= 16'd0;
+    end else if (error_clear) begin
+      address_errors <= 16'd0;
     end else if (address_event) begin
       address_errors <= address_errors + 16'd1;
     end
