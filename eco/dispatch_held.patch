diff -ruN base/rtl/fmu.sv work/rtl/fmu.sv
--- base/rtl/fmu.sv	2026-12-24 03:11:43.673320480 +0000
+++ work/rtl/fmu.sv	2026-12-24 03:11:43.826047513 +0000
@@ -60,6 +60,7 @@
   logic        flush_request;
   logic        flush_take;
   logic        pipe_empty;
+  logic        dispatch_held;
   logic [6:0][31:0] snapshots;
 
   logic [PQ_PAIRS-1:0][LANES-1:0][1:0]               pq_op;
@@ -215,6 +216,7 @@
     .snapshot_clear(snapshot_clear),
     .axi_phase(axi_phase),
     .axi_hold(axi_hold),
+    .dispatch_held(dispatch_held),
     .snapshots(snapshots)
   );
 
@@ -256,6 +258,7 @@
     .intake_held(intake_held),
     .s3_waiting(s3_waiting),
     .pipe_empty(pipe_empty),
+    .dispatch_held(dispatch_held),
     .snapshots(snapshots)
   );
 
diff -ruN base/rtl/fmu_axi_slave.sv work/rtl/fmu_axi_slave.sv
--- base/rtl/fmu_axi_slave.sv	2026-12-24 03:11:43.671635476 +0000
+++ work/rtl/fmu_axi_slave.sv	2026-12-24 03:11:43.825880169 +0000
@@ -40,6 +40,7 @@
   input  logic             intake_held,
   input  logic             s3_waiting,
   input  logic             pipe_empty,
+  input  logic             dispatch_held,
   input  logic [6:0][31:0] snapshots
 );
 
@@ -186,7 +187,7 @@
       INDEX_CTRL: read_value = {31'd0, merge_enable};
       INDEX_DEPTH_TOL: read_value = {16'd0, depth_tol};
       INDEX_IDLE_TIMEOUT: read_value = {16'd0, idle_timeout};
-      INDEX_STATUS: read_value = {5'd0, pipe_empty, s3_waiting, intake_held, 15'd0, ring_count};
+      INDEX_STATUS: read_value = {4'd0, dispatch_held, pipe_empty, s3_waiting, intake_held, 15'd0, ring_count};
       INDEX_SNAPSHOT: read_value = 32'd0;
       INDEX_COUNTERS + 10'd0: read_value = snapshots[0];
       INDEX_COUNTERS + 10'd1: read_value = snapshots[1];
diff -ruN base/rtl/fmu_counters.sv work/rtl/fmu_counters.sv
--- base/rtl/fmu_counters.sv	2026-12-24 03:11:43.671927854 +0000
+++ work/rtl/fmu_counters.sv	2026-12-24 03:11:43.825610976 +0000
@@ -18,6 +18,7 @@
   input  logic             snapshot_clear,
   input  logic             axi_phase,
   input  logic             axi_hold,
+  output logic             dispatch_held,
   output logic [6:0][31:0] snapshots
 );
 
@@ -56,6 +57,11 @@
     end
   end
 
+  // Dispatch held back in this core cycle or in the one before, for STATUS
+  // The term of this cycle is the stall register's next value, low while the
+  // block is in reset.
+  assign dispatch_held = dispatch_stall | (~rst & disp_valid & ~disp_ready);
+
   // Collect increments
   assign increments[QUADS_IN] = ev_quads_in;
   assign increments[INVOCATIONS_OUT] = records_out;
