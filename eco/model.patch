--- a/model/cmb_ref_model.sv
+++ b/model/cmb_ref_model.sv
@@ -228,6 +228,11 @@
       endcase
     endfunction
 
+    // Both error counts stop at 0xFFFF until a write to ERROR clears them.
+    function bit [15:0] saturating_increment(bit [15:0] count);
+      return (count == 16'hFFFF) ? count : count + 16'd1;
+    endfunction
+
     function void config_write(bit [15:0] addr, bit [63:0] value);
       if (addr == ADDR_TIMEOUT)
         timeout = value[15:0];
@@ -244,7 +249,7 @@
         address_errors = 0;
       end
       else
-        address_errors++;
+        address_errors = saturating_increment(address_errors);
     endfunction
 
     function void config_read(cmb_packet packet, bit [15:0] addr);
@@ -257,7 +262,7 @@
       if (packet.check == CHECK_VALUE)
         read.value = packet.expect_value;
       if (!known)
-        address_errors++;
+        address_errors = saturating_increment(address_errors);
       if (addr == ADDR_ACK_COUNT || addr == ADDR_BATCH_COUNT)
         if (packet.check == CHECK_MODEL)
           read.check = CHECK_NONE;
@@ -285,7 +290,7 @@
         length_field = hdr[12:9];
         current.length = length_field;
         if (length_field == 0 || length_field > 8) begin
-          length_errors++;
+          length_errors = saturating_increment(length_errors);
           current.length = (length_field == 0) ? 1 : 8;
         end
         current.dest = hdr[4:0];
