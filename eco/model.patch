diff --git a/model/cmb_ref_model.sv b/model/cmb_ref_model.sv
index 4c294b8..6622b40 100644
--- a/model/cmb_ref_model.sv
+++ b/model/cmb_ref_model.sv
@@ -239,6 +239,10 @@ package cmb_ref_model_pkg;
         dest_map[addr - ADDR_DEST_MAP] = value[4:0];
         epoch++;
       end
+      else if (addr == ADDR_ERROR) begin
+        length_errors = 0;
+        address_errors = 0;
+      end
       else
         address_errors++;
     endfunction
