--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -1470,7 +1470,7 @@
   task automatic test_backpressure();
     int waiting;
     longint stall_edge;
-    load_case("pilots");
+    load_case("final_pilots");
     configure_case();
     arm_stream(2);
     pace_mode = PACE_FULL;
@@ -1595,7 +1595,7 @@
   task automatic test_ring_reset();
     logic [95:0] chain;
     real offset;
-    load_case("pilots");
+    load_case("final_pilots");
     configure_case();
     arm_stream(2);
     pace_mode = PACE_FULL;
@@ -1874,7 +1874,7 @@
     logic [95:0] settings;
     load_case("refresh16");
     configure_case();
-    load_case("pilots", 1'b1);
+    load_case("final_pilots", 1'b1);
     settings = case_chain();
     arm_stream(1);
     pace_mode = PACE_FULL;
@@ -1964,6 +1964,21 @@
     check_counts(3, clamps_before + clamps_low(1), clamps_before + clamps_high(1), "the refresh8 case");
   endtask
 
+  // 12: traveling pilots at every stream count, then a pilot step size outside its range
+  task automatic test_traveling();
+    int clamps_before;
+    load_case("final_traveling");
+    configure_case();
+    run_case(PACE_RANDOM, READY_RANDOM, 1);
+    check_counts(packet_total, clamps_low(1), clamps_high(1), "the traveling case");
+
+    clamps_before = clamps_seen;
+    load_case("final_slow_pilots");
+    configure_case();
+    run_case(PACE_FULL, READY_HIGH, 1);
+    check_counts(5, clamps_before + clamps_low(1), clamps_before + clamps_high(1), "the slow pilots case");
+  endtask
+
   // main
 
   initial begin
@@ -1977,6 +1992,7 @@
       "short": watchdog_edges = 80000;
       "streams": watchdog_edges = 120000;
       "broken": watchdog_edges = 80000;
+      "traveling": watchdog_edges = 80000;
       default: watchdog_edges = 60000;
     endcase
     void'($value$plusargs("watchdog=%d", watchdog_edges));
@@ -1997,6 +2013,7 @@
       "ring": test_ring();
       "corner": test_corner();
       "refresh": test_refresh();
+      "traveling": test_traveling();
       default: fail({"unknown run ", test_name});
     endcase
     if (!failed) begin
