--- a/rtl/cmb_config.v
+++ b/rtl/cmb_config.v
@@ -124,6 +124,8 @@
   // Events are registered before the counters to keep the carry chains off the accept path.
   // A read in the next cycle adds the event still pending. A write to ERROR clears the error
   // counts and drops the event of the beat before it, which is still pending in that cycle.
+  // The error counts saturate: at 0xFFFF an event is dropped, so the count and a read with the
+  // event pending both stay at 0xFFFF until a write to ERROR clears them.
   reg [31:0] message_count;
   reg [31:0] batch_count;
   reg [15:0] length_errors;
@@ -131,6 +133,19 @@
   reg        message_event;
   reg        length_event;
   reg        address_event;
+  reg        length_high;
+  reg        address_high;
+
+  // A count steps by one or clears, so it reads 0xFFFF only if it was 0xFFFE or 0xFFFF in the
+  // cycle before. The upper fifteen bits are therefore taken a cycle ahead, which keeps a
+  // sixteen-input AND off the path from the event through the adders.
+  always @(posedge clk) begin
+    length_high  <= &length_errors[15:1];
+    address_high <= &address_errors[15:1];
+  end
+
+  wire length_counted  = length_event & ~(length_high & length_errors[0]);
+  wire address_counted = address_event & ~(address_high & address_errors[0]);
 
   always @(posedge clk) begin
     if (reset) begin
@@ -165,7 +180,7 @@
       length_errors <= 16'd0;
     end else if (error_clear) begin
       length_errors <= 16'd0;
-    end else if (length_event) begin
+    end else if (length_counted) begin
       length_errors <= length_errors + 16'd1;
     end
   end
@@ -175,14 +190,14 @@
       address_errors <= 16'd0;
     end else if (error_clear) begin
       address_errors <= 16'd0;
-    end else if (address_event) begin
+    end else if (address_counted) begin
       address_errors <= address_errors + 16'd1;
     end
   end
 
   wire [31:0] message_total = message_count + {31'd0, message_event};
-  wire [15:0] length_total  = length_errors + {15'd0, length_event};
-  wire [15:0] address_total = address_errors + {15'd0, address_event};
+  wire [15:0] length_total  = length_errors + {15'd0, length_counted};
+  wire [15:0] address_total = address_errors + {15'd0, address_counted};
 
   // READ DATA
   reg [63:0] read_data;
