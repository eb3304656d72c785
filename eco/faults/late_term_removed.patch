deliberate test bug: the late term is taken out of input_active in the
patched copy, so a late candidate is compared as in release 1.1.

--- a/rtl/track_window.sv
+++ b/rtl/track_window.sv
@@ -97,7 +97,7 @@
   // source that overruns its tower changes no decision of that tower.
   assign input_member = input_start | (input_valid & tower_open);
   assign input_late   = input_valid & ~input_start & tower_open & (tower_age == AGE_BITS'(DEPTH));
-  assign input_active = input_valid & ~input_start & tower_open & ~input_late;
+  assign input_active = input_valid & ~input_start & tower_open;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
