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
diff -ruN base/tb/fmu_ref_model.sv work/tb/fmu_ref_model.sv
--- base/tb/fmu_ref_model.sv	2026-12-24 03:11:43.673486030 +0000
+++ work/tb/fmu_ref_model.sv	2026-12-24 03:20:50.738991709 +0000
@@ -233,6 +233,29 @@
     return !difference[23] && (difference >= 24'd2);
   endfunction
 
+  // STATUS bit 27 (dispatch held) as a read sees it
+  class fmu_held_model;
+    bit earlier;
+    bit latest;
+
+    function new();
+      earlier = 0;
+      latest = 0;
+    endfunction
+
+    // Take one core cycle of the dispatch port. A cycle that ends on an edge
+    // at which the block reset acts counts as not held.
+    function void step(bit offered, bit ready, bit logic_reset);
+      earlier = latest;
+      latest = offered && !ready && !logic_reset;
+    endfunction
+
+    // Bit 27 of a read taken on the edge that ends the latest cycle
+    function bit read_value();
+      return earlier || latest;
+    endfunction
+  endclass
+
   class fmu_ref_model;
 
     slot_t     slots[$];
diff -ruN base/tb/fmu_tb.sv work/tb/fmu_tb.sv
--- base/tb/fmu_tb.sv	2026-12-24 03:11:43.674058722 +0000
+++ work/tb/fmu_tb.sv	2026-12-24 05:22:51.009147822 +0000
@@ -51,6 +51,14 @@
   // Internal quad lanes, which set the throughput figure and the timing rules
   localparam int LANES = fmu_pkg::LANES;
 
+  // Rules for disp_ready
+  localparam int READY_RANDOM = 0;
+  localparam int READY_PHASE_HIGH = 1;
+  localparam int READY_PHASE_LOW = 2;
+  localparam int READY_REFUSE_NEW = 3;
+  localparam int READY_PATTERN = 4;
+  localparam int READY_WINDOW = 5;
+
   // Ports
   logic         clk = 1'b0;
   logic         rst_n;
@@ -238,6 +246,16 @@
 
   // Dispatch driver
   int disp_percent;
+  int ready_rule;
+  int ready_hold_until;
+  int ready_period;
+  int ready_low;
+  int ready_from;
+  int ready_to;
+
+  // Scan shift, inclusive cycle range with scan_en high
+  int scan_from;
+  int scan_to;
 
   // Configuration registers as written
   bit [31:0] reg_ctrl;
@@ -271,6 +289,7 @@
 
   // Model and records, indexed by allocation since reset
   fmu_ref_model model;
+  fmu_held_model held_model;
   int         rec_intake[$];
   int         rec_enter[$];
   int         rec_group[$];
@@ -292,6 +311,8 @@
   int hist_backpressure[HISTORY];
   int hist_hold[HISTORY];
   bit hist_busy[HISTORY];
+  bit hist_offered[HISTORY];
+  bit hist_held[HISTORY];
   int outstanding_quads;
   int records_total;
   int backpressure_total;
@@ -351,6 +372,7 @@
   int flush_dispatched[$];
   int flush_closed_by[int];
   bit status_pipe_empty;
+  bit status_dispatch_held;
 
   // AXI4-Lite master
 
@@ -879,6 +901,12 @@
     splits_uncertain = 0;
   endfunction
 
+  // Cycles of a scan shift, and those after it until the resets held through
+  // it reach the logic. The ports carry no function then.
+  function automatic bit scan_quiet(int c);
+    return c >= scan_from && c <= scan_to + RESET_STAGES + 1;
+  endfunction
+
   // Logic held in reset at the edge that ends this cycle
   function automatic bit logic_in_reset(int edge_cycle);
     if (edge_cycle - RESET_STAGES < 0)
@@ -1033,11 +1061,26 @@
   endfunction
 
   function void drive_dispatch();
+    bit new_beat;
+
     // Take nothing before the power-up reset has reached the logic
-    if (cycle <= RESET_STAGES || (logic_in_reset(cycle) && !logic_in_reset(cycle - 1)))
+    if (cycle <= RESET_STAGES || (logic_in_reset(cycle) && !logic_in_reset(cycle - 1)) || scan_quiet(cycle)) begin
+      disp_ready = 1'b0;
+      return;
+    end
+
+    // Apply the rule of the run
+    new_beat = s_disp_valid === 1'b1 && !(prev_disp_valid === 1'b1 && !prev_disp_ready);
+    case (ready_rule)
+      READY_PHASE_HIGH: disp_ready = s_axi_phase === 1'b1;
+      READY_PHASE_LOW: disp_ready = s_axi_phase !== 1'b1;
+      READY_REFUSE_NEW: disp_ready = !new_beat;
+      READY_PATTERN: disp_ready = cycle % ready_period >= ready_low;
+      READY_WINDOW: disp_ready = cycle >= ready_from && cycle <= ready_to;
+      default: disp_ready = port_rng.chance(disp_percent);
+    endcase
+    if (cycle < ready_hold_until)
       disp_ready = 1'b0;
-    else
-      disp_ready = port_rng.chance(disp_percent);
   endfunction
 
   function void abandon_axi();
@@ -1336,6 +1379,10 @@
           REG_SNAPSHOT: begin
             read_expect_mask = '1;
           end
+          REG_STATUS: begin
+            read_expect_mask[27] = 1'b1;
+            read_expect_data[27] = held_model.read_value();
+          end
           default: begin
           end
         endcase
@@ -1466,7 +1513,7 @@
 
     // Check once the power-up reset has reached the logic
     axi_must_low = logic_in_reset(cycle - 1) || !aresetn_prev || axi_release_edges < 2;
-    if (cycle >= RESET_STAGES)
+    if (cycle >= RESET_STAGES && !scan_quiet(cycle))
       check_ports();
 
     // Drive
@@ -1474,8 +1521,13 @@
     drive_intake();
     drive_dispatch();
     drive_axi();
-    scan_en = 1'b0;
-    scan_in = '0;
+    scan_en = cycle >= scan_from && cycle <= scan_to;
+    scan_in = scan_en ? 8'(port_rng.next()) : 8'd0;
+
+    // Follow the dispatch port for STATUS bit 27
+    hist_offered[cycle] = s_disp_valid === 1'b1 && !scan_quiet(cycle);
+    held_model.step(hist_offered[cycle], disp_ready, logic_in_reset(cycle));
+    hist_held[cycle] = held_model.latest;
 
     // Take handshakes of this cycle
     if (logic_in_reset(cycle) && !logic_in_reset(cycle - 1)) begin
@@ -1502,8 +1554,14 @@
       reg_depth_tol = '0;
       reg_idle_timeout = '0;
     end
-    take_axi();
-    count_cycle();
+    if (scan_quiet(cycle)) begin
+      axi_edge_pending = 0;
+      b_pending = 0;
+      r_pending = 0;
+    end else begin
+      take_axi();
+      count_cycle();
+    end
     if (!logic_in_reset(cycle) && logic_in_reset(cycle - 1)) begin
       reset_release_cycle = cycle;
       first_accept_after_reset = -1;
@@ -1770,7 +1828,8 @@
       intake_held = value[24];
       merge_waiting = value[25];
       status_pipe_empty = value[26];
-      if ((value & ~32'h0700_01FF) != 0)
+      status_dispatch_held = value[27];
+      if ((value & ~32'h0F00_01FF) != 0)
         fail($sformatf("STATUS reserved bits set: %08h", value));
     endtask
 
@@ -4419,7 +4478,9 @@
 
   endclass
 
+  `include "fmu_tb_queue.svh"
   `include "fmu_tb_flush.svh"
+  `include "fmu_tb_held.svh"
 
   fmu_tb_runs runs;
 
@@ -4491,11 +4552,20 @@
     lanes_valid_total = 0;
     first_accept_after_reset = -1;
     disp_percent = 100;
+    ready_rule = READY_RANDOM;
+    ready_hold_until = 0;
+    ready_period = 2;
+    ready_low = 1;
+    ready_from = 0;
+    ready_to = 0;
+    scan_from = -100;
+    scan_to = -100;
     reg_ctrl = 32'h1;
     reg_depth_tol = '0;
     reg_idle_timeout = '0;
 
     model = new();
+    held_model = new();
     attached = 0;
     record_base = 0;
     alloc_run = -1;
@@ -4511,6 +4581,8 @@
       hist_backpressure[c] = 0;
       hist_hold[c] = 0;
       hist_busy[c] = 0;
+      hist_offered[c] = 0;
+      hist_held[c] = 0;
     end
     clear_counts();
     snap_valid_quads = 0;
@@ -4591,6 +4663,7 @@
       "axi": runs.test_axi();
       "reset": runs.test_reset();
       "flush": start_flush_test();
+      "dispatch_held": start_held_test();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
diff -ruN base/tb/fmu_tb_flush.svh work/tb/fmu_tb_flush.svh
--- base/tb/fmu_tb_flush.svh	2026-12-24 03:11:43.674377729 +0000
+++ work/tb/fmu_tb_flush.svh	2026-12-24 05:22:51.011376303 +0000
@@ -4,6 +4,10 @@
   // that it closes, with dispatch ready and nothing ahead in the ring
   localparam int FLUSH_TO_DISPATCH = 5;
 
+  // First slot that no flush may close in the model, or -1. A case that
+  // decides such slots from the records sets it.
+  int flush_late_from = -1;
+
   // Follow a CTRL write: give the new merge_enable to the runs that leave the
   // merge stage after this edge, and put a flush in stream order. A run whose
   // group was taken at cycle c as run o reaches the merge stage at cycle
@@ -59,6 +63,8 @@
     for (int id = 0; id < rec_enter.size(); id++)
       if (rec_enter[id] + skid_cycles(rec_intake[id]) <= write_at - 2)
         first_late = id + 1;
+    if (flush_late_from >= 0 && first_late > flush_late_from)
+      first_late = flush_late_from;
     model.flush(first_late, closed);
     foreach (closed[i])
       flush_closed_by[closed[i]] = index;
@@ -972,6 +978,148 @@
       end
     endtask
 
+    // A second flush request taken in the very cycle in which a waiting flush
+    // acts. The ring is full, a run of LANES quads waits at the merge stage
+    // with one flush waiting, and runs of one quad wait behind it up to the
+    // skid buffer, so that rast_ready is low until the edge at which the
+    // stage passes. Dispatch restarts so that the stage passes 1 cycle after,
+    // in, and 1 cycle before the cycle in which the second request is taken.
+    // The run behind must be closed by the second flush unless its request
+    // was taken before the pass.
+    task case_take_at_pass();
+      bit [23:0] prim;
+      bit [60:0] key;
+      bit [8:0] waiting_positions[$];
+      bit [8:0] behind_position;
+      int deltas[$] = '{1, 0, -1};
+      int pass_delay;
+      int first_id;
+      int behind_id;
+      int start;
+      int restart;
+      int ids[2];
+      bit [1:0] resp;
+      int second_at;
+      int pass_at;
+      bit closes;
+      int trial;
+      int behind;
+      int reached;
+      int request_at;
+      pass_delay = 2;
+      reached = 0;
+      trial = 0;
+      while (1) begin
+        prim = begin_case($sformatf("waiting run planned to pass %0d cycles after a second flush request is taken",
+                                    trial < deltas.size() ? deltas[trial] : 0));
+        key = rand_key();
+        fill_ring(prim, key);
+        wait_model_idle_lanes();
+        first_id = model.slots.size();
+        behind_id = first_id + LANES;
+        flush_late_from = behind_id;
+
+        // Offer the waiting run, then runs of one quad until intake holds one
+        clear_stage();
+        fill_next = (fill_next + 3) & ~3;
+        waiting_positions.delete();
+        for (int lane = 0; lane < LANES; lane++) begin
+          stage[lane] = fill_quad(prim, key);
+          waiting_positions.push_back(position_of(stage[lane]));
+        end
+        push_group(0);
+        clear_stage();
+        fill_next = (fill_next + 3) & ~3;
+        stage[0] = fill_quad(prim, key);
+        behind_position = position_of(stage[0]);
+        push_group(0);
+        wait_intake_done();
+        behind = 1;
+        while (s_rast_ready !== 1'b0 && behind < 8) begin
+          clear_stage();
+          fill_next = (fill_next + 3) & ~3;
+          stage[0] = fill_quad(prim, key);
+          push_group(0);
+          behind++;
+          wait_cycles(3);
+        end
+        wait_cycles(12);
+        if (s_rast_ready !== 1'b0)
+          fail("bench fault: rast_ready high while the run at the merge stage waits");
+        $display("[%0d] flush: %0d runs of one quad behind the waiting run", cycle, behind);
+
+        // Write two flushes 4 cycles apart, the second taken on the edge of
+        // cycle start + 8, and restart dispatch so that the stage passes delta
+        // cycles after its request is taken
+        wait_axi_idle_edge();
+        start = cycle + 2;
+        while (start + 9 - pass_delay - 1 < cycle + 2)
+          start += 2;
+        request_at = start + 9;
+        restart = request_at - pass_delay + (trial < deltas.size() ? deltas[trial] : 0);
+        ready_rule = READY_RANDOM;
+        disp_percent = 100;
+        ready_hold_until = restart;
+        write_overlap = 1;
+        while (cycle < start)
+          @(posedge clk);
+        for (int k = 0; k < 2; k++)
+          ids[k] = axi_queue_write(REG_CTRL, flush_value(1));
+        for (int k = 0; k < 2; k++) begin
+          axi_wait_write(ids[k], resp);
+          if (resp != RESP_OKAY || write_edge[ids[k]] != request_at - 5 + 4 * k)
+            fail($sformatf("bench fault: flush write %0d answered %b at cycle %0d, planned for %0d", k, resp,
+                           write_edge[ids[k]], request_at - 5 + 4 * k));
+        end
+        write_overlap = 0;
+        second_at = write_edge[ids[1]];
+
+        // The stage passes at the edge after which rast_ready is high
+        wait_cycles(4);
+        pass_at = -1;
+        for (int t = restart + 1; t <= cycle && pass_at < 0; t++)
+          if (hist_hold[t] == hist_hold[t - 1])
+            pass_at = t - 1;
+        if (pass_at < restart)
+          fail($sformatf("bench fault: merge stage passed at cycle %0d, dispatch restarted at %0d", pass_at, restart));
+        pass_delay = pass_at - restart;
+        closes = second_at + 1 >= pass_at;
+        if (second_at + 1 == pass_at)
+          reached++;
+        $display("[%0d] flush: dispatch from cycle %0d, merge stage passed in cycle %0d, second request taken in %0d",
+                 cycle, restart, pass_at, second_at + 1);
+
+        // Let every record ahead of the run behind leave
+        wait_cycles(20);
+        while (attached < behind_id && cycle < pass_at + 600)
+          @(posedge clk);
+        wait_cycles(20);
+        foreach (waiting_positions[i])
+          expect_closed(prim, waiting_positions[i][8], waiting_positions[i][3:0], waiting_positions[i][7:4], 1,
+                        "slot of the waiting run");
+        expect_closed(prim, behind_position[8], behind_position[3:0], behind_position[7:4], closes,
+                      $sformatf("slot of the run behind, second request taken %0d cycles from the pass", second_at + 1 - pass_at));
+        ready_hold_until = 0;
+        drain();
+        flush_late_from = -1;
+
+        // Repeat at the measured delay until a trial meets the pass
+        trial++;
+        if (trial >= deltas.size() && reached > 0)
+          break;
+        if (trial >= deltas.size() + 3) begin
+          fail("no trial took the second request in the cycle in which the waiting flush acted");
+          break;
+        end
+      end
+    endtask
+
+    // Wait until every accepted lane has reached the model
+    task wait_model_idle_lanes();
+      while (lane_q.size() > 0)
+        @(posedge clk);
+    endtask
+
     // Strips with a flush every few hundred cycles
     task case_workload();
       bit [23:0] prim;
@@ -1039,6 +1187,7 @@
       case_reset();
       case_axi_reset();
       case_workload();
+      case_take_at_pass();
       finish_test();
     endtask
 
@@ -1058,7 +1207,9 @@
     then_test = "";
     $display("[%0d] run %s follows", cycle, name);
     case (name)
+      "write_queue": start_write_queue_test();
       "flush": start_flush_test();
+      "dispatch_held": start_held_test();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN base/tb/fmu_tb_held.svh work/tb/fmu_tb_held.svh
--- base/tb/fmu_tb_held.svh	1970-01-01 00:00:00.000000000 +0000
+++ work/tb/fmu_tb_held.svh	2026-12-24 04:11:21.414403043 +0000
@@ -0,0 +1,423 @@
+// Dispatch-held status runs
+
+  class fmu_tb_held_runs extends fmu_tb_flush_runs;
+
+    bit [23:0] held_prim;
+    bit [60:0] held_key;
+
+    function new();
+      super.new();
+      held_prim = 24'h500000;
+      held_key = 61'h0;
+    endfunction
+
+    // Start a case with a fresh block of primitive IDs
+    function bit [23:0] begin_held(string name);
+      held_prim = held_prim + 24'h100;
+      held_key = rand_key();
+      $display("[%0d] held: %s", cycle, name);
+      return held_prim;
+    endfunction
+
+    // Bit 27 as the two core cycles of a read's clk_axi period give it
+    function bit held_in_period(int read_at);
+      return hist_held[read_at - 1] || hist_held[read_at];
+    endfunction
+
+    // A beat was offered in both core cycles of the period
+    function bit offered_in_period(int read_at);
+      return hist_offered[read_at - 1] && hist_offered[read_at];
+    endfunction
+
+    // Read STATUS; returns the edge that took the read and bit 27
+    task read_held(output int read_at, output bit value, input int delay = 0);
+      int id;
+      bit [31:0] data;
+      bit [1:0] resp;
+      id = axi_queue_read(REG_STATUS, delay);
+      axi_wait_read(id, data, resp);
+      read_at = read_edge.exists(id) ? read_edge[id] : -1;
+      value = data[27];
+      if (resp != RESP_OKAY)
+        fail($sformatf("STATUS read answered %b", resp));
+    endtask
+
+    // Queue groups of four full quads on four banks, one primitive a group
+    function void push_full_groups(bit [23:0] prim, int count);
+      for (int g = 0; g < count; g++) begin
+        clear_stage();
+        for (int lane = 0; lane < GROUP_LANES; lane++)
+          stage[lane] = make_quad(g[0], 2 * (g % 8) + lane % 2, 2 * ((g / 8) % 8) + lane / 2, 16'hFFFF,
+                                  24'h200000, 24'h200000, prim + 24'(g), held_key);
+        push_group(0);
+      end
+    endfunction
+
+    // Read STATUS until every queued record has left, and check each read
+    // against the held cycles of its period. Returns the reads that found a
+    // beat offered in both cycles, and how many reads were high and low. A
+    // read waits 0 to max_delay clk_axi cycles before its valid rises, so that
+    // reads do not keep one place in a pattern of ready.
+    task read_while_busy(string what, bit offered_means_high, int max_delay, output int offered_reads, output int high,
+                         output int low);
+      int read_at;
+      bit value;
+      offered_reads = 0;
+      high = 0;
+      low = 0;
+      while (intake_q.size() > 0 || offering || !model_idle()) begin
+        read_held(read_at, value, rand_range(0, max_delay));
+        if (value)
+          high++;
+        else
+          low++;
+        if (value != held_in_period(read_at))
+          fail($sformatf("%s: STATUS read on the edge of cycle %0d has bit 27 %0d, held in cycles %0d and %0d: %0d %0d",
+                         what, read_at, value, read_at - 1, read_at, hist_held[read_at - 1], hist_held[read_at]));
+        if (offered_in_period(read_at)) begin
+          offered_reads++;
+          if (offered_means_high && !value)
+            fail($sformatf("%s: STATUS read on the edge of cycle %0d has bit 27 low with a beat offered in both cycles",
+                           what, read_at));
+        end
+      end
+    endtask
+
+    // One held core cycle, from 3 cycles before to 2 cycles after the read edge
+    task case_single_hold();
+      bit [23:0] prim;
+      bit [31:0] no_writes[$];
+      int edges[$];
+      int read_at;
+      bit [31:0] status;
+      int holds;
+      int hold_at;
+      bit expected;
+      prim = begin_held("dispatch held for one core cycle, 3 cycles before to 2 after a STATUS read");
+      ready_rule = READY_REFUSE_NEW;
+      for (int offset = -3; offset <= 2; offset++) begin
+        // Offer a lone full quad whose beat appears 9 cycles after intake
+        clear_stage();
+        stage[0] = make_quad(1'b0, 2, 2, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'(offset + 3), held_key);
+        plan_staged(offset - LATENCY_LIMIT);
+        schedule(no_writes, 0, edges, read_at, status);
+        wait_cycles(12);
+
+        // Find the held cycle
+        holds = 0;
+        hold_at = -1;
+        for (int c = read_at - 14; c <= read_at + 8; c++)
+          if (hist_held[c]) begin
+            holds++;
+            hold_at = c;
+          end
+        if (holds != 1 || hold_at != read_at + offset)
+          fail($sformatf("bench fault: %0d held cycles, the last in cycle %0d, planned for cycle %0d", holds, hold_at, read_at + offset));
+
+        expected = offset == -1 || offset == 0;
+        if (status[27] != expected)
+          fail($sformatf("dispatch held only in cycle %0d (axi_phase %0d), STATUS read on the edge of cycle %0d: bit 27 %0d, expected %0d",
+                         hold_at, offset % 2 == 0, read_at, status[27], expected));
+        else
+          $display("[%0d] held: one held cycle %0d cycles from the read, bit 27 %0d", cycle, offset, status[27]);
+      end
+      ready_rule = READY_RANDOM;
+      disp_percent = 100;
+    endtask
+
+    // A dispatcher that is ready in one phase of axi_phase only
+    task case_phase_ready(bit phase);
+      bit [23:0] prim;
+      int offered_reads;
+      int high;
+      int low;
+      prim = begin_held($sformatf("dispatch ready only in cycles with axi_phase %0d, 100 full groups", phase));
+      ready_rule = phase ? READY_PHASE_HIGH : READY_PHASE_LOW;
+      push_full_groups(prim, 100);
+      read_while_busy("ready in one phase", 1, 0, offered_reads, high, low);
+      $display("[%0d] held: %0d reads with a beat offered in both cycles, %0d high and %0d low in all", cycle, offered_reads, high, low);
+      if (offered_reads < 40)
+        fail($sformatf("ready in one phase: only %0d reads found a beat offered in both cycles", offered_reads));
+      ready_rule = READY_RANDOM;
+      disp_percent = 100;
+    endtask
+
+    // Dispatch held for 300 cycles, then drained
+    task case_long_hold();
+      bit [23:0] prim;
+      int read_at;
+      bit value;
+      int reads;
+      prim = begin_held("dispatch held for 300 cycles with records waiting");
+      disp_percent = 0;
+      push_full_groups(prim, 8);
+      wait_intake_done();
+      wait_cycles(20);
+      reads = 0;
+      repeat (40) begin
+        read_held(read_at, value);
+        reads++;
+        if (!offered_in_period(read_at) || !value)
+          fail($sformatf("long hold: STATUS read on the edge of cycle %0d has bit 27 %0d, beat offered %0d",
+                         read_at, value, offered_in_period(read_at)));
+      end
+      disp_percent = 100;
+      wait_model_idle();
+
+      // Drained, so the bit must read low
+      repeat (6) begin
+        read_held(read_at, value);
+        reads++;
+        if (value)
+          fail($sformatf("long hold: STATUS read on the edge of cycle %0d has bit 27 high after the records left", read_at));
+      end
+      $display("[%0d] held: %0d reads in and after a long hold", cycle, reads);
+    endtask
+
+    // Ready low in 1 of every 3 cycles, then in 2 of every 5
+    task case_alternating();
+      bit [23:0] prim;
+      int periods[2] = '{3, 5};
+      int lows[2] = '{1, 2};
+      int offered_reads;
+      int high;
+      int low;
+      for (int k = 0; k < 2; k++) begin
+        prim = begin_held($sformatf("dispatch ready low in %0d of every %0d cycles, 100 full groups", lows[k], periods[k]));
+        ready_rule = READY_PATTERN;
+        ready_period = periods[k];
+        ready_low = lows[k];
+        push_full_groups(prim, 100);
+        read_while_busy("alternating ready", 0, 2, offered_reads, high, low);
+        $display("[%0d] held: %0d reads high and %0d low", cycle, high, low);
+        if (high < 5 || low < 5)
+          fail($sformatf("alternating ready: %0d reads high and %0d low, the pattern should give both", high, low));
+      end
+      ready_rule = READY_RANDOM;
+      disp_percent = 100;
+    endtask
+
+    // No record offered, with dispatch ready, not ready and ready in one phase
+    task case_idle();
+      int read_at;
+      bit value;
+      int percents[3] = '{0, 100, 50};
+      void'(begin_held("idle dispatch port"));
+      wait_model_idle();
+      for (int k = 0; k < 4; k++) begin
+        if (k < 3) begin
+          ready_rule = READY_RANDOM;
+          disp_percent = percents[k];
+        end else begin
+          ready_rule = READY_PHASE_HIGH;
+        end
+        repeat (8) begin
+          read_held(read_at, value);
+          if (value || hist_offered[read_at - 1] || hist_offered[read_at])
+            fail($sformatf("idle dispatch: STATUS read on the edge of cycle %0d has bit 27 %0d", read_at, value));
+        end
+      end
+      $display("[%0d] held: 32 reads with nothing offered", cycle);
+      ready_rule = READY_RANDOM;
+      disp_percent = 100;
+    endtask
+
+    // Hold a beat at the port, then wait for a clk_axi edge with the AXI4-Lite
+    // channels idle; returns the cycle in which the next read is queued
+    task hold_beat_and_align(bit [23:0] prim, int groups, output int start);
+      ready_rule = READY_RANDOM;
+      disp_percent = 0;
+      push_full_groups(prim, groups);
+      wait_intake_done();
+      wait_cycles(LATENCY_LIMIT + 6);
+      if (s_disp_valid !== 1'b1)
+        fail("bench fault: no beat waits at the dispatch port");
+      wait_axi_idle_edge();
+      start = cycle + 2;
+    endtask
+
+    // rst_n with a beat held, its first edge from 2 cycles after to 2 cycles
+    // before a STATUS read, alone or with axi_aresetn inside it. A read is
+    // queued after that one and a third after it.
+    task case_reset(bit with_axi);
+      bit [23:0] prim;
+      int start;
+      int read_at;
+      int reset_at;
+      int ids[3];
+      bit [31:0] data;
+      bit [1:0] resp;
+      bit value;
+      string resets;
+      resets = with_axi ? "rst_n and axi_aresetn" : "rst_n alone";
+      for (int offset = -2; offset <= 2; offset++) begin
+        prim = begin_held($sformatf("%s, rst_n first sampled low at edge L, beat held, STATUS read on edge L + (%0d)",
+                                    resets, offset));
+        hold_beat_and_align(prim, 1, start);
+        read_at = start + 4;
+        reset_at = read_at - offset;
+        rst_from = reset_at;
+        rst_to = reset_at + 3;
+
+        // axi_aresetn changes only after a clk_axi edge, or while rst_n holds the logic
+        if (with_axi) begin
+          aresetn_from = reset_at + (offset % 2 != 0 ? 0 : 1);
+          aresetn_to = aresetn_from + 1;
+        end
+        while (cycle < start)
+          @(posedge clk);
+        for (int k = 0; k < 3; k++)
+          ids[k] = axi_queue_read(REG_STATUS);
+
+        // Check the read before the reset, then the two after it
+        for (int k = 0; k < 3; k++) begin
+          axi_wait_read(ids[k], data, resp);
+          if (k == 0) begin
+            if (read_edge.exists(ids[k]) && read_edge[ids[k]] != read_at)
+              fail($sformatf("bench fault: read taken at cycle %0d, planned for %0d", read_edge[ids[k]], read_at));
+            if (resp == RESP_ABANDONED) begin
+              if (!with_axi || read_at + 2 <= aresetn_from)
+                fail($sformatf("STATUS read on the edge of cycle %0d abandoned without axi_aresetn", read_at));
+              $display("[%0d] held: read planned for the edge of cycle %0d abandoned by axi_aresetn from cycle %0d", cycle,
+                       read_at, aresetn_from);
+            end else if (data[27] != 1'b1) begin
+              fail($sformatf("rst_n first sampled low at edge %0d, beat held: STATUS read on the edge of cycle %0d has bit 27 low",
+                             reset_at, read_at));
+            end
+          end else begin
+            if (resp != RESP_OKAY || data[27] != 1'b0)
+              fail($sformatf("STATUS read %0d after rst_n at edge %0d, taken at cycle %0d: response %b bit 27 %0d",
+                             k, reset_at, read_edge.exists(ids[k]) ? read_edge[ids[k]] : -1, resp, data[27]));
+          end
+        end
+        $display("[%0d] held: rst_n at edge %0d, reads taken at cycles %0d, %0d and %0d", cycle, reset_at,
+                 read_edge.exists(ids[0]) ? read_edge[ids[0]] : -1, read_edge[ids[1]], read_edge[ids[2]]);
+
+        // A record held back after the reset sets the bit again
+        push_full_groups(prim + 24'h80, 1);
+        wait_intake_done();
+        wait_cycles(LATENCY_LIMIT + 6);
+        read_held(read_at, value);
+        if (!value)
+          fail($sformatf("STATUS read on the edge of cycle %0d has bit 27 low with a beat held after the reset", read_at));
+        disp_percent = 100;
+        wait_model_idle();
+      end
+    endtask
+
+    // rst_n first sampled low two cycles before a STATUS read, with dispatch
+    // ready only in the cycle before the read. The next beat is held only in
+    // the read's own cycle, which ends on the edge at which the reset acts.
+    task case_reset_new_beat();
+      bit [23:0] prim;
+      int start;
+      int read_at;
+      int reset_at;
+      int id;
+      bit [31:0] data;
+      bit [1:0] resp;
+      prim = begin_held("rst_n two cycles before a STATUS read, a new beat held only in the read's cycle");
+      hold_beat_and_align(prim, 4, start);
+      read_at = start + 4;
+      reset_at = read_at - 2;
+      rst_from = reset_at;
+      rst_to = reset_at + 3;
+      ready_rule = READY_WINDOW;
+      ready_from = reset_at + 1;
+      ready_to = reset_at + 1;
+      while (cycle < start)
+        @(posedge clk);
+      id = axi_queue_read(REG_STATUS);
+      axi_wait_read(id, data, resp);
+      if (!(hist_offered[read_at - 1] && hist_offered[read_at] && !hist_held[read_at - 1]))
+        fail($sformatf("bench fault: beat offered %0d %0d and held %0d in cycles %0d and %0d", hist_offered[read_at - 1],
+                       hist_offered[read_at], hist_held[read_at - 1], read_at - 1, read_at));
+      if (resp != RESP_OKAY || data[27] != 1'b0)
+        fail($sformatf("rst_n first sampled low at edge %0d, beat held only in cycle %0d: STATUS read at %0d answered %b with bit 27 %0d",
+                       reset_at, read_at, read_edge[id], resp, data[27]));
+      else
+        $display("[%0d] held: read on the edge at which the reset acts has bit 27 low", cycle);
+      ready_rule = READY_RANDOM;
+      disp_percent = 100;
+      wait_model_idle();
+    endtask
+
+    // Scan shift of 100 cycles with both resets asserted and a beat held, then
+    // both resets held for their minimum lengths and functional operation
+    task case_scan();
+      bit [23:0] prim;
+      int start;
+      int read_at;
+      bit value;
+      int occupancy;
+      bit intake_held;
+      bit merge_waiting;
+      prim = begin_held("scan shift with both resets asserted, then functional operation");
+      hold_beat_and_align(prim, 1, start);
+      rst_from = start - 1;
+      rst_to = HISTORY;
+      aresetn_from = start - 1;
+      aresetn_to = HISTORY;
+      scan_from = start + RESET_STAGES + 2;
+      scan_to = scan_from + 99;
+      rst_to = scan_to + 4;
+      aresetn_to = scan_to + 2;
+      while (cycle <= rst_to + RESET_STAGES || axi_release_edges < 2)
+        @(posedge clk);
+      $display("[%0d] held: scan_en high in cycles %0d to %0d, resets released after cycles %0d and %0d", cycle,
+               scan_from, scan_to, aresetn_to, rst_to);
+
+      // Expect reset values, then a held beat and an idle port
+      expect_read(REG_CTRL, 32'h1);
+      expect_read(REG_DEPTH_TOL, 32'h0);
+      expect_read(REG_IDLE_TIMEOUT, 32'h0);
+      read_status(occupancy, intake_held, merge_waiting);
+      if (occupancy != 0 || intake_held || merge_waiting || !status_pipe_empty || status_dispatch_held)
+        fail($sformatf("STATUS after scan shift and reset: occupancy %0d held %0d waiting %0d pipe_empty %0d dispatch_held %0d",
+                       occupancy, intake_held, merge_waiting, status_pipe_empty, status_dispatch_held));
+      axi_write(REG_SNAPSHOT, 32'h1);
+      for (bit [11:0] a = REG_QUADS_IN; a <= REG_DISPATCH_STALLS; a += 12'h4)
+        expect_read(a, 32'h0);
+      push_full_groups(prim + 24'h80, 2);
+      wait_intake_done();
+      wait_cycles(LATENCY_LIMIT + 6);
+      read_held(read_at, value);
+      if (!value)
+        fail($sformatf("STATUS read on the edge of cycle %0d has bit 27 low with a beat held after scan shift", read_at));
+      disp_percent = 100;
+      wait_model_idle();
+      read_held(read_at, value);
+      if (value)
+        fail($sformatf("STATUS read on the edge of cycle %0d has bit 27 high with nothing offered after scan shift", read_at));
+      scan_from = -100;
+      scan_to = -100;
+    endtask
+
+    task test_held();
+      expect_merges = 0;
+      exact_bank_stalls = 0;
+      ring_stall_rule = 0;
+      disp_percent = 100;
+      set_config(1'b1, 16'd0, 16'd0);
+      case_idle();
+      case_single_hold();
+      case_phase_ready(1'b1);
+      case_phase_ready(1'b0);
+      case_long_hold();
+      case_alternating();
+      case_reset(1'b0);
+      case_reset(1'b1);
+      case_reset_new_beat();
+      case_scan();
+      case_idle();
+      finish_test();
+    endtask
+
+  endclass
+
+  fmu_tb_held_runs held_runs;
+
+  task start_held_test();
+    held_runs = new();
+    held_runs.test_held();
+  endtask
diff -ruN base/tb/fmu_tb_queue.svh work/tb/fmu_tb_queue.svh
--- base/tb/fmu_tb_queue.svh	1970-01-01 00:00:00.000000000 +0000
+++ work/tb/fmu_tb_queue.svh	2026-12-24 05:22:51.012299912 +0000
@@ -0,0 +1,92 @@
+// Write queue runs
+
+  class fmu_tb_queue_runs extends fmu_tb_runs;
+
+    // Rows of open slots, 16 quads a row
+    localparam int QUEUE_ROWS = 10;
+
+    function new();
+      super.new();
+    endfunction
+
+    // Read RING_STALLS through a snapshot
+    task read_ring_stalls(output bit [31:0] value);
+      axi_write(REG_SNAPSHOT, 32'h1);
+      axi_read(REG_RING_STALLS, value);
+    endtask
+
+    // Fill every pending-buffer write queue to its nearly-full level.
+    // Quads j, j + 8, j + 16 and j + 24 of the first primitive take slots with
+    // equal bits 2:0, and so one macro. The merges into them allocate nothing,
+    // so the queue takes two merges a cycle and drains one.
+    task fill_write_queues(bit [23:0] prim);
+      bit [60:0] key;
+      bit [31:0] stalls_before;
+      bit [31:0] stalls_after;
+      int offsets[GROUP_LANES];
+      int lane;
+      int j;
+      key = rand_key();
+      offsets = '{0, 16, 8, 24};
+      wait_model_idle();
+      read_ring_stalls(stalls_before);
+
+      // Open one slot at each position of the first rows, behind a full quad
+      // that keeps the first of them from meeting an empty ring
+      clear_stage();
+      stage[0] = make_quad(1'b0, 15, 15, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
+      lane = 1;
+      for (j = 0; j < 16 * QUEUE_ROWS; j++) begin
+        stage[lane] = make_quad(1'b0, j % 16, j / 16, 16'h000F, 24'h200000, 24'h200000, prim, key);
+        lane++;
+        if (lane == GROUP_LANES) begin
+          push_group(0);
+          lane = 0;
+        end
+      end
+      if (lane > 0)
+        push_group(0);
+
+      // Merge into them one macro after the other, j and j + 16 in one run
+      for (int residue = 0; residue < 8; residue++) begin
+        for (int group = 0; group < QUEUE_ROWS / 2; group++) begin
+          clear_stage();
+          for (lane = 0; lane < GROUP_LANES; lane++) begin
+            j = residue + 32 * group + offsets[lane];
+            stage[lane] = make_quad(1'b0, j % 16, j / 16, 16'h00F0, 24'h200000, 24'h200000, prim + 24'd1, key);
+            expect_merged[record_key(prim, 1'b0, j % 16, j / 16)] = 1;
+          end
+          push_group(0);
+        end
+      end
+      wait_intake_done();
+      wait_cycles(20);
+
+      // Require that the merge stage waited on a queue
+      // The ring holds fewer than 170 slots, so it never waits on the ring here.
+      read_ring_stalls(stalls_after);
+      $display("[%0d] write queues: %0d merges in runs of two into one macro, merge stage waited %0d cycles",
+               cycle, 16 * QUEUE_ROWS, stalls_after - stalls_before);
+      if (stalls_after == stalls_before)
+        fail("merge stage never waited on a full write queue");
+      drain();
+    endtask
+
+    task test_write_queue();
+      expect_merges = 1;
+      exact_bank_stalls = 1;
+      ring_stall_rule = 0;
+      disp_percent = 100;
+      set_config(1'b1, 16'd0, 16'd0);
+      fill_write_queues(24'h500000);
+      finish_test();
+    endtask
+
+  endclass
+
+  fmu_tb_queue_runs queue_runs;
+
+  task start_write_queue_test();
+    queue_runs = new();
+    queue_runs.test_write_queue();
+  endtask
