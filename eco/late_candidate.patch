--- a/rtl/track_window.sv
+++ b/rtl/track_window.sv
@@ -93,10 +93,11 @@
     end
   end
 
-  // Tower membership
+  // Tower membership. A late candidate is counted but never compared, so a
+  // source that overruns its tower changes no decision of that tower.
   assign input_member = input_start | (input_valid & tower_open);
-  assign input_active = input_valid & ~input_start & tower_open;
-  assign input_late   = input_active & (tower_age == AGE_BITS'(DEPTH));
+  assign input_late   = input_valid & ~input_start & tower_open & (tower_age == AGE_BITS'(DEPTH));
+  assign input_active = input_valid & ~input_start & tower_open & ~input_late;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
