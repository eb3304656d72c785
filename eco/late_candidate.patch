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
--- a/design.json
+++ b/design.json
@@ -60,6 +60,7 @@
       "+test=workload",
       "+test=points",
       "+test=window",
+      "+test=late",
       "+test=ring +ring_phase_ns=3.1 +crossing=1",
       "+test=ring +ring_phase_ns=31.7",
       "+test=resets +ring_phase_ns=1.3",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -6,6 +6,7 @@
 BENCH_RUNS   := test=workload \
                 test=points \
                 test=window \
+                test=late \
                 test=ring,ring_phase_ns=3.1,crossing=1 \
                 test=ring,ring_phase_ns=31.7 \
                 test=resets,ring_phase_ns=1.3 \
--- a/tb/senna_model.sv
+++ b/tb/senna_model.sv
@@ -592,6 +592,7 @@ package senna_model;
       resident_t newcomer;
       int        matching[$];
       bit        beaten;
+      bit        late;
 
       while (recent.size() > 0 && recent[0].edge_in <= edge_in - DEPTH)
         void'(recent.pop_front());
@@ -609,9 +610,12 @@ package senna_model;
       newcomer.dropped  = 0;
       newcomer.fields   = unpack_candidate(word);
 
-      if (tower >= 0 && !start) begin
-        if (edge_in - tower_start >= DEPTH)
-          violations.add(edge_in);
+      // Late candidates are counted, kept and never compared
+      late = tower >= 0 && !start && edge_in - tower_start >= DEPTH;
+      if (late)
+        violations.add(edge_in);
+
+      if (tower >= 0 && !start && !late) begin
         beaten = 0;
         foreach (recent[i]) begin
           if (recent[i].tower != tower || recent[i].dropped)
--- a/tb/senna_model_check.sv
+++ b/tb/senna_model_check.sv
@@ -299,6 +299,28 @@ module senna_model_check;
     expect_equal("past edge kept", w.retire(2, 101), 1);
     expect_equal("violations", w.violations.total(), 1);
 
+    // Two late candidates weaker than a live resident
+    w = new(s);
+    w.handle(0, 0, 1, candidate(20, 8'hff, 16, 8'h00, 512));
+    w.handle(1, 2, 0, candidate(9, 8'hff, 16, 8'hff, 1024));
+    w.handle(2, DEPTH, 0, candidate(5, 8'hff, 16, 8'hff, 2048));
+    w.handle(3, DEPTH + 1, 0, candidate(3, 8'hff, 16, 8'hff, 2048));
+    expect_equal("weaker late: resident", w.retire(1, CAND_LATENCY + 2), 1);
+    expect_equal("weaker late: first", w.retire(2, CAND_LATENCY + DEPTH), 1);
+    expect_equal("weaker late: second", w.retire(3, CAND_LATENCY + DEPTH + 1), 1);
+    expect_equal("weaker late: dropped", w.discarded.total(), 0);
+    expect_equal("weaker late: violations", w.violations.total(), 2);
+
+    // Late candidate stronger than a live resident
+    w = new(s);
+    w.handle(0, 0, 1, candidate(20, 8'hff, 16, 8'h00, 512));
+    w.handle(1, 1, 0, candidate(5, 8'hff, 16, 8'hff, 1024));
+    w.handle(2, DEPTH, 0, candidate(9, 8'hff, 16, 8'hff, 2048));
+    expect_equal("stronger late: resident", w.retire(1, CAND_LATENCY + 1), 1);
+    expect_equal("stronger late: late", w.retire(2, CAND_LATENCY + DEPTH), 1);
+    expect_equal("stronger late: dropped", w.discarded.total(), 0);
+    expect_equal("stronger late: violations", w.violations.total(), 1);
+
     // Candidates before the first start are never compared
     w = new(s);
     w.handle(0, 0, 0, candidate(9, 8'hff, 16, 8'hff, 512));
--- a/tb/senna_spm_tb.sv
+++ b/tb/senna_spm_tb.sv
@@ -1510,7 +1510,7 @@ module senna_spm_tb;
     plan_candidate(DEPTH - 1, 0, shaped(40, 8'hff, 500, 0), 0, "R9 at the contract edge");
     plan_candidate(DEPTH, 1, shaped(50, 8'hff, 600, 0), 1, "R9 start");
     plan_candidate(2 * DEPTH, 0, shaped(40, 8'hff, 600, 0), 1, "R9 one cycle past the edge");
-    plan_candidate(2 * DEPTH + 1, 0, shaped(30, 8'hff, 600, 0), 0, "R9 compared with the late one");
+    plan_candidate(2 * DEPTH + 1, 0, shaped(30, 8'hff, 600, 0), 1, "R9 late as well, not compared");
     play();
     drain();
     read_counters();
@@ -1558,6 +1558,85 @@ module senna_spm_tb;
     ring_snapshot_read(values);
   endtask
 
+  // ===========================================================================
+  // Test: late candidates
+  // ===========================================================================
+
+  task automatic play_late_case(string name, longint violations, longint dropped);
+    play();
+    drain();
+    read_counters();
+    expect_counter(name, 13, dropped);
+    expect_counter(name, 14, violations);
+  endtask
+
+  task automatic test_late();
+    longint violations = 0;
+    longint dropped = 0;
+
+    // Late newcomer matching a live resident of higher, equal and lower quality.
+    // Were it compared, it would lose the first two and drop the third resident.
+    plan_candidate(0, 1, shaped(50, 8'h00, 0, 1700), 1, "higher resident, start");
+    plan_candidate(1, 0, shaped(60, 8'hff, 1800, 0), 1, "higher resident");
+    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 1800, 0), 1, "higher resident, late newcomer");
+    play_late_case("higher resident", ++violations, dropped);
+
+    plan_candidate(0, 1, shaped(50, 8'h00, 0, 1700), 1, "equal resident, start");
+    plan_candidate(DEPTH - 1, 0, shaped(40, 8'hff, 1900, 0), 1, "equal resident");
+    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 1900, 0), 1, "equal resident, late newcomer");
+    play_late_case("equal resident", ++violations, dropped);
+
+    plan_candidate(0, 1, shaped(50, 8'h00, 0, 1700), 1, "lower resident, start");
+    plan_candidate(16, 0, shaped(30, 8'hff, 2000, 0), 1, "lower resident");
+    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2000, 0), 1, "lower resident, late newcomer");
+    play_late_case("lower resident", ++violations, dropped);
+
+    // D - 1 after the start is compared, D and later are not
+    plan_candidate(0, 1, shaped(50, 8'hff, 2100, 0), 0, "edge, start");
+    plan_candidate(DEPTH - 1, 0, shaped(60, 8'hff, 2100, 0), 1, "edge, D - 1 after the start");
+    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2100, 0), 1, "edge, D after the start");
+    plan_candidate(DEPTH + 1, 0, shaped(70, 8'hff, 2100, 0), 1, "edge, D + 1 after the start");
+    plan_candidate(3 * DEPTH, 0, shaped(80, 8'hff, 2100, 0), 1, "edge, 3D after the start");
+    violations += 3;
+    dropped += 1;
+    play_late_case("contract edge", violations, dropped);
+
+    // A start right behind a late candidate. The new tower must see neither the
+    // late candidate nor the older resident, both stronger than its members.
+    plan_candidate(0, 1, shaped(50, 8'h00, 0, 2200), 1, "next tower, first start");
+    plan_candidate(5, 0, shaped(60, 8'hff, 2300, 0), 1, "next tower, old resident");
+    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2300, 0), 1, "next tower, late candidate");
+    plan_candidate(DEPTH + 1, 1, shaped(30, 8'hff, 2300, 0), 0, "next tower, start");
+    plan_candidate(DEPTH + 2, 0, shaped(35, 8'hff, 2300, 0), 0, "next tower, drops its start, then dropped");
+    plan_candidate(DEPTH + 3, 0, shaped(38, 8'hff, 2300, 0), 1, "next tower, drops the one ahead");
+    dropped += 2;
+    play_late_case("start after a late candidate", ++violations, dropped);
+
+    // A core reset closes the tower. Candidates more than D cycles after it and
+    // before the next start belong to no tower.
+    plan_candidate(0, 1, shaped(50, 8'hff, 2400, 0), 1, "reset, start");
+    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2400, 0), 1, "reset, late candidate");
+    play_late_case("late candidate before a core reset", ++violations, dropped);
+
+    core_reset(8.0 * ring_period_ns);
+    drain();
+    ring_wait_ready();
+    read_counters();
+    for (int n = 0; n < COUNTERS; n++)
+      expect_counter("core reset after a late candidate", n, 0);
+    violations = 0;
+    dropped = 0;
+
+    plan_candidate(0, 0, shaped(50, 8'hff, 2500, 0), 1, "after reset, no tower");
+    plan_candidate(1, 0, shaped(40, 8'hff, 2500, 0), 1, "after reset, no tower, duplicate");
+    plan_candidate(DEPTH + 2, 0, shaped(30, 8'hff, 2500, 0), 1, "after reset, no tower, D + 2 later");
+    plan_candidate(DEPTH + 3, 1, shaped(30, 8'hff, 2500, 0), 0, "after reset, start");
+    plan_candidate(DEPTH + 4, 0, shaped(40, 8'hff, 2500, 0), 1, "after reset, drops the start");
+    plan_candidate(2 * DEPTH + 3, 0, shaped(20, 8'hff, 2500, 0), 1, "after reset, late");
+    dropped += 1;
+    play_late_case("late candidate after a core reset", ++violations, dropped);
+  endtask
+
   // ===========================================================================
   // Test: registers and transfers
   // ===========================================================================
@@ -2215,6 +2294,7 @@ module senna_spm_tb;
       "workload": test_workload();
       "points":   test_points();
       "window":   test_window();
+      "late":     test_late();
       "ring":     test_ring();
       "resets":   test_resets();
       "apply":    test_apply();
