// Fragment merging unit testbench

`timescale 1ns/1ps

module fmu_tb;

  import fmu_ref_pkg::*;

  // Register map
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_DEPTH_TOL = 12'h004;
  localparam bit [11:0] REG_IDLE_TIMEOUT = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_SNAPSHOT = 12'h010;
  localparam bit [11:0] REG_QUADS_IN = 12'h020;
  localparam bit [11:0] REG_INVOCATIONS_OUT = 12'h024;
  localparam bit [11:0] REG_MERGES = 12'h028;
  localparam bit [11:0] REG_SPLITS = 12'h02C;
  localparam bit [11:0] REG_BANK_STALLS = 12'h030;
  localparam bit [11:0] REG_RING_STALLS = 12'h034;
  localparam bit [11:0] REG_DISPATCH_STALLS = 12'h038;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_ABANDONED = 2'b11;

  // Channels and resets of a reset placed on a handshake
  localparam int CHANNEL_WRITE = 1;
  localparam int CHANNEL_RESPONSE = 2;
  localparam int CHANNEL_READ = 3;
  localparam int CHANNEL_READ_DATA = 4;
  localparam int TRIGGER_AXI = 0;
  localparam int TRIGGER_AXI_AT_EDGE = 1;
  localparam int TRIGGER_CORE_BEFORE = 2;
  localparam int TRIGGER_CORE_AT = 3;

  // Bench limits
  localparam int HISTORY = 1 << 17;
  localparam int CYCLE_LIMIT = 120000;
  localparam int STALL_LIMIT = 4000;
  localparam int LATENCY_LIMIT = 9;

  // Tile slots of the scoreboard
  localparam int TILES = 2;

  // rst_n is registered twice inside the block before it reaches the logic
  localparam int RESET_STAGES = 2;
  // First cycle whose outputs the power-up reset has set from any start state
  localparam int POWER_UP_EDGES = RESET_STAGES + 2;

  // Core cycles of an AXI4-Lite transfer that the reset sweep covers, from the
  // cycle in which valid rises to past the response handshake
  localparam int TRANSFER_CYCLES = 7;

  // Core cycles that the other reset is held past one at its minimum at power-up
  localparam int POWER_UP_HOLD = 20;

  // Core cycles from the handshake of a group that closes up to six slots to
  // the dispatch of the last of them: the 9 cycles of an empty ring, a second
  // run and two more beats, with margin
  localparam int CLOSE_WAIT = 16;

  // Core cycles to watch for a record without a quad after the ring walk's
  // record, which would leave with the next read of the ring head
  localparam int WALK_TRAIL = 4;

  // Internal quad lanes, which set the throughput figure and the timing rules
  localparam int LANES = fmu_pkg::LANES;

  // Rules for disp_ready
  localparam int READY_RANDOM = 0;
  localparam int READY_PHASE_HIGH = 1;
  localparam int READY_PHASE_LOW = 2;
  localparam int READY_REFUSE_NEW = 3;
  localparam int READY_PATTERN = 4;
  localparam int READY_WINDOW = 5;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         rast_valid;
  logic         rast_ready;
  logic [639:0] rast_data;
  logic         disp_valid;
  logic         disp_ready;
  logic [511:0] disp_data;
  logic         axi_aresetn;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_data   (rast_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (disp_data),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings and reporting

  real   period_ns;
  string test_name;
  string then_test;
  string start_kind;
  int    seed;
  int    cycle;
  int    errors;
  bit    finished;
  int    trace_cycles;

  fmu_random rng;
  fmu_random port_rng;

  function automatic bit [31:0] rand32();
    return rng.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  function automatic bit [60:0] rand_key();
    return rng.key();
  endfunction

  function void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function void finish_run();
    if (finished)
      return;
    finished = 1;
    print_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endfunction

  // Clock

  initial begin
    period_ns = 1.136;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Bench state

  // Outputs sampled in this cycle
  logic         s_rast_ready;
  logic         s_disp_valid;
  logic [511:0] s_disp_data;
  logic         s_awready;
  logic         s_wready;
  logic         s_bvalid;
  logic [1:0]   s_bresp;
  logic         s_arready;
  logic         s_rvalid;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;
  logic         s_axi_phase;

  // Previous cycles
  bit           rst_now;
  bit           rst_prev;
  bit           aresetn_now;
  bit           aresetn_prev;
  bit           phase_prev;
  logic [4:0]   prev_axi_controls;
  logic [35:0]  prev_axi_data;
  logic         prev_disp_valid;
  bit           prev_disp_ready;
  logic [511:0] prev_disp_data;
  int           axi_release_edges;
  bit           axi_must_low;
  bit           axi_master_reset;
  int           reset_edge_cycle;
  bit [4:0]     reset_edge_handshakes;
  int           reset_release_cycle;
  int           core_reset_cycle;

  // Reset schedule, inclusive cycle ranges
  int rst_from;
  int rst_to;
  int aresetn_from;
  int aresetn_to;
  int rst_on_write;

  // Reset placed on a handshake that the bench sees coming at the next
  // clk_axi edge, from a cycle that follows a clk_axi edge
  int trigger_channel;
  int trigger_kind;
  int trigger_cycle;

  // Intake driver
  typedef struct {
    bit [639:0] data;
    int         gap;
  } offer_t;
  offer_t     intake_q[$];
  bit         offering;
  bit [639:0] offer_data;
  int         idle_since_accept;
  int         group_count;
  int         run_count;
  int         accepted_groups_total;
  int         group_cycle[$];
  bit         group_full[$];
  int         group_merges[int];
  int         lanes_offered_total;
  int         lanes_valid_total;
  int         first_accept_after_reset;

  // Dispatch driver
  int disp_percent;
  int ready_rule;
  int ready_hold_until;
  int ready_period;
  int ready_low;
  int ready_from;
  int ready_to;

  // Scan shift, inclusive cycle range with scan_en high
  int scan_from;
  int scan_to;

  // Configuration registers as written
  bit [31:0] reg_ctrl;
  bit [31:0] reg_depth_tol;
  bit [31:0] reg_idle_timeout;

  // Accepted lanes waiting for the model
  typedef struct {
    quad_t     quad;
    int        cycle;
    int        offset;
    int        group;
    int        run;
    int        lane;
    int        index;
    bit        merge_enable;
    bit [15:0] depth_tol;
    bit [15:0] idle_timeout;
    bit        flush;
  } lane_item_t;
  lane_item_t lane_q[$];
  int         quad_cycle[$];
  int         quad_index;

  // Dispatched records waiting for the model
  typedef struct {
    bit [127:0] bits;
    int         cycle;
  } observed_t;
  observed_t obs_q[$];

  // Model and records, indexed by allocation since reset
  fmu_ref_model model;
  fmu_held_model held_model;
  int         rec_intake[$];
  int         rec_enter[$];
  int         rec_group[$];
  bit         rec_first_alloc[$];
  int         rec_timeout[$];
  bit         rec_observed[$];
  bit [127:0] rec_bits[$];
  int         rec_dispatch[$];
  bit         rec_final[$];
  bit         rec_timing_checked[$];
  int         attached;
  int         record_base;
  int         alloc_run;

  // History by cycle
  bit hist_rst[HISTORY];
  int hist_outstanding[HISTORY];
  int hist_records[HISTORY];
  int hist_backpressure[HISTORY];
  int hist_hold[HISTORY];
  bit hist_busy[HISTORY];
  bit hist_offered[HISTORY];
  bit hist_held[HISTORY];
  int outstanding_quads;
  int records_total;
  int backpressure_total;
  int hold_total;

  // Counts since the last rst_n or counter clear
  int cnt_valid_quads;
  int cnt_nonempty_quads;
  int cnt_records;
  int cnt_merged_records;
  int cnt_bank_low;
  int cnt_bank_high;
  int cnt_dispatch_stalls;
  int cnt_hold_cycles;
  int splits_base;
  int splits_run_base;
  int splits_uncertain;

  // Counts at the last SNAPSHOT write
  int snap_valid_quads;
  int snap_nonempty_quads;
  int snap_records;
  int snap_merged_records;
  int snap_bank_low;
  int snap_bank_high;
  int snap_dispatch_stalls;
  int snap_hold_cycles;
  int snap_splits;
  int snap_splits_run;
  int snap_splits_uncertain;
  int snap_cycle;

  // Run totals
  int total_merges;
  int total_records;
  int total_quads;
  int total_timing_closes;
  int worst_latency;
  int latency_samples;
  int latency_full;
  bit latency_tracking;
  int last_progress;

  // Expectations on single records, keyed by {prim, position}
  bit expect_merged[bit [32:0]];
  int expect_dispatch_low[bit [32:0]];
  int expect_dispatch_high[bit [32:0]];

  // Rules of this run
  bit expect_merges;
  bit exact_bank_stalls;
  int ring_stall_rule;

  // Flush writes since the last rst_n, in the order taken
  bit flush_order = 0;
  int flush_cycles[$];
  int flush_dispatched[$];
  int flush_closed_by[int];
  bit status_pipe_empty;
  bit status_dispatch_held;

  // AXI4-Lite master

  typedef struct {
    int        id;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        aw_delay;
    int        w_delay;
    int        b_delay;
  } axi_write_t;

  typedef struct {
    int        id;
    bit [11:0] addr;
    int        ar_delay;
    int        r_delay;
  } axi_read_t;

  axi_write_t write_q[$];
  axi_read_t  read_q[$];
  axi_write_t write_now;
  axi_write_t b_write;
  bit         b_waiting = 0;
  bit         write_overlap = 0;
  axi_read_t  read_now;
  int         write_state;
  int         read_state;
  bit         write_aw_done;
  bit         write_w_done;
  int         write_aw_wait;
  int         write_w_wait;
  int         write_b_wait;
  int         read_ar_wait;
  int         read_r_wait;
  bit         hold_bready;
  bit         hold_rready;
  int         axi_next_id;
  bit         axi_edge_pending;
  bit         hs_aw;
  bit         hs_w;
  bit         hs_b;
  bit         hs_ar;
  bit         hs_r;
  bit         b_pending;
  bit [1:0]   b_pending_resp;
  bit         r_pending;
  bit         b_after_reset;
  bit         r_after_reset;
  bit [31:0]  r_pending_data;
  bit [1:0]   r_pending_resp;
  bit [31:0]  read_expect_data;
  bit [31:0]  read_expect_mask;
  bit [1:0]   read_expect_resp;
  bit         read_expect_any_resp;
  bit [1:0]   write_expect_resp;
  bit         write_expect_any_resp;

  bit         write_done[int];
  bit [1:0]   write_resp[int];
  int         write_edge[int];
  bit         read_done[int];
  bit [31:0]  read_data[int];
  bit [1:0]   read_resp[int];
  int         read_edge[int];

  // Register decoding

  function automatic bit register_mapped(bit [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 0;
    case (addr)
      REG_CTRL, REG_DEPTH_TOL, REG_IDLE_TIMEOUT, REG_STATUS, REG_SNAPSHOT,
      REG_QUADS_IN, REG_INVOCATIONS_OUT, REG_MERGES, REG_SPLITS,
      REG_BANK_STALLS, REG_RING_STALLS, REG_DISPATCH_STALLS:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  function automatic bit [31:0] apply_strobe(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
    bit [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  // Stimulus functions

  function automatic quad_t make_quad(bit tile, int qx, int qy, bit [15:0] coverage,
                                      bit [23:0] zmin, bit [23:0] zmax, bit [23:0] prim, bit [60:0] key);
    return fmu_fields::quad(tile, qx, qy, coverage, zmin, zmax, prim, key);
  endfunction

  function automatic quad_t no_quad();
    return fmu_fields::junk_lane(rng);
  endfunction

  function automatic quad_t tile_end_lane(bit tile);
    quad_t q;
    q = no_quad();
    q.tile_end = 1;
    q.tile = tile;
    return q;
  endfunction

  // Random quad position on a bank as qy * 16 + qx, one draw per statement
  function automatic int random_position(int bank);
    int qx;
    int qy;
    qx = 2 * rand_range(0, 7) + bank % 2;
    qy = 2 * rand_range(0, 7) + bank / 2;
    return qy * 16 + qx;
  endfunction

  function automatic int bank_of(quad_t q);
    return {q.qy[0], q.qx[0]};
  endfunction

  // Split a group into lane sets and runs. Only a set with a quad takes
  // cycles, one for each run of lanes without a repeated bank. The tile ends
  // of a set without a quad enter with the next run that holds one, or all
  // together in one last run when no later set holds one.
  // Returns the runs and gives each lane the run it enters with.
  function automatic int plan_group(bit [639:0] data, bit nonempty_only, output int lane_run[GROUP_LANES],
                                    output int bank_extra);
    int runs;
    int waiting[$];
    bit [3:0] used;
    bit counts;
    bit any;
    quad_t q;
    runs = 0;
    bank_extra = 0;
    for (int lane = 0; lane < GROUP_LANES; lane++)
      lane_run[lane] = 0;
    for (int first = 0; first < GROUP_LANES; first += LANES) begin
      // Hold back the tile ends of a set without a quad
      any = 0;
      for (int lane = first; lane < first + LANES && lane < GROUP_LANES; lane++) begin
        q = unpack_lane(data[160 * lane +: 160]);
        if (q.valid && q.coverage != 0)
          any = 1;
      end
      if (!any) begin
        for (int lane = first; lane < first + LANES && lane < GROUP_LANES; lane++) begin
          q = unpack_lane(data[160 * lane +: 160]);
          if (q.tile_end)
            waiting.push_back(lane);
        end
        continue;
      end

      // Start a run for the set and one for each repeated bank
      runs++;
      foreach (waiting[i])
        lane_run[waiting[i]] = runs - 1;
      waiting.delete();
      used = '0;
      for (int lane = first; lane < first + LANES && lane < GROUP_LANES; lane++) begin
        q = unpack_lane(data[160 * lane +: 160]);
        counts = nonempty_only ? q.valid && q.coverage != 0 : q.valid;
        if (counts && used[bank_of(q)]) begin
          runs++;
          bank_extra++;
          used = '0;
        end
        if (counts)
          used[bank_of(q)] = 1;
        lane_run[lane] = runs - 1;
      end
    end

    // Send the remaining tile ends in one run
    if (waiting.size() > 0) begin
      runs++;
      foreach (waiting[i])
        lane_run[waiting[i]] = runs - 1;
    end
    return runs;
  endfunction

  // Cycles that a group takes at intake
  function automatic int group_cycles(bit [639:0] data);
    int lane_run[GROUP_LANES];
    int bank_extra;
    int runs;
    runs = plan_group(data, 1, lane_run, bank_extra);
    return runs > 0 ? runs : 1;
  endfunction

  function automatic int bank_extra_cycles(bit [639:0] data, bit nonempty_only);
    int lane_run[GROUP_LANES];
    int bank_extra;
    void'(plan_group(data, nonempty_only, lane_run, bank_extra));
    return bank_extra;
  endfunction

  // Staging buffer for one group
  quad_t stage[GROUP_LANES];

  function automatic bit [32:0] record_key(bit [23:0] prim, bit tile, int qx, int qy);
    return {prim, tile, qy[3:0], qx[3:0]};
  endfunction

  // Checker

  function automatic int count_range(int which, int first, int last);
    int low;
    int high;
    if (last > cycle)
      last = cycle;
    if (first < 1)
      first = 1;
    if (last < first)
      return 0;
    if (which == 0) begin
      low = hist_backpressure[first - 1];
      high = hist_backpressure[last];
    end else begin
      low = hist_hold[first - 1];
      high = hist_hold[last];
    end
    return high - low;
  endfunction

  // Could a timing rule have closed this slot by window_end?
  function automatic bit timing_close_possible(int id, int window_end, output string reason);
    int start;
    int finish;
    int previous;
    int allowance;
    int run;
    start = rec_enter[id];
    finish = window_end;
    if (finish > cycle)
      finish = cycle;
    reason = "";

    // Try the empty ring at allocation
    // Only intake holds can delay the allocation. A previous record that waits
    // for disp_ready is not dispatched, so the ring is not empty.
    if (rec_first_alloc[id]) begin
      if (id == 0) begin
        reason = "empty ring";
        return 1;
      end
      previous = id - 1;
      if (rec_observed[previous]) begin
        allowance = count_range(1, start, rec_dispatch[previous] > start + 12 ? rec_dispatch[previous] : start + 12);
        if (rec_dispatch[previous] <= start + 10 + allowance) begin
          reason = "empty ring";
          return 1;
        end
      end
    end

    // Try ring pressure
    for (int c = start; c <= finish; c++) begin
      if (hist_outstanding[c] >= 226 && (record_base + id) - hist_records[c] <= 24) begin
        reason = "ring pressure";
        return 1;
      end
    end

    // Try a flush that this slot's run may have met
    if (flush_could_close(id, window_end)) begin
      reason = "flush";
      return 1;
    end

    // Try the idle time-out
    if (rec_timeout[id] != 0) begin
      run = 0;
      for (int c = start + 1; c <= finish; c++) begin
        if (hist_busy[c])
          run = 0;
        else
          run++;
        if (run + 2 >= rec_timeout[id]) begin
          reason = "idle time-out";
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function void require_timing_close(int id, int window_end, string detail);
    string reason;
    if (rec_timing_checked[id])
      return;
    rec_timing_checked[id] = 1;
    if (timing_close_possible(id, window_end, reason)) begin
      total_timing_closes++;
      return;
    end
    fail($sformatf("slot %0d (%s, intake cycle %0d, dispatched %0d) closed without a data rule and with no empty ring, ring pressure or time-out before cycle %0d: %s",
                   id % RING_SLOTS, record_text(model.expected(id)), rec_intake[id],
                   rec_observed[id] ? rec_dispatch[id] : -1, window_end, detail));
  endfunction

  // Compare a record once the model has closed it and it has been dispatched
  function void try_finalize(int id);
    bit [127:0] expected_bits;
    bit [32:0] key;
    record_t seen;
    int closer_cycle;
    if (id >= rec_final.size() || rec_final[id] || !rec_observed[id] || model.slots[id].open)
      return;
    rec_final[id] = 1;
    expected_bits = model.expected(id);
    if (expected_bits != rec_bits[id]) begin
      fail($sformatf("record of slot %0d differs from the model\n    seen     %s\n    expected %s",
                     id % RING_SLOTS, record_text(rec_bits[id]), record_text(expected_bits)));
    end

    // Check a record that left before its closing quad could reach the merge stage
    closer_cycle = quad_cycle[model.slots[id].closer];
    if ((model.slots[id].reason == CLOSE_SPLIT || model.slots[id].reason == CLOSE_PRIMITIVE
         || model.slots[id].reason == CLOSE_TILE_END) && rec_dispatch[id] < closer_cycle + 7)
      require_timing_close(id, rec_dispatch[id], "dispatched before the quad that closes it");

    if (model.slots[id].reason == CLOSE_FLUSH)
      check_flush_dispatch(id);

    // Check directed expectations
    seen = unpack_record(rec_bits[id]);
    key = record_key(model.slots[id].prim, model.slots[id].position[8],
                     model.slots[id].position[3:0], model.slots[id].position[7:4]);
    if (expect_merged.exists(key)) begin
      if (seen.merged != expect_merged[key])
        fail($sformatf("record %s: merged %0d, the case requires %0d", record_text(rec_bits[id]), seen.merged, expect_merged[key]));
      expect_merged.delete(key);
    end
    if (expect_dispatch_low.exists(key)) begin
      if (rec_dispatch[id] - rec_intake[id] < expect_dispatch_low[key] || rec_dispatch[id] - rec_intake[id] > expect_dispatch_high[key])
        fail($sformatf("record %s dispatched %0d cycles after intake, the case requires %0d to %0d",
                       record_text(rec_bits[id]), rec_dispatch[id] - rec_intake[id], expect_dispatch_low[key], expect_dispatch_high[key]));
      expect_dispatch_low.delete(key);
      expect_dispatch_high.delete(key);
    end

    // Measure latency of slots with no older slot pending
    if (latency_tracking && (id == 0 || (rec_observed[id - 1] && rec_dispatch[id - 1] < rec_intake[id]))) begin
      latency_samples++;
      if (unpack_record(rec_bits[id]).coverage == FULL_COVERAGE)
        latency_full++;
      if (rec_dispatch[id] - rec_intake[id] > worst_latency)
        worst_latency = rec_dispatch[id] - rec_intake[id];
    end
  endfunction

  function void handle_closes();
    int id;
    while (model.closed_now.size() > 0) begin
      id = model.closed_now.pop_front();
      try_finalize(id);
    end
  endfunction

  // Match dispatched records with model slots in allocation order
  function void attach_observed();
    observed_t seen;
    slot_t slot;
    record_t r;
    int id;
    while (obs_q.size() > 0 && attached < model.slots.size()) begin
      seen = obs_q.pop_front();
      id = attached;
      attached++;
      rec_observed[id] = 1;
      rec_bits[id] = seen.bits;
      rec_dispatch[id] = seen.cycle;
      slot = model.slots[id];
      r = unpack_record(seen.bits);
      if (r.tile != slot.position[8] || r.qy != slot.position[7:4] || r.qx != slot.position[3:0]
          || r.prim != slot.prim || r.key != slot.key
          || (r.coverage & slot.first) != slot.first
          || (!r.merged && (r.coverage != slot.first || r.second != 0))
          || (r.merged && (r.coverage != (slot.first | r.second) || (r.second & slot.first) != 0))) begin
        fail($sformatf("dispatch %0d out of order or corrupt (slot %0d)\n    seen     %s\n    expected %s",
                       record_base + id, id % RING_SLOTS, record_text(seen.bits), record_text(model.expected(id))));
      end
      try_finalize(id);
    end
  endfunction

  // Feed accepted lanes to the model as far as the dispatched records allow
  function void run_model(bit final_pass);
    lane_item_t item;
    int owner;
    int id;
    bit merge;
    int window_end;
    string reason;
    record_t merged_record;
    attach_observed();
    while (lane_q.size() > 0) begin
      item = lane_q[0];

      // Hold a lane until its run can have reached the merge stage, so that
      // every CTRL write that can come before it is known
      if (flush_order && !final_pass && cycle < item.cycle + item.offset + 4)
        break;
      if (item.flush) begin
        apply_flush(item.index);
        void'(lane_q.pop_front());
        continue;
      end
      if (item.quad.valid && item.quad.coverage != 16'h0) begin
        owner = model.merge_owner(item.quad, item.merge_enable, item.depth_tol);
        merge = 0;
        if (owner >= 0) begin
          if (!rec_observed[owner]) begin
            if (!final_pass)
              break;
            merge = 1;
          end else begin
            merged_record = unpack_record(rec_bits[owner]);
            merge = merged_record.merged;
            if (!merge) begin
              window_end = item.cycle + item.offset + 6 + count_range(1, item.cycle, item.cycle + 12);
              if (rec_dispatch[owner] < window_end)
                window_end = rec_dispatch[owner];
              require_timing_close(owner, window_end, $sformatf("the quad %s should have merged into it", quad_text(item.quad)));
            end
          end
        end
        id = model.apply(item.quad, item.index, item.run, owner, merge);
        if (merge)
          group_merges[item.group] = group_merges.exists(item.group) ? group_merges[item.group] + 1 : 1;
        if (!merge) begin
          if (item.run != alloc_run) begin
            alloc_run = item.run;
            rec_first_alloc.push_back(1);
          end else begin
            rec_first_alloc.push_back(0);
          end
          rec_intake.push_back(item.cycle);
          rec_enter.push_back(item.cycle + item.offset);
          rec_group.push_back(item.group);
          rec_timeout.push_back(item.idle_timeout);
          rec_observed.push_back(0);
          rec_bits.push_back('0);
          rec_dispatch.push_back(0);
          rec_final.push_back(0);
          rec_timing_checked.push_back(0);
          if (model.last_split_owner >= 0 && timing_close_possible(model.last_split_owner, item.cycle + item.offset + 6, reason))
            splits_uncertain++;
        end
        handle_closes();
      end
      if (item.quad.tile_end) begin
        model.end_tile(item.quad.tile, item.index, item.run);
        handle_closes();
      end
      void'(lane_q.pop_front());
      attach_observed();
    end
  endfunction

  function bit model_idle();
    return lane_q.size() == 0 && obs_q.size() == 0 && attached == model.slots.size();
  endfunction

  // Lose everything in flight at an rst_n
  function void flush_after_reset();
    run_model(1);
    if (obs_q.size() > 0)
      fail($sformatf("%0d dispatched records match no accepted quad", obs_q.size()));
    model.clear();
    lane_q.delete();
    obs_q.delete();
    flush_cycles.delete();
    flush_dispatched.delete();
    flush_closed_by.delete();
    quad_cycle.delete();
    rec_intake.delete();
    rec_enter.delete();
    rec_group.delete();
    rec_first_alloc.delete();
    rec_timeout.delete();
    rec_observed.delete();
    rec_bits.delete();
    rec_dispatch.delete();
    rec_final.delete();
    rec_timing_checked.delete();
    expect_merged.delete();
    expect_dispatch_low.delete();
    expect_dispatch_high.delete();
    attached = 0;
    quad_index = 0;
    alloc_run = -1;
    record_base = records_total;
    outstanding_quads = 0;
    clear_counts();
    snap_valid_quads = 0;
    snap_nonempty_quads = 0;
    snap_records = 0;
    snap_merged_records = 0;
    snap_bank_low = 0;
    snap_bank_high = 0;
    snap_dispatch_stalls = 0;
    snap_hold_cycles = 0;
    snap_splits = 0;
    snap_splits_run = 0;
    snap_splits_uncertain = 0;
  endfunction

  function void clear_counts();
    cnt_valid_quads = 0;
    cnt_nonempty_quads = 0;
    cnt_records = 0;
    cnt_merged_records = 0;
    cnt_bank_low = 0;
    cnt_bank_high = 0;
    cnt_dispatch_stalls = 0;
    cnt_hold_cycles = 0;
    splits_base = model.splits;
    splits_run_base = model.splits_run;
    splits_uncertain = 0;
  endfunction

  // Cycles of a scan shift, and those after it until the resets held through
  // it reach the logic. The ports carry no function then.
  function automatic bit scan_quiet(int c);
    return c >= scan_from && c <= scan_to + RESET_STAGES + 1;
  endfunction

  // Logic held in reset at the edge that ends this cycle
  function automatic bit logic_in_reset(int edge_cycle);
    if (edge_cycle - RESET_STAGES < 0)
      return 1;
    return !hist_rst[edge_cycle - RESET_STAGES];
  endfunction

  // rst_n sampled low at the edge that ends this cycle
  function automatic bit rst_sampled_low(int edge_cycle);
    if (edge_cycle < 0)
      return 1;
    return !hist_rst[edge_cycle];
  endfunction

  // Port checks, every cycle

  function void check_beat(logic [511:0] data);
    bit seen_invalid;
    int valid_records;
    record_t r;
    logic [127:0] bits;
    seen_invalid = 0;
    valid_records = 0;
    for (int j = 0; j < BEAT_RECORDS; j++) begin
      bits = data[128 * j +: 128];
      if ($isunknown(bits)) begin
        fail($sformatf("disp_data record %0d unknown", j));
        continue;
      end
      r = unpack_record(bits);
      if (r.valid) begin
        valid_records++;
        if (seen_invalid)
          fail($sformatf("disp_data record %0d valid after an invalid record", j));
        if (!r.merged && r.second != 0)
          fail($sformatf("disp_data record %0d not merged but second %04h", j, r.second));
        if (r.merged && (r.second == 0 || (r.second & ~r.coverage) != 0))
          fail($sformatf("disp_data record %0d merged with second %04h outside coverage %04h", j, r.second, r.coverage));
      end else begin
        seen_invalid = 1;
        if (bits != '0)
          fail($sformatf("disp_data record %0d invalid but not zero: %032h", j, bits));
      end
    end
    if (valid_records == 0)
      fail("disp_valid high with no valid record");
    if (valid_records > LANES)
      fail($sformatf("beat with %0d valid records, more than the %0d lanes", valid_records, LANES));
  endfunction

  function void check_ports();
    logic expected_phase;

    // Check control outputs are known
    if ($isunknown({s_rast_ready, s_disp_valid, s_awready, s_wready, s_bvalid, s_arready, s_rvalid, s_axi_phase}))
      fail($sformatf("unknown control output: rast_ready %b disp_valid %b awready %b wready %b bvalid %b arready %b rvalid %b axi_phase %b",
                     s_rast_ready, s_disp_valid, s_awready, s_wready, s_bvalid, s_arready, s_rvalid, s_axi_phase));

    // Check the clock phase
    expected_phase = logic_in_reset(cycle - 1) ? 1'b0 : !phase_prev;
    assert (s_axi_phase === expected_phase)
      else fail($sformatf("axi_phase %b, expected %b (logic in reset at the last edge %0d, phase was %0d)",
                          s_axi_phase, expected_phase, logic_in_reset(cycle - 1), phase_prev));

    // Check rst_n on the core ports. The intake closes an edge before the logic.
    if (logic_in_reset(cycle))
      assert (s_rast_ready === 1'b0) else fail("rast_ready high after the first edge of a reset");
    if (logic_in_reset(cycle - 1)) begin
      assert (s_rast_ready === 1'b0) else fail("rast_ready high in reset");
      assert (s_disp_valid === 1'b0) else fail("disp_valid high in reset");
    end
    if (!logic_in_reset(cycle - 1) && logic_in_reset(cycle - 2))
      assert (s_rast_ready === 1'b1) else fail("rast_ready not high in the first cycle after the reset leaves the logic");

    // Check that the AXI4-Lite ready and valid outputs change only at clk_axi
    // edges once the power-up reset has closed them, and that any AXI4-Lite
    // output that changes at a core edge that is not a clk_axi edge has no
    // clk_axi edge at the next core edge either (interface, section Clocks). The
    // constraints time the flop that closes the outputs through the block reset
    // over a whole clk_axi period, which holds only while this does.
    if (cycle >= POWER_UP_EDGES && !scan_quiet(cycle - 1) && !phase_prev) begin
      if ({s_awready, s_wready, s_bvalid, s_arready, s_rvalid} !== prev_axi_controls)
        fail($sformatf("AXI4-Lite ready or valid output changed at a core edge that is not a clk_axi edge: awready %b wready %b bvalid %b arready %b rvalid %b, before %b",
                       s_awready, s_wready, s_bvalid, s_arready, s_rvalid, prev_axi_controls));
      if ({s_bresp, s_rdata, s_rresp} !== prev_axi_data && s_axi_phase !== 1'b0)
        fail($sformatf("AXI4-Lite data output changed at a core edge that is not a clk_axi edge, one core cycle before a clk_axi edge: bresp %b rdata %h rresp %b",
                       s_bresp, s_rdata, s_rresp));
    end

    // Check AXI4-Lite held in reset
    if (axi_must_low)
      assert ({s_awready, s_wready, s_bvalid, s_arready, s_rvalid} === 5'b0)
        else fail($sformatf("AXI4-Lite ready or valid high while its reset holds: awready %b wready %b bvalid %b arready %b rvalid %b",
                            s_awready, s_wready, s_bvalid, s_arready, s_rvalid));

    // Check the dispatch beat
    if (s_disp_valid === 1'b0) begin
      assert (s_disp_data === '0) else fail("disp_data not zero while disp_valid is low");
    end else if (s_disp_valid === 1'b1) begin
      check_beat(s_disp_data);
    end

    // Check the beat holds while waiting
    if (prev_disp_valid === 1'b1 && !prev_disp_ready && !logic_in_reset(cycle - 1))
      assert (s_disp_valid === 1'b1 && s_disp_data === prev_disp_data)
        else fail("dispatch beat changed or dropped while waiting for disp_ready");

    // Check AXI4-Lite rules at clk_axi edges
    if (s_axi_phase === 1'b1 && !axi_must_low) begin
      if (s_awready === 1'b1 || s_wready === 1'b1)
        assert (s_awready === 1'b1 && s_wready === 1'b1 && axi_awvalid && axi_wvalid && s_bvalid === 1'b0)
          else fail($sformatf("awready %b wready %b with awvalid %b wvalid %b bvalid %b", s_awready, s_wready, axi_awvalid, axi_wvalid, s_bvalid));
      if (s_bvalid === 1'b1) begin
        if ($isunknown(s_bresp) || (s_bresp != RESP_OKAY && s_bresp != RESP_SLVERR))
          fail($sformatf("bresp %b", s_bresp));
        if (write_state != 2 && !b_waiting)
          fail("bvalid without an accepted write");
        if (b_pending && s_bresp != b_pending_resp)
          fail("bresp changed while waiting");
      end else if (b_pending && !axi_must_low && (write_state == 2 || b_waiting) && !b_after_reset) begin
        fail("bvalid dropped before bready");
      end
      if (s_rvalid === 1'b1) begin
        if ($isunknown({s_rresp, s_rdata}) || (s_rresp != RESP_OKAY && s_rresp != RESP_SLVERR))
          fail($sformatf("rresp %b rdata %h", s_rresp, s_rdata));
        if (read_state != 2)
          fail("rvalid without an accepted read");
        if (r_pending && (s_rresp != r_pending_resp || s_rdata != r_pending_data))
          fail("read response changed while waiting");
      end else if (r_pending && !axi_must_low && read_state == 2 && !r_after_reset) begin
        fail("rvalid dropped before rready");
      end
    end
  endfunction

  // Drivers

  function void drive_resets();
    rst_now = !(cycle >= rst_from && cycle <= rst_to);
    aresetn_now = !(cycle >= aresetn_from && cycle <= aresetn_to);

    // Reset on the edge that takes a write, or on the edge before, so that the
    // registered reset reaches the logic on the edge that takes it.
    if (rst_on_write != 0 && rst_now && s_axi_phase === 1'b1 && axi_awvalid && axi_wvalid
        && (rst_on_write == 1 ? s_awready === 1'b1 && s_wready === 1'b1 : s_awready === 1'b0 && s_bvalid === 1'b0)) begin
      rst_on_write = 0;
      rst_from = cycle;
      rst_to = cycle + 3;
      rst_now = 0;
      $display("[%0d] rst_n on the edge of a SNAPSHOT write", cycle);
    end
    // Keep axi_aresetn on clk_axi while that clock runs. From the edge that
    // first samples rst_n low until the first clk_axi edge after release, it
    // may change at any core edge.
    if (aresetn_now != aresetn_prev && !logic_in_reset(cycle - 2) && !rst_sampled_low(cycle) && !rst_sampled_low(cycle - 1)
        && !phase_prev)
      fail("bench fault: axi_aresetn changed in a cycle that does not follow a clk_axi edge");
    rst_n = rst_now;
    axi_aresetn = aresetn_now;
    hist_rst[cycle] = rst_now;
  endfunction

  function void drive_intake();
    if (!offering && intake_q.size() > 0 && idle_since_accept >= intake_q[0].gap) begin
      offer_data = intake_q[0].data;
      void'(intake_q.pop_front());
      offering = 1;
    end
    if (offering) begin
      rast_valid = 1'b1;
      rast_data = offer_data;
    end else begin
      rast_valid = 1'b0;
      for (int w = 0; w < 20; w++)
        rast_data[32 * w +: 32] = port_rng.next();
    end
  endfunction

  function void drive_dispatch();
    bit new_beat;

    // Take nothing before the power-up reset has reached the logic
    if (cycle <= RESET_STAGES || (logic_in_reset(cycle) && !logic_in_reset(cycle - 1)) || scan_quiet(cycle)) begin
      disp_ready = 1'b0;
      return;
    end

    // Apply the rule of the run
    new_beat = s_disp_valid === 1'b1 && !(prev_disp_valid === 1'b1 && !prev_disp_ready);
    case (ready_rule)
      READY_PHASE_HIGH: disp_ready = s_axi_phase === 1'b1;
      READY_PHASE_LOW: disp_ready = s_axi_phase !== 1'b1;
      READY_REFUSE_NEW: disp_ready = !new_beat;
      READY_PATTERN: disp_ready = cycle % ready_period >= ready_low;
      READY_WINDOW: disp_ready = cycle >= ready_from && cycle <= ready_to;
      default: disp_ready = port_rng.chance(disp_percent);
    endcase
    if (cycle < ready_hold_until)
      disp_ready = 1'b0;
  endfunction

  function void abandon_axi();
    if (write_state != 0) begin
      write_done[write_now.id] = 1;
      write_resp[write_now.id] = RESP_ABANDONED;
    end
    if (b_waiting) begin
      write_done[b_write.id] = 1;
      write_resp[b_write.id] = RESP_ABANDONED;
      b_waiting = 0;
    end
    if (read_state != 0) begin
      read_done[read_now.id] = 1;
      read_resp[read_now.id] = RESP_ABANDONED;
    end
    write_state = 0;
    read_state = 0;
    b_pending = 0;
    r_pending = 0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
  endfunction

  // One step of the master after a clk_axi edge, or while clk_axi stands
  function void axi_step(bit may_start);
    // Take write channel outcomes
    if (hs_aw) begin
      write_aw_done = 1;
      axi_awvalid = 1'b0;
    end
    if (hs_w) begin
      write_w_done = 1;
      axi_wvalid = 1'b0;
    end
    if (hs_b && b_waiting) begin
      b_waiting = 0;
      axi_bready = 1'b0;
    end else if (hs_b) begin
      write_state = 0;
      axi_bready = 1'b0;
    end
    if (write_state == 1 && write_aw_done && write_w_done) begin
      write_state = 2;
      write_b_wait = write_now.b_delay;
    end

    // Start the next write while this one waits for its response, on request
    if (write_overlap && write_state == 2 && !b_waiting && write_q.size() > 0 && may_start) begin
      b_write = write_now;
      b_waiting = 1;
      write_state = 0;
    end

    // Take read channel outcomes
    if (hs_ar) begin
      axi_arvalid = 1'b0;
      read_state = 2;
      read_r_wait = read_now.r_delay;
    end
    if (hs_r) begin
      read_state = 0;
      axi_rready = 1'b0;
    end
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;

    // Start new transfers, none while axi_aresetn is low
    if (write_state == 0 && write_q.size() > 0 && may_start) begin
      write_now = write_q.pop_front();
      write_state = 1;
      write_aw_done = 0;
      write_w_done = 0;
      write_aw_wait = write_now.aw_delay;
      write_w_wait = write_now.w_delay;
    end
    if (read_state == 0 && read_q.size() > 0 && may_start) begin
      read_now = read_q.pop_front();
      read_state = 1;
      read_ar_wait = read_now.ar_delay;
    end

    // Drive the channels
    if (write_state == 1) begin
      if (!write_aw_done) begin
        if (write_aw_wait > 0) begin
          write_aw_wait--;
          axi_awvalid = 1'b0;
        end else begin
          axi_awvalid = 1'b1;
          axi_awaddr = write_now.addr;
        end
      end
      if (!write_w_done) begin
        if (write_w_wait > 0) begin
          write_w_wait--;
          axi_wvalid = 1'b0;
        end else begin
          axi_wvalid = 1'b1;
          axi_wdata = write_now.data;
          axi_wstrb = write_now.strb;
        end
      end
    end
    if (b_waiting)
      axi_bready = 1'b1;
    if (write_state == 2) begin
      if (write_b_wait > 0 || hold_bready) begin
        if (write_b_wait > 0)
          write_b_wait--;
        axi_bready = 1'b0;
      end else begin
        axi_bready = 1'b1;
      end
    end
    if (read_state == 1) begin
      if (read_ar_wait > 0) begin
        read_ar_wait--;
        axi_arvalid = 1'b0;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = read_now.addr;
      end
    end
    if (read_state == 2) begin
      if (read_r_wait > 0 || hold_rready) begin
        if (read_r_wait > 0)
          read_r_wait--;
        axi_rready = 1'b0;
      end else begin
        axi_rready = 1'b1;
      end
    end

    // Fill idle channels with junk
    if (!axi_awvalid)
      axi_awaddr = 12'(port_rng.next());
    if (!axi_wvalid) begin
      axi_wdata = port_rng.next();
      axi_wstrb = 4'(port_rng.next());
    end
    if (!axi_arvalid)
      axi_araddr = 12'(port_rng.next());
  endfunction

  // The master takes axi_aresetn as the slave does: at the first clk_axi edge
  // that samples it low, or at once while rst_n holds clk_axi stopped. Until
  // that edge it drives the transfers that it has started, and starts none.
  function void drive_axi();
    if (axi_master_reset || (!aresetn_now && logic_in_reset(cycle - 1))) begin
      abandon_axi();
      axi_master_reset = !aresetn_now;
      return;
    end
    if (axi_edge_pending || logic_in_reset(cycle - 1)) begin
      axi_edge_pending = 0;
      axi_step(aresetn_now);
    end
  endfunction

  // Handshake at the next clk_axi edge on a channel, as the ports stand
  function automatic bit handshake_next(int channel);
    case (channel)
      CHANNEL_WRITE: return axi_awvalid && axi_wvalid && s_awready === 1'b1 && s_wready === 1'b1;
      CHANNEL_RESPONSE: return axi_bready && s_bvalid === 1'b1;
      CHANNEL_READ: return axi_arvalid && s_arready === 1'b1;
      CHANNEL_READ_DATA: return axi_rready && s_rvalid === 1'b1;
      default: return 0;
    endcase
  endfunction

  // Place the reset of a directed case around the handshake at the next
  // clk_axi edge H. TRIGGER_AXI drives axi_aresetn low from this cycle for
  // one clk_axi period, so that H is its first clk_axi edge. The others drive
  // rst_n for 4 cycles: TRIGGER_AXI_AT_EDGE from this cycle, with axi_aresetn
  // first sampled low at H, TRIGGER_CORE_BEFORE from this cycle alone, so
  // that H is the last clk_axi edge, and TRIGGER_CORE_AT from the next, so
  // that rst_n is first sampled low at H.
  function void drive_trigger();
    if (trigger_channel == 0 || s_axi_phase === 1'b1 || !phase_prev || logic_in_reset(cycle) || !rst_now || !aresetn_now)
      return;
    if (!handshake_next(trigger_channel))
      return;
    trigger_cycle = cycle;
    trigger_channel = 0;
    case (trigger_kind)
      TRIGGER_AXI: begin
        aresetn_from = cycle;
        aresetn_to = cycle + 1;
      end
      TRIGGER_AXI_AT_EDGE: begin
        rst_from = cycle;
        rst_to = cycle + 3;
        aresetn_from = cycle + 1;
        aresetn_to = cycle + 2;
      end
      TRIGGER_CORE_BEFORE: begin
        rst_from = cycle;
        rst_to = cycle + 3;
      end
      default: begin
        rst_from = cycle + 1;
        rst_to = cycle + 4;
      end
    endcase
    rst_now = !(cycle >= rst_from && cycle <= rst_to);
    aresetn_now = !(cycle >= aresetn_from && cycle <= aresetn_to);
    rst_n = rst_now;
    axi_aresetn = aresetn_now;
    hist_rst[cycle] = rst_now;
  endfunction

  // Handshakes

  function void take_intake();
    quad_t q;
    lane_item_t item;
    int valid_lanes;
    int runs;
    int lane_run[GROUP_LANES];
    int bank_extra;
    if (!(offering && s_rast_ready === 1'b1)) begin
      idle_since_accept++;
      return;
    end
    offering = 0;
    idle_since_accept = 0;
    last_progress = cycle;
    if (logic_in_reset(cycle))
      return;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = cycle;

    valid_lanes = 0;
    runs = plan_group(offer_data, 1, lane_run, bank_extra);
    for (int lane = 0; lane < GROUP_LANES; lane++) begin
      q = unpack_lane(offer_data[160 * lane +: 160]);
      if (q.valid) begin
        cnt_valid_quads++;
        valid_lanes++;
      end
      if (q.valid && q.coverage != 0) begin
        cnt_nonempty_quads++;
        outstanding_quads++;
        total_quads++;
        if (cycle + lane_run[lane] < HISTORY)
          hist_busy[cycle + lane_run[lane]] = 1;
      end

      // Queue the lane with the run it meets the merge stage in
      if (q.valid || q.tile_end) begin
        item.quad = q;
        item.cycle = cycle;
        item.offset = lane_run[lane];
        item.group = group_count;
        item.run = run_count + lane_run[lane];
        item.lane = lane;
        item.index = quad_index;
        item.merge_enable = reg_ctrl[0];
        item.depth_tol = reg_depth_tol[15:0];
        item.idle_timeout = reg_idle_timeout[15:0];
        item.flush = 0;
        lane_q.push_back(item);
        quad_cycle.push_back(cycle + lane_run[lane]);
        quad_index++;
      end
    end
    run_count += runs > 0 ? runs : 1;
    cnt_bank_low += bank_extra;
    cnt_bank_high += bank_extra_cycles(offer_data, 0);
    group_cycle.push_back(cycle);
    group_full.push_back(valid_lanes == GROUP_LANES);
    lanes_offered_total += GROUP_LANES;
    lanes_valid_total += valid_lanes;
    group_count++;
    accepted_groups_total++;
  endfunction

  function void take_dispatch();
    observed_t seen;
    record_t r;
    if (!(s_disp_valid === 1'b1 && disp_ready))
      return;
    last_progress = cycle;
    for (int j = 0; j < BEAT_RECORDS; j++) begin
      seen.bits = s_disp_data[128 * j +: 128];
      seen.cycle = cycle;
      r = unpack_record(seen.bits);
      if (!r.valid)
        continue;
      obs_q.push_back(seen);
      cnt_records++;
      total_records++;
      records_total++;
      outstanding_quads -= r.merged ? 2 : 1;
      if (r.merged) begin
        cnt_merged_records++;
        total_merges++;
      end
    end
  endfunction

  function void take_axi();
    bit [31:0] old_value;
    if (!(s_axi_phase === 1'b1)) begin
      axi_edge_pending = 0;
      return;
    end
    axi_edge_pending = 1;
    hs_aw = axi_awvalid && s_awready === 1'b1;
    hs_w = axi_wvalid && s_wready === 1'b1;
    hs_b = axi_bready && s_bvalid === 1'b1;
    hs_ar = axi_arvalid && s_arready === 1'b1;
    hs_r = axi_rready && s_rvalid === 1'b1;
    if (hs_aw != hs_w)
      fail("write address and write data taken on different edges");

    // Abandon every handshake on the first clk_axi edge that samples axi_aresetn low
    if (!aresetn_now) begin
      if (!axi_master_reset) begin
        reset_edge_cycle = cycle;
        reset_edge_handshakes = {hs_aw, hs_w, hs_b, hs_ar, hs_r};
        if (reset_edge_handshakes != '0)
          $display("[%0d] axi_aresetn taken on the edge of a handshake: aw %0d w %0d b %0d ar %0d r %0d, abandoned",
                   cycle, hs_aw, hs_w, hs_b, hs_ar, hs_r);
      end
      axi_master_reset = 1;
      hs_aw = 0;
      hs_w = 0;
      hs_b = 0;
      hs_ar = 0;
      hs_r = 0;
      b_pending = 0;
      r_pending = 0;
      return;
    end

    // Expect the value before a write on the same edge
    if (hs_ar) begin
      read_edge[read_now.id] = cycle;
      read_expect_any_resp = 0;
      read_expect_resp = register_mapped(read_now.addr) ? RESP_OKAY : RESP_SLVERR;
      read_expect_mask = '0;
      read_expect_data = '0;
      if (!register_mapped(read_now.addr)) begin
        read_expect_mask = '1;
      end else begin
        case (read_now.addr)
          REG_CTRL: begin
            read_expect_mask = '1;
            read_expect_data = {31'b0, reg_ctrl[0]};
          end
          REG_DEPTH_TOL: begin
            read_expect_mask = '1;
            read_expect_data = {16'b0, reg_depth_tol[15:0]};
          end
          REG_IDLE_TIMEOUT: begin
            read_expect_mask = '1;
            read_expect_data = {16'b0, reg_idle_timeout[15:0]};
          end
          REG_SNAPSHOT: begin
            read_expect_mask = '1;
          end
          REG_STATUS: begin
            read_expect_mask[27] = 1'b1;
            read_expect_data[27] = held_model.read_value();
          end
          default: begin
          end
        endcase
      end
    end

    // Follow writes in the bench's register copy
    if (hs_aw && hs_w) begin
      write_edge[write_now.id] = cycle;
      write_expect_any_resp = 0;
      write_expect_resp = register_mapped(write_now.addr) ? RESP_OKAY : RESP_SLVERR;
      case (write_now.addr)
        REG_CTRL: begin
          reg_ctrl = apply_strobe(reg_ctrl, write_now.data, write_now.strb);
          note_ctrl_write(write_now.strb[0] && write_now.data[1]);
        end
        REG_DEPTH_TOL: reg_depth_tol = apply_strobe(reg_depth_tol, write_now.data, write_now.strb);
        REG_IDLE_TIMEOUT: reg_idle_timeout = apply_strobe(reg_idle_timeout, write_now.data, write_now.strb);
        REG_SNAPSHOT: begin
          if (write_now.strb[0] && write_now.data[0])
            take_snapshot();
          if (write_now.strb[0] && write_now.data[1])
            clear_counts();
        end
        default: begin
        end
      endcase
    end

    // Check responses
    if (hs_b) begin
      write_done[b_waiting ? b_write.id : write_now.id] = 1;
      write_resp[b_waiting ? b_write.id : write_now.id] = s_bresp;
      if (!write_expect_any_resp && s_bresp != write_expect_resp)
        fail($sformatf("write to %03h answered %b, expected %b", b_waiting ? b_write.addr : write_now.addr, s_bresp, write_expect_resp));
    end
    if (hs_r) begin
      read_done[read_now.id] = 1;
      read_data[read_now.id] = s_rdata;
      read_resp[read_now.id] = s_rresp;
      if (!read_expect_any_resp && s_rresp != read_expect_resp)
        fail($sformatf("read of %03h answered %b, expected %b", read_now.addr, s_rresp, read_expect_resp));
      if (((s_rdata ^ read_expect_data) & read_expect_mask) != 0)
        fail($sformatf("read of %03h returned %08h, expected %08h", read_now.addr, s_rdata, read_expect_data & read_expect_mask));
    end

    // Note responses that wait
    b_pending = s_bvalid === 1'b1 && !hs_b;
    if (b_pending) begin
      b_pending_resp = s_bresp;
      b_after_reset = 0;
    end
    r_pending = s_rvalid === 1'b1 && !hs_r;
    if (r_pending) begin
      r_pending_data = s_rdata;
      r_pending_resp = s_rresp;
      r_after_reset = 0;
    end
  endfunction

  function void take_snapshot();
    snap_valid_quads = cnt_valid_quads;
    snap_nonempty_quads = cnt_nonempty_quads;
    snap_records = cnt_records;
    snap_merged_records = cnt_merged_records;
    snap_bank_low = cnt_bank_low;
    snap_bank_high = cnt_bank_high;
    snap_dispatch_stalls = cnt_dispatch_stalls;
    snap_hold_cycles = cnt_hold_cycles;
    snap_splits = model.splits - splits_base;
    snap_splits_run = model.splits_run - splits_run_base;
    snap_splits_uncertain = splits_uncertain;
    snap_cycle = cycle;
  endfunction

  // Cycle

  // Count the events of this cycle. A SNAPSHOT on this cycle's edge copies the
  // counts before them, and a clear on it keeps them.
  function void count_cycle();
    if (!logic_in_reset(cycle) && s_disp_valid === 1'b1 && !disp_ready)
      cnt_dispatch_stalls++;
    if (s_disp_valid === 1'b1 && !disp_ready)
      backpressure_total++;
    if (!logic_in_reset(cycle) && rast_valid && s_rast_ready !== 1'b1)
      cnt_hold_cycles++;
    if (!logic_in_reset(cycle) && s_rast_ready !== 1'b1)
      hold_total++;
  endfunction

  function void record_history();
    hist_outstanding[cycle] = outstanding_quads;
    hist_records[cycle] = records_total;
    hist_backpressure[cycle] = backpressure_total;
    hist_hold[cycle] = hold_total;
  endfunction

  function void tick();
    if (finished)
      return;
    cycle++;
    if (cycle >= HISTORY || cycle >= CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish_run();
      return;
    end
    if (cycle + GROUP_LANES < HISTORY)
      hist_busy[cycle + GROUP_LANES] = 0;

    // Sample
    s_rast_ready = rast_ready;
    s_disp_valid = disp_valid;
    s_disp_data = disp_data;
    s_awready = axi_awready;
    s_wready = axi_wready;
    s_bvalid = axi_bvalid;
    s_bresp = axi_bresp;
    s_arready = axi_arready;
    s_rvalid = axi_rvalid;
    s_rdata = axi_rdata;
    s_rresp = axi_rresp;
    s_axi_phase = axi_phase;

    // Trace the ports on request
    if (cycle < trace_cycles)
      $display("[%0d] rst_n %0d aresetn %0d | rast_ready %b disp_valid %b axi_phase %b awready %b wready %b bvalid %b arready %b rvalid %b",
               cycle, rst_prev, aresetn_prev, s_rast_ready, s_disp_valid, s_axi_phase, s_awready, s_wready, s_bvalid, s_arready, s_rvalid);

    // Check once the power-up reset has reached the logic
    axi_must_low = logic_in_reset(cycle - 1) || axi_release_edges < 2;
    if (cycle >= RESET_STAGES && !scan_quiet(cycle))
      check_ports();

    // Drive
    drive_resets();
    drive_intake();
    drive_dispatch();
    drive_axi();
    drive_trigger();
    scan_en = cycle >= scan_from && cycle <= scan_to;
    scan_in = scan_en ? 8'(port_rng.next()) : 8'd0;

    // Follow the dispatch port for STATUS bit 27
    hist_offered[cycle] = s_disp_valid === 1'b1 && !scan_quiet(cycle);
    held_model.step(hist_offered[cycle], disp_ready, logic_in_reset(cycle));
    hist_held[cycle] = held_model.latest;

    // Take handshakes of this cycle
    if (logic_in_reset(cycle) && !logic_in_reset(cycle - 1)) begin
      $display("[%0d] rst_n reaches the logic", cycle);
      core_reset_cycle = cycle;
      first_accept_after_reset = -1;
      take_dispatch();
      offering = offering && !(s_rast_ready === 1'b1);
      flush_after_reset();
      b_after_reset = 1;
      r_after_reset = 1;
    end else begin
      take_intake();
      take_dispatch();
    end
    if (!aresetn_now && aresetn_prev) begin
      $display("[%0d] axi_aresetn asserted", cycle);
      reg_ctrl = 32'h1;
      reg_depth_tol = '0;
      reg_idle_timeout = '0;
    end
    if (!aresetn_now && (s_axi_phase === 1'b1 || logic_in_reset(cycle))) begin
      reg_ctrl = 32'h1;
      reg_depth_tol = '0;
      reg_idle_timeout = '0;
    end
    if (scan_quiet(cycle)) begin
      axi_edge_pending = 0;
      b_pending = 0;
      r_pending = 0;
    end else begin
      take_axi();
      count_cycle();
    end
    if (!logic_in_reset(cycle) && logic_in_reset(cycle - 1)) begin
      reset_release_cycle = cycle;
      first_accept_after_reset = -1;
    end

    record_history();
    run_model(0);

    // Watch progress
    if ((lane_q.size() > 0 || attached < model.slots.size() || offering) && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d lanes waiting, %0d of %0d slots dispatched, offering %0d",
                     STALL_LIMIT, lane_q.size(), attached, model.slots.size(), offering));
      finish_run();
    end

    // Count clk_axi edges with both resets released. The AXI4-Lite outputs
    // close at a clk_axi edge that samples axi_aresetn low or that follows
    // an edge at which rst_n was sampled low.
    if (logic_in_reset(cycle) || (s_axi_phase === 1'b1 && (!aresetn_now || rst_sampled_low(cycle - 1))))
      axi_release_edges = 0;
    else if (s_axi_phase === 1'b1)
      axi_release_edges++;

    // Roll over
    rst_prev = rst_now;
    aresetn_prev = aresetn_now;
    phase_prev = (s_axi_phase === 1'b1);
    prev_axi_controls = {s_awready, s_wready, s_bvalid, s_arready, s_rvalid};
    prev_axi_data = {s_bresp, s_rdata, s_rresp};
    prev_disp_valid = s_disp_valid;
    prev_disp_ready = disp_ready;
    prev_disp_data = s_disp_data;
  endfunction

  always @(negedge clk)
    tick();

  function void print_summary();
    $display("[%0d] summary: %0d groups, %0d quads, %0d records, %0d merged, %0d closes by timing, %0d errors",
             cycle, accepted_groups_total, total_quads, total_records, total_merges, total_timing_closes, errors);
  endfunction

  // Runs, kept as class methods so that the simulator compiles each once

  class fmu_tb_runs;

    function new();
      traffic_on = 0;
      gen_constant_depth = 0;
      gen_empty_percent = 0;
      gen_tile_end_percent = 0;
      gen_invalid_percent = 0;
      filler_count = 0;
    endfunction

    function void clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++)
        stage[lane] = no_quad();
    endfunction

    // Queue the staged group. Lanes without a quad get a bank that no quad uses.
    function void push_group(int gap);
      bit [639:0] data;
      bit [3:0] used;
      int free_bank;
      offer_t offer;
      used = '0;
      for (int lane = 0; lane < GROUP_LANES; lane++)
        if (stage[lane].valid)
          used[bank_of(stage[lane])] = 1;
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        if (!stage[lane].valid) begin
          free_bank = 0;
          for (int b = 3; b >= 0; b--)
            if (!used[b])
              free_bank = b;
          stage[lane].qx[0] = free_bank[0];
          stage[lane].qy[0] = free_bank[1];
        end
        data[160 * lane +: 160] = pack_lane(stage[lane]);
      end
      offer.data = data;
      offer.gap = gap;
      intake_q.push_back(offer);
      clear_stage();
    endfunction

    // Queue the staged group as it stands
    function void push_group_raw(int gap);
      bit [639:0] data;
      offer_t offer;
      for (int lane = 0; lane < GROUP_LANES; lane++)
        data[160 * lane +: 160] = pack_lane(stage[lane]);
      offer.data = data;
      offer.gap = gap;
      intake_q.push_back(offer);
      clear_stage();
    endfunction

    // Release the power-up resets. With start=together both are at their
    // minimum lengths, with start=core rst_n is and axi_aresetn is released
    // later, and with start=axi axi_aresetn is and rst_n is released later.
    task power_up(string kind);
      if (kind == "core") begin
        wait_cycles(RESET_STAGES + 2 + POWER_UP_HOLD);
        wait_next_phase(1'b0);
        aresetn_to = cycle;
        $display("[%0d] power-up: rst_n released after 4 cycles, axi_aresetn now", cycle);
      end else if (kind == "axi") begin
        $display("[%0d] power-up: axi_aresetn released after 2 cycles, rst_n after %0d", cycle, 4 + POWER_UP_HOLD);
      end else if (kind == "together") begin
        $display("[%0d] power-up: rst_n for 4 cycles and axi_aresetn for 2 inside it", cycle);
      end else if (kind != "both") begin
        fail($sformatf("unknown power-up kind %s", kind));
      end
      wait_cycles(10);
      while (logic_in_reset(cycle) || axi_release_edges < 2 || !aresetn_now)
        @(posedge clk);
      if (kind != "both")
        check_power_up();
    endtask

    // Expect every register and counter at its reset value after power-up
    task check_power_up();
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      expect_read(REG_CTRL, 32'h1);
      expect_read(REG_DEPTH_TOL, 32'h0);
      expect_read(REG_IDLE_TIMEOUT, 32'h0);
      for (bit [11:0] a = REG_QUADS_IN; a <= REG_DISPATCH_STALLS; a += 12'h4)
        expect_read(a, 32'h0);
      read_status(occupancy, intake_held, merge_waiting);
      if (occupancy != 0 || intake_held || merge_waiting || !status_pipe_empty)
        fail($sformatf("STATUS after power-up: occupancy %0d held %0d waiting %0d pipe_empty %0d", occupancy, intake_held, merge_waiting, status_pipe_empty));
      axi_write(REG_SNAPSHOT, 32'h1);
      for (bit [11:0] a = REG_QUADS_IN; a <= REG_DISPATCH_STALLS; a += 12'h4)
        expect_read(a, 32'h0);
      if (records_total != 0)
        fail($sformatf("%0d records dispatched after power-up with no quad sent", records_total));
      $display("[%0d] power-up: registers, counters and STATUS at reset values", cycle);
    endtask

    // Test tasks

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_intake_done(int limit = 20000);
      int waited;
      waited = 0;
      while ((intake_q.size() > 0 || offering) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail("intake did not take the queued groups");
    endtask

    // Wait until every accepted quad has left in a record
    task wait_model_idle(int limit = 6000);
      int waited;
      waited = 0;
      while (!(model_idle() && intake_q.size() == 0 && !offering) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("records still pending after %0d cycles: %0d lanes waiting, %0d of %0d slots dispatched",
                       limit, lane_q.size(), attached, model.slots.size()));
    endtask

    // Close every open slot by ending both tile slots, then wait for the records
    task drain();
      clear_stage();
      stage[0] = tile_end_lane(1'b0);
      stage[1] = tile_end_lane(1'b1);
      push_group(0);
      wait_intake_done();
      wait_model_idle();
      wait_cycles(4);
    endtask

    function int axi_queue_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                                 int aw_delay = 0, int w_delay = 0, int b_delay = 0);
      axi_write_t item;
      item.id = axi_next_id++;
      item.addr = addr;
      item.data = data;
      item.strb = strb;
      item.aw_delay = aw_delay;
      item.w_delay = w_delay;
      item.b_delay = b_delay;
      write_q.push_back(item);
      return item.id;
    endfunction

    function int axi_queue_read(bit [11:0] addr, int ar_delay = 0, int r_delay = 0);
      axi_read_t item;
      item.id = axi_next_id++;
      item.addr = addr;
      item.ar_delay = ar_delay;
      item.r_delay = r_delay;
      read_q.push_back(item);
      return item.id;
    endfunction

    task axi_wait_write(int id, output bit [1:0] resp);
      int waited;
      waited = 0;
      while (!write_done.exists(id) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (!write_done.exists(id)) begin
        fail($sformatf("AXI4-Lite write %0d not answered", id));
        resp = RESP_ABANDONED;
      end else begin
        resp = write_resp[id];
      end
    endtask

    task axi_wait_read(int id, output bit [31:0] data, output bit [1:0] resp);
      int waited;
      waited = 0;
      while (!read_done.exists(id) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (!read_done.exists(id)) begin
        fail($sformatf("AXI4-Lite read %0d not answered", id));
        data = '0;
        resp = RESP_ABANDONED;
      end else begin
        data = read_data[id];
        resp = read_resp[id];
      end
    endtask

    task axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
      int id;
      bit [1:0] resp;
      id = axi_queue_write(addr, data, strb);
      axi_wait_write(id, resp);
    endtask

    task axi_read(bit [11:0] addr, output bit [31:0] data);
      int id;
      bit [1:0] resp;
      id = axi_queue_read(addr);
      axi_wait_read(id, data, resp);
    endtask

    task set_config(bit merge_enable, bit [15:0] depth_tol, bit [15:0] idle_timeout);
      bit [31:0] value;
      axi_write(REG_CTRL, {31'b0, merge_enable});
      axi_write(REG_DEPTH_TOL, {16'b0, depth_tol});
      axi_write(REG_IDLE_TIMEOUT, {16'b0, idle_timeout});
      axi_read(REG_CTRL, value);
      axi_read(REG_DEPTH_TOL, value);
      axi_read(REG_IDLE_TIMEOUT, value);
      $display("[%0d] configuration: merge_enable %0d depth_tol %0d idle_timeout %0d", cycle, merge_enable, depth_tol, idle_timeout);
    endtask

    task read_status(output int occupancy, output bit intake_held, output bit merge_waiting);
      bit [31:0] value;
      axi_read(REG_STATUS, value);
      occupancy = value[8:0];
      intake_held = value[24];
      merge_waiting = value[25];
      status_pipe_empty = value[26];
      status_dispatch_held = value[27];
      if ((value & ~32'h0F00_01FF) != 0)
        fail($sformatf("STATUS reserved bits set: %08h", value));
    endtask

    // STATUS in a quiet state: ring holds exactly the open slots
    task check_status_quiet();
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      read_status(occupancy, intake_held, merge_waiting);
      if (lane_q.size() != 0 || occupancy != model.slots.size() - attached || intake_held || merge_waiting || !status_pipe_empty)
        fail($sformatf("STATUS occupancy %0d held %0d waiting %0d pipe_empty %0d, expected %0d slots, no stall and an empty pipeline",
                       occupancy, intake_held, merge_waiting, status_pipe_empty, model.slots.size() - attached));
      else
        $display("[%0d] STATUS occupancy %0d as expected", cycle, occupancy);
    endtask

    // Snapshot the counters and compare them with the bench's counts
    task check_counters(bit clear = 0);
      bit [31:0] quads_in;
      bit [31:0] invocations_out;
      bit [31:0] merges;
      bit [31:0] splits;
      bit [31:0] bank_stalls;
      bit [31:0] ring_stalls;
      bit [31:0] dispatch_stalls;
      axi_write(REG_SNAPSHOT, clear ? 32'h3 : 32'h1);
      axi_read(REG_QUADS_IN, quads_in);
      axi_read(REG_INVOCATIONS_OUT, invocations_out);
      axi_read(REG_MERGES, merges);
      axi_read(REG_SPLITS, splits);
      axi_read(REG_BANK_STALLS, bank_stalls);
      axi_read(REG_RING_STALLS, ring_stalls);
      axi_read(REG_DISPATCH_STALLS, dispatch_stalls);
      $display("[%0d] counters: quads_in %0d invocations_out %0d merges %0d splits %0d bank_stalls %0d ring_stalls %0d dispatch_stalls %0d",
               cycle, quads_in, invocations_out, merges, splits, bank_stalls, ring_stalls, dispatch_stalls);
      if (quads_in != snap_nonempty_quads)
        fail($sformatf("QUADS_IN %0d, bench counted %0d quads with coverage", quads_in, snap_nonempty_quads));
      if (invocations_out != snap_records)
        fail($sformatf("INVOCATIONS_OUT %0d, bench counted %0d records", invocations_out, snap_records));
      if (merges != snap_merged_records)
        fail($sformatf("MERGES %0d, bench counted %0d merged records", merges, snap_merged_records));
      // Allow the owner's state as its run found it or in stream order
      if (int'(splits) < (snap_splits < snap_splits_run ? snap_splits : snap_splits_run) - snap_splits_uncertain
          || int'(splits) > (snap_splits > snap_splits_run ? snap_splits : snap_splits_run))
        fail($sformatf("SPLITS %0d, model gives %0d in stream order and %0d as each run found its owners (%0d of them may have met a slot closed by timing)",
                       splits, snap_splits, snap_splits_run, snap_splits_uncertain));
      if (exact_bank_stalls) begin
        if (bank_stalls != snap_bank_low)
          fail($sformatf("BANK_STALLS %0d, bench counted %0d extra cycles for bank conflicts", bank_stalls, snap_bank_low));
      end else if (int'(bank_stalls) < snap_bank_low || int'(bank_stalls) > snap_bank_high + snap_hold_cycles) begin
        fail($sformatf("BANK_STALLS %0d outside %0d to %0d", bank_stalls, snap_bank_low, snap_bank_high + snap_hold_cycles));
      end
      if (ring_stall_rule == 1 && ring_stalls != 0)
        fail($sformatf("RING_STALLS %0d in a run that never fills the ring", ring_stalls));
      if (ring_stall_rule == 2 && ring_stalls == 0)
        fail("RING_STALLS zero in a run that fills the ring");
      if (dispatch_stalls != snap_dispatch_stalls)
        fail($sformatf("DISPATCH_STALLS %0d, bench counted %0d", dispatch_stalls, snap_dispatch_stalls));
    endtask

    // End a run: close everything, compare the counters, report
    task finish_test();
      drain();
      if (obs_q.size() > 0)
        fail($sformatf("%0d dispatched records match no accepted quad", obs_q.size()));
      for (int id = 0; id < rec_final.size(); id++)
        if (!rec_final[id])
          fail($sformatf("slot %0d never compared", id));
      if (expect_merged.size() > 0 || expect_dispatch_low.size() > 0)
        fail($sformatf("%0d directed records never seen", expect_merged.size() + expect_dispatch_low.size()));
      check_counters();
      check_status_quiet();
      if (expect_merges && total_merges == 0)
        fail("no merge in a run that should merge");
      if (then_test != "")
        start_then_test();
      finish_run();
    endtask

    // Random stream generator

    bit [23:0] gen_prim;
    bit [60:0] gen_key;
    bit        gen_tile;
    bit [23:0] gen_zbase;
    bit [15:0] gen_coverage[POSITIONS];
    bit        gen_used[POSITIONS];
    int        gen_previous[$];
    int        gen_current[$];
    int        gen_center_x;
    int        gen_center_y;
    bit        gen_constant_depth;
    int        gen_empty_percent;
    int        gen_tile_end_percent;
    int        gen_invalid_percent;

    function void gen_start(bit [23:0] prim);
      gen_prim = prim;
      gen_key = rand_key();
      gen_tile = 0;
      gen_zbase = 24'h400000;
      gen_previous.delete();
      gen_current.delete();
      gen_center_x = 4;
      gen_center_y = 4;
      for (int p = 0; p < POSITIONS; p++) begin
        gen_coverage[p] = '0;
        gen_used[p] = 0;
      end
    endfunction

    function void gen_advance(int step);
      foreach (gen_current[i])
        gen_used[gen_current[i]] = 0;
      if (step == 1)
        gen_previous = gen_current;
      else
        gen_previous.delete();
      gen_current.delete();
      gen_prim = gen_prim + step[23:0];
      if (chance(15))
        gen_key = rand_key();
      if (!gen_constant_depth && chance(10))
        gen_zbase = gen_zbase + 24'h003000;
      if (chance(20)) begin
        gen_center_x = rand_range(1, 14);
        gen_center_y = rand_range(1, 14);
      end
    endfunction

    function quad_t gen_quad();
      quad_t q;
      int position;
      int pick;
      bit found;
      bit [15:0] coverage;
      bit [23:0] low;
      bit [23:0] high;

      // Step the primitive
      pick = rand_range(0, 99);
      if (gen_current.size() == 0 && gen_previous.size() == 0 && pick < 40)
        pick = 60;
      if (pick >= 50 || gen_current.size() >= 12) begin
        if (pick < 88)
          gen_advance(1);
        else if (pick < 94)
          gen_advance(2);
        else if (pick < 98)
          gen_advance(3);
        else
          gen_advance(rand_range(4, 3000));
      end

      // Pick a position near the last primitive's quads
      found = 0;
      for (int attempt = 0; attempt < 10 && !found; attempt++) begin
        if (gen_previous.size() > 0 && chance(65)) begin
          position = gen_previous[rand_range(0, gen_previous.size() - 1)];
          position[8] = gen_tile;
        end else begin
          position = 4'(gen_center_y + rand_range(-2, 2)) * 16;
          position = {gen_tile, position[7:4], 4'(gen_center_x + rand_range(-2, 2))};
        end
        if (!gen_used[position])
          found = 1;
      end
      if (!found)
        return no_quad();
      gen_used[position] = 1;
      gen_current.push_back(position);

      // Pick coverage
      pick = rand_range(0, 99);
      if (pick < gen_empty_percent) begin
        coverage = '0;
      end else if (pick < 60 && gen_coverage[position] != 16'hFFFF) begin
        coverage = 16'(rand32()) & ~gen_coverage[position];
        if (coverage == 0)
          coverage = ~gen_coverage[position];
      end else if (pick < 70) begin
        coverage = 16'hFFFF;
      end else begin
        coverage = 16'(rand32());
        if (coverage == 0)
          coverage = 16'h0001;
      end
      if (coverage != 0)
        gen_coverage[position] = coverage;

      // Pick depth
      if (gen_constant_depth) begin
        low = 24'h200000;
        high = 24'h200000;
      end else begin
        low = gen_zbase + 12'(rand32());
        high = low + 13'(rand32());
        if (chance(8))
          low = low + 24'h040000;
        if (high < low)
          high = low;
      end
      q = make_quad(position[8], position[3:0], position[7:4], coverage, low, high, gen_prim, gen_key);
      return q;
    endfunction

    // One random group into the staging buffer
    function void gen_group();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        if (chance(gen_invalid_percent))
          stage[lane] = no_quad();
        else
          stage[lane] = gen_quad();
        if (chance(gen_tile_end_percent)) begin
          stage[lane].tile_end = 1;
          stage[lane].tile = gen_tile;
          for (int p = 0; p < POSITIONS; p++)
            if (p[8] == gen_tile)
              gen_coverage[p] = '0;
          if (chance(50)) begin
            gen_tile = !gen_tile;
            gen_previous.delete();
          end
        end
      end
    endfunction

    // Triangle strip rasterizer

    // Sample positions of the 4x pattern, in pixels
    real sample_x[4] = '{0.375, 0.875, 0.125, 0.625};
    real sample_y[4] = '{0.125, 0.375, 0.625, 0.875};

    real strip_top_left[8];
    real strip_top_right[8];
    int  strip_edges;
    real strip_gradient_x;
    real strip_gradient_y;
    real strip_depth_base;
    real strip_depth_offset[8];

    function bit [15:0] strip_coverage(int band, int qx, int qy);
      bit [15:0] coverage;
      real x;
      real y;
      real above;
      real below;
      coverage = '0;
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          x = 2.0 * qx + (p % 2) + sample_x[s];
          y = 2.0 * qy + (p / 2) + sample_y[s];
          if (band > 0) begin
            above = strip_top_left[band - 1] + (strip_top_right[band - 1] - strip_top_left[band - 1]) * x / 32.0;
            if (y < above)
              continue;
          end
          if (band < strip_edges) begin
            below = strip_top_left[band] + (strip_top_right[band] - strip_top_left[band]) * x / 32.0;
            if (y >= below)
              continue;
          end
          coverage[4 * p + s] = 1'b1;
        end
      end
      return coverage;
    endfunction

    function void strip_depth(int band, int qx, int qy, bit [15:0] coverage,
                                        output bit [23:0] low, output bit [23:0] high);
      real z;
      real z_low;
      real z_high;
      z_low = 1.0e9;
      z_high = -1.0e9;
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 4; s++)
          if (coverage[4 * p + s]) begin
            z = strip_depth_base + strip_depth_offset[band]
              + strip_gradient_x * (2.0 * qx + (p % 2) + sample_x[s])
              + strip_gradient_y * (2.0 * qy + (p / 2) + sample_y[s]);
            if (z < z_low)
              z_low = z;
            if (z > z_high)
              z_high = z;
          end
      low = 24'(int'(z_low));
      high = 24'(int'(z_high));
    endfunction

    // One tile of a strip. Strip vertices alternate far left and far right of
    // the tile, so each triangle crosses the tile as a band between two shallow
    // edges. Each edge lies in the top quad row of a stamp row, where both
    // triangles cover part of every quad it crosses.
    function void strip_tile(bit tile, int edge_rows[$], int tile_index);
      bit [23:0] first_prim;
      bit [60:0] keys[8];
      bit [15:0] coverage;
      bit [23:0] low;
      bit [23:0] high;
      int groups;
      int last_group_lanes;
      strip_edges = edge_rows.size();
      for (int e = 0; e < strip_edges; e++) begin
        strip_top_left[e] = 4.0 * edge_rows[e] + 0.25 + 1.5 * (rand_range(0, 1000) / 1000.0);
        strip_top_right[e] = 4.0 * edge_rows[e] + 0.25 + 1.5 * (rand_range(0, 1000) / 1000.0);
      end
      strip_gradient_x = rand_range(-200, 200);
      strip_gradient_y = rand_range(-200, 200);
      strip_depth_base = 24'h300000 + rand_range(0, 24'h0FFFFF);
      first_prim = gen_prim;
      for (int band = 0; band <= strip_edges; band++) begin
        strip_depth_offset[band] = (band > 0 && chance(12)) ? 40000.0 : 0.0;
        keys[band] = (band == 0 || chance(15)) ? rand_key() : keys[band - 1];
      end
      for (int band = 0; band <= strip_edges; band++) begin
        for (int row = 0; row < 8; row++) begin
          for (int column = 0; column < 8; column++) begin
            clear_stage();
            groups = 0;
            for (int lane = 0; lane < GROUP_LANES; lane++) begin
              coverage = strip_coverage(band, 2 * column + lane % 2, 2 * row + lane / 2);
              if (coverage != 0) begin
                strip_depth(band, 2 * column + lane % 2, 2 * row + lane / 2, coverage, low, high);
                stage[lane] = make_quad(tile, 2 * column + lane % 2, 2 * row + lane / 2, coverage,
                                        low, high, first_prim + band[23:0], keys[band]);
                groups++;
              end
            end
            if (groups == 0)
              continue;
            if (band == strip_edges && row == 7 && column == 7) begin
              stage[3].tile_end = 1;
              stage[3].tile = tile;
            end
            push_group(0);
          end
        end
      end
      gen_prim = first_prim + strip_edges[23:0] + 24'd1;
    endfunction

    // Directed cases with an exact outcome. An older record waits for
    // disp_ready through each case, the ring stays far from full and the idle
    // time-out is off, so no timing rule can close a slot and every merge that
    // the rules allow must happen.

    // Stop dispatch behind one closed record
    task hold_dispatch(bit [23:0] prim);
      disp_percent = 0;
      clear_stage();
      stage[0] = make_quad(1'b1, 15, 15, 16'hFFFF, 24'h200000, 24'h200000, prim, rand_key());
      push_group(0);
    endtask

    // Restart dispatch and close what is left
    task release_dispatch();
      wait_intake_done();
      wait_cycles(24);
      disp_percent = 100;
      drain();
    endtask

    // Open a partial quad while the older record moves through retirement
    task exact_retire(bit [23:0] prim, int gap);
      bit [60:0] key;
      int lane;
      int position;
      key = rand_key();
      lane = gap % GROUP_LANES;
      position = random_position(rand_range(0, 3));
      hold_dispatch(prim);
      clear_stage();
      stage[lane] = make_quad(1'b0, position % 16, position / 16, 16'h0F0F, 24'h100000, 24'h100100, prim + 24'd2, key);
      push_group(gap);
      clear_stage();
      stage[(lane + 1) % GROUP_LANES] = make_quad(1'b0, position % 16, position / 16, 16'hF0F0, 24'h100000, 24'h100100, prim + 24'd3, key);
      push_group(0);
      expect_merged[record_key(prim + 24'd2, 1'b0, position % 16, position / 16)] = 1;
      release_dispatch();
    endtask

    // End tile slot tile in one lane, between quads of both tile slots that
    // meet open owners. Bit i of other_tiles puts lane i in the other tile slot.
    task exact_tile_end(bit [23:0] prim, bit tile, int end_lane, bit end_on_quad, bit [3:0] other_tiles);
      bit [60:0] key;
      int position[GROUP_LANES];
      bit lane_tile[GROUP_LANES];
      bit cut;
      key = rand_key();
      hold_dispatch(prim - 24'd2);

      // Open an owner in every other lane
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        lane_tile[lane] = tile ^ other_tiles[lane];
        position[lane] = random_position(lane);
        if (lane != end_lane)
          stage[lane] = make_quad(lane_tile[lane], position[lane] % 16, position[lane] / 16, 16'h00FF,
                                  24'h300000, 24'h300400, prim, key);
      end
      push_group(0);

      // Send the next primitive with the tile end among its lanes
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        if (lane == end_lane)
          continue;
        cut = lane_tile[lane] == tile && lane > end_lane;
        stage[lane] = make_quad(lane_tile[lane], position[lane] % 16, position[lane] / 16, 16'hFF00,
                                24'h300000, 24'h300400, prim + 24'd1, key);
        expect_merged[record_key(prim, lane_tile[lane], position[lane] % 16, position[lane] / 16)] = !cut;
      end
      if (end_on_quad)
        stage[end_lane] = make_quad(tile, position[end_lane] % 16, position[end_lane] / 16, 16'h0F0F,
                                    24'h300000, 24'h300400, prim + 24'd1, key);
      else
        stage[end_lane] = tile_end_lane(tile);
      stage[end_lane].tile_end = 1;
      push_group(0);
      release_dispatch();
    endtask

    // Meet each edge of the depth tolerance in each lane. Lane i takes edge
    // (i + rotation) mod 4: zmin at and one past entry_zmax + DEPTH_TOL, then
    // zmax at and one short of entry_zmin - DEPTH_TOL.
    task exact_depth(bit [23:0] prim, bit [15:0] tolerance, int rotation, int spacing);
      bit [60:0] key;
      int position[GROUP_LANES];
      bit [15:0] low[GROUP_LANES];
      bit [15:0] high[GROUP_LANES];
      bit [15:0] quad_low;
      bit [15:0] quad_high;
      int edge_kind;
      key = rand_key();
      hold_dispatch(prim - 24'd2);

      // Open owners. Bits 11:4 of both bounds are set, so that a bound that
      // loses one of them moves an edge by at least 16.
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        position[lane] = random_position(lane);
        low[lane] = 16'(rand_range(16'h2000, 16'h6000)) | 16'h0FF0;
        high[lane] = (low[lane] + 16'(rand_range(0, 64))) | 16'h0FF0;
        stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, 16'h0033,
                                {low[lane], 8'(rand_range(0, 127))}, {high[lane], 8'(rand_range(128, 255))}, prim, key);
      end
      push_group(0);

      // Send the next primitive at the edges
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        edge_kind = (lane + rotation) % 4;
        case (edge_kind)
          0: begin
            quad_low = high[lane] + tolerance;
            quad_high = quad_low + 16'(rand_range(0, 3));
          end
          1: begin
            quad_low = high[lane] + tolerance + 16'd1;
            quad_high = quad_low + 16'(rand_range(0, 3));
          end
          2: begin
            quad_high = low[lane] - tolerance;
            quad_low = quad_high - 16'(rand_range(0, 3));
          end
          default: begin
            quad_high = low[lane] - tolerance - 16'd1;
            quad_low = quad_high - 16'(rand_range(0, 3));
          end
        endcase
        stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, 16'hCC00,
                                {quad_low, 8'(rand_range(0, 127))}, {quad_high, 8'(rand_range(128, 255))}, prim + 24'd1, key);
        expect_merged[record_key(prim, 1'b0, position[lane] % 16, position[lane] / 16)] = edge_kind % 2 == 0;
      end
      push_group(spacing);
      release_dispatch();
    endtask

    // Mix two primitives in one group, then meet the older one's slots with
    // the next primitive (merge) or the one after it (close, two behind)
    task exact_mixed(bit [23:0] prim, int shift, int first_count, bit two_past);
      bit [60:0] key;
      int position[GROUP_LANES];
      int filler;
      key = rand_key();
      hold_dispatch(prim - 24'd2);

      // Move the ring tail with full quads
      if (shift > 0) begin
        clear_stage();
        for (int lane = 0; lane < shift; lane++) begin
          filler = random_position(lane);
          stage[lane] = make_quad(1'b1, filler % 16, filler / 16, 16'hFFFF, 24'h300000, 24'h300000, prim, key);
        end
        push_group(0);
      end

      // Open slots of both primitives in one group
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        position[lane] = random_position(lane);
        stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, 16'h0F0F, 24'h300000, 24'h300000,
                                lane < first_count ? prim : prim + 24'd1, key);
      end
      push_group(0);

      // Follow at the same positions
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        if (lane < first_count) begin
          stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, 16'hF0F0, 24'h300000, 24'h300000,
                                  two_past ? prim + 24'd2 : prim + 24'd1, key);
          expect_merged[record_key(prim, 1'b0, position[lane] % 16, position[lane] / 16)] = !two_past;
        end else if (two_past) begin
          stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, 16'hF0F0, 24'h300000, 24'h300000,
                                  prim + 24'd2, key);
          expect_merged[record_key(prim + 24'd1, 1'b0, position[lane] % 16, position[lane] / 16)] = 1;
        end
      end
      push_group(0);
      release_dispatch();
    endtask

    // Merge into a slot in a run that also allocates in its macro pair, so
    // that the merge waits in a write queue while the slot retires. The slots
    // around it close at once, so that retirement reaches it without delay.
    // Full quads ahead shift it through every slot residue, and dispatch stops
    // stop_delay cycles later, so that a beat that took a queued merge can
    // wait at the macro outputs.
    task exact_claim(bit [23:0] prim, int fillers, int spacing, int stop_delay);
      bit [60:0] key;
      int position;
      int other;
      key = rand_key();

      // Send full quads ahead, one a group
      for (int f = 0; f < fillers; f++) begin
        clear_stage();
        stage[0] = make_quad(1'b1, f, 15, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
        push_group(0);
      end

      // Open one slot in lane 2 between full quads
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        other = random_position(lane);
        if (lane == 2)
          position = other;
        stage[lane] = make_quad(1'b0, other % 16, other / 16, lane == 2 ? 16'h0033 : 16'hFFFF,
                                24'h200000, 24'h200000, prim + 24'd1, key);
      end
      push_group(0);

      // Merge into it in lane 2 beside an allocation in lane 3
      clear_stage();
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        other = random_position(lane);
        if (lane == 2)
          stage[lane] = make_quad(1'b0, position % 16, position / 16, 16'hCC00, 24'h200000, 24'h200000, prim + 24'd2, key);
        else
          stage[lane] = make_quad(1'b1, other % 16, other / 16, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd2, key);
      end
      push_group(spacing);
      expect_merged[record_key(prim + 24'd1, 1'b0, position % 16, position / 16)] = 1;

      // Stop dispatch for a while, then close the rest
      wait_intake_done();
      wait_cycles(stop_delay);
      disp_percent = 0;
      wait_cycles(16);
      disp_percent = 100;
      wait_model_idle();
    endtask

    // Queue three merges into one pending-buffer macro at once. Slots first,
    // first + 8 and first + 16 share a macro, and the run that merges into the
    // first of them also allocates first + 20 in the same pair, so that all
    // three merges wait in that macro's queue.
    task exact_queue(inout bit [23:0] prim, input int residue);
      bit [60:0] key;
      int position[3];
      int filler;
      key = rand_key();
      align_ring((residue + 7) % 8, prim, 8);
      hold_dispatch(prim);
      filler = 0;

      // Open three slots eight apart between full quads
      for (int k = 0; k < 5; k++) begin
        clear_stage();
        for (int lane = 0; lane < GROUP_LANES; lane++) begin
          if (k % 2 == 0 && lane == 0) begin
            position[k / 2] = random_position(k / 2 + 1);
            stage[lane] = make_quad(1'b0, position[k / 2] % 16, position[k / 2] / 16, 16'h0F0F,
                                    24'h200000, 24'h200000, prim + 24'd1, key);
          end else begin
            stage[lane] = make_quad(1'b1, filler % 16, filler / 16, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd1, key);
            filler++;
          end
        end
        push_group(0);
      end

      // Merge into all three beside an allocation in their pair
      clear_stage();
      filler = random_position(0);
      stage[0] = make_quad(1'b0, filler % 16, filler / 16, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd2, key);
      for (int k = 0; k < 3; k++) begin
        stage[k + 1] = make_quad(1'b0, position[k] % 16, position[k] / 16, 16'hF0F0, 24'h200000, 24'h200000, prim + 24'd2, key);
        expect_merged[record_key(prim + 24'd1, 1'b0, position[k] % 16, position[k] / 16)] = 1;
      end
      push_group(0);
      release_dispatch();
      prim = prim + 24'd4;
    endtask

    // Whole ring laps

    // Push full quads one at a time until the allocation count reaches a residue
    task align_ring(int residue, inout bit [23:0] prim, input int modulus = 4);
      int position;
      wait_model_idle();
      while (model.slots.size() % modulus != residue) begin
        clear_stage();
        position = random_position(0);
        stage[0] = make_quad(1'b0, position % 16, position / 16, 16'hFFFF, 24'h200000, 24'h200000, prim, rand_key());
        prim = prim + 24'd1;
        push_group(0);
        wait_intake_done();
        wait_model_idle();
      end
    endtask

    // Wrap the ring in groups of four at each alignment, then take every slot
    // number again one at a time, so that each slot number is read at each
    // place in a beat and then reused
    task wrap_laps(inout bit [23:0] prim);
      bit [60:0] key;
      bit [15:0] coverage[GROUP_LANES];
      int position[GROUP_LANES];
      for (int offset = 0; offset < 4; offset++) begin
        // Lead with a full quad so that the first pair never meets an empty ring
        align_ring((offset + 3) % 4, prim);
        clear_stage();
        stage[0] = make_quad(1'b1, 15, 15, 16'hFFFF, 24'h200000, 24'h200000, prim, rand_key());
        push_group(0);
        prim = prim + 24'd2;

        // Allocate four slots and merge into all of them in the next group
        for (int pair = 0; pair < RING_SLOTS / GROUP_LANES; pair++) begin
          key = rand_key();
          clear_stage();
          for (int lane = 0; lane < GROUP_LANES; lane++) begin
            position[lane] = random_position(lane);
            coverage[lane] = 16'(rand_range(1, 16'hFFFE));
            stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, coverage[lane],
                                    24'h200000, 24'h200000, prim, key);
          end
          push_group(0);
          clear_stage();
          for (int lane = 0; lane < GROUP_LANES; lane++) begin
            stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, ~coverage[lane],
                                    24'h200000, 24'h200000, prim + 24'd1, key);
            expect_merged[record_key(prim, 1'b0, position[lane] % 16, position[lane] / 16)] = 1;
          end
          push_group(0);
          prim = prim + 24'd2;
          if (intake_q.size() > 16)
            wait_intake_done();
        end
        wait_intake_done();
        wait_model_idle();
        $display("[%0d] wrap laps: groups of four from slot residue %0d done, %0d allocations", cycle, offset, model.slots.size());

        // Reuse every slot number with the retire pointer at the tail
        for (int single = 0; single < RING_SLOTS; single++) begin
          clear_stage();
          position[0] = random_position(single % 4);
          stage[single % 4] = make_quad(1'b0, position[0] % 16, position[0] / 16, 16'hFFFF,
                                        24'h200000, 24'h200000, prim, rand_key());
          prim = prim + 24'd1;
          push_group(3);
          if (intake_q.size() > 16)
            wait_intake_done();
        end
        wait_intake_done();
        wait_model_idle();
        $display("[%0d] wrap laps: single slots after residue %0d done, %0d allocations", cycle, offset, model.slots.size());
      end
    endtask

    // Mix two primitives in every group of whole laps, so that slots of the
    // older primitive fall on every slot number. The next group merges the
    // older primitive's slots and, with the primitive after, the newer one's.
    task mixed_laps(inout bit [23:0] prim);
      bit [60:0] key;
      int position[GROUP_LANES];
      int filler;
      for (int offset = 0; offset < 4; offset++) begin
        align_ring(offset, prim);
        for (int step = 0; step < RING_SLOTS / GROUP_LANES; step++) begin
          key = rand_key();
          clear_stage();
          filler = random_position(0);
          stage[0] = make_quad(1'b1, filler % 16, filler / 16, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
          for (int lane = 1; lane < GROUP_LANES; lane++) begin
            position[lane] = random_position(lane);
            stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, 16'h0F0F,
                                    24'h200000, 24'h200000, lane < 3 ? prim : prim + 24'd1, key);
          end
          push_group(0);
          clear_stage();
          for (int lane = 1; lane < GROUP_LANES; lane++) begin
            stage[lane] = make_quad(1'b0, position[lane] % 16, position[lane] / 16, 16'hF0F0,
                                    24'h200000, 24'h200000, lane < 3 ? prim + 24'd1 : prim + 24'd2, key);
            expect_merged[record_key(lane < 3 ? prim : prim + 24'd1, 1'b0, position[lane] % 16, position[lane] / 16)] = 1;
          end
          push_group(0);
          prim = prim + 24'd3;
          if (intake_q.size() > 16)
            wait_intake_done();
        end
        wait_intake_done();
        wait_model_idle();
        $display("[%0d] mixed laps: residue %0d done, %0d allocations", cycle, offset, model.slots.size());
      end
    endtask

    // Take every position of tile slot 0 once, one slot number each, then
    // meet each of those stale entries in lane 2 while its owner number is
    // open at a position of tile slot 1. The open slot merges one group later.
    task stale_laps(inout bit [23:0] prim);
      bit [60:0] key;
      int stale[RING_SLOTS];
      int free_positions[4][$];
      int first;
      int allocations;
      int target;
      int target_bank;
      int banks[$];
      int position[GROUP_LANES];
      int pick;
      wait_model_idle();

      // Shuffle the positions of each bank
      for (int p = 0; p < RING_SLOTS; p++)
        free_positions[(p / 16) % 2 * 2 + p % 2].push_back(p);
      for (int b = 0; b < 4; b++)
        for (int i = free_positions[b].size() - 1; i > 0; i--) begin
          pick = rand_range(0, i);
          target = free_positions[b][i];
          free_positions[b][i] = free_positions[b][pick];
          free_positions[b][pick] = target;
        end

      // Write every entry of tile slot 0 with its own slot number
      first = model.slots.size();
      for (int group = 0; group < RING_SLOTS / GROUP_LANES; group++) begin
        clear_stage();
        key = rand_key();
        for (int lane = 0; lane < GROUP_LANES; lane++)
          stage[lane] = make_quad(1'b0, free_positions[lane][group] % 16, free_positions[lane][group] / 16, 16'hFFFF,
                                  24'h200000, 24'h200000, prim, key);
        prim = prim + 24'd1;
        push_group(0);
        if (intake_q.size() > 16)
          wait_intake_done();
      end
      wait_intake_done();
      wait_model_idle();
      for (int id = first; id < first + RING_SLOTS; id++)
        stale[id % RING_SLOTS] = model.slots[id].position[7:0];
      prim = prim + 24'd2;

      // Reuse each slot number against its stale entry
      allocations = model.slots.size();
      for (int step = 0; step < RING_SLOTS; step++) begin
        key = rand_key();
        target = (allocations + 1) % RING_SLOTS;
        target_bank = (stale[target] / 16) % 2 * 2 + stale[target] % 2;
        banks.delete();
        for (int b = 0; b < 4; b++)
          if (b != target_bank)
            banks.push_back(b);
        for (int i = 0; i < GROUP_LANES; i++) begin
          position[i] = random_position(i == 1 ? target_bank : banks[i == 0 ? 0 : i - 1]);
        end

        // Open slots at tile slot 1, the target in lane 1 behind a full quad
        clear_stage();
        stage[0] = make_quad(1'b1, position[0] % 16, position[0] / 16, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
        for (int lane = 1; lane < GROUP_LANES; lane++)
          stage[lane] = make_quad(1'b1, position[lane] % 16, position[lane] / 16, 16'h3C3C,
                                  24'h200000, 24'h200000, prim, key);
        push_group(0);

        // Meet the stale entry in lane 2 and merge the other two slots
        clear_stage();
        stage[0] = make_quad(1'b1, position[2] % 16, position[2] / 16, 16'hC3C3, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[1] = make_quad(1'b1, position[3] % 16, position[3] / 16, 16'hC3C3, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[2] = make_quad(1'b0, stale[target] % 16, stale[target] / 16, 16'h0101, 24'h200000, 24'h200000, prim + 24'd1, key);
        push_group(0);
        expect_merged[record_key(prim, 1'b1, position[2] % 16, position[2] / 16)] = 1;
        expect_merged[record_key(prim, 1'b1, position[3] % 16, position[3] / 16)] = 1;

        // Merge the target one group later
        clear_stage();
        stage[3] = make_quad(1'b1, position[1] % 16, position[1] / 16, 16'hC3C3, 24'h200000, 24'h200000, prim + 24'd1, key);
        push_group(0);
        expect_merged[record_key(prim, 1'b1, position[1] % 16, position[1] / 16)] = 1;
        allocations += 5;
        prim = prim + 24'd2;
        if (intake_q.size() > 16)
          wait_intake_done();
      end

      // Close the last stale quad's slot with a primitive two past it
      clear_stage();
      stage[0] = make_quad(1'b1, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd1, rand_key());
      push_group(0);
      prim = prim + 24'd3;
      wait_intake_done();
      wait_model_idle();
      $display("[%0d] stale laps: %0d slot numbers met their stale entries, %0d allocations", cycle, RING_SLOTS, model.slots.size());
    endtask

    // Close three slots behind a full quad by merges or splits, and expect
    // their records before any other rule could close them. The full quad of
    // each group falls on the lap's slot residue, and the quad that closes the
    // slot k places after it runs in port lane k or k - 1 by the lap's parity.
    // With two internal lanes the four laps so close every slot number from
    // both of them.
    task close_laps(inout bit [23:0] prim);
      int residues[4] = '{0, 1, 2, 3};
      int parities[4] = '{0, 0, 1, 1};
      bit [60:0] key;
      int position[GROUP_LANES];
      int lane;
      int first;
      int waited;
      bit merge;
      for (int lap = 0; lap < 4; lap++) begin
        align_ring(residues[lap], prim);
        for (int step = 0; step < RING_SLOTS / GROUP_LANES; step++) begin
          key = rand_key();
          merge = (step + lap) % 2 == 0;
          first = model.slots.size();

          // Open three slots behind a full quad
          clear_stage();
          for (int l = 0; l < GROUP_LANES; l++) begin
            position[l] = random_position(l);
            stage[l] = make_quad(1'b0, position[l] % 16, position[l] / 16, l == 0 ? 16'hFFFF : 16'h0F0F,
                                 24'h200000, 24'h200000, prim, key);
          end
          push_group(0);

          // Close them from the lanes of this lap
          clear_stage();
          for (int k = 1; k < GROUP_LANES; k++) begin
            lane = parities[lap] == 0 ? k : k - 1;
            stage[lane] = make_quad(1'b0, position[k] % 16, position[k] / 16, merge ? 16'hF0F0 : 16'hFFFF,
                                    24'h200000, 24'h200000, prim + 24'd1, key);
            expect_merged[record_key(prim, 1'b0, position[k] % 16, position[k] / 16)] = merge;
          end

          // Keep the ring residue with a fourth allocation beside the splits
          if (!merge) begin
            lane = parities[lap] == 0 ? 0 : GROUP_LANES - 1;
            stage[lane] = make_quad(1'b0, position[0] % 16, position[0] / 16, 16'hFFFF,
                                    24'h200000, 24'h200000, prim + 24'd1, key);
          end
          push_group(0);
          wait_intake_done();

          // Expect every record at once
          waited = 0;
          while (!model_idle() && waited < CLOSE_WAIT) begin
            @(posedge clk);
            waited++;
          end
          if (!model_idle())
            fail($sformatf("close laps: slots %0d to %0d not all dispatched %0d cycles after the %s that close them",
                           (first + 1) % RING_SLOTS, (first + 3) % RING_SLOTS, CLOSE_WAIT, merge ? "merges" : "splits"));
          prim = prim + 24'd2;
        end
        $display("[%0d] close laps: residue %0d, parity %0d done, %0d allocations", cycle, residues[lap], parities[lap],
                 model.slots.size());
      end
    endtask

    // Runs

    // Longest run of groups with all four lanes valid among groups first to last
    function automatic int longest_full_run(int first, int last, output int run_first, output int run_last);
      int best;
      int length;
      int start;
      best = 0;
      length = 0;
      start = first;
      run_first = first;
      run_last = first;
      for (int g = first; g <= last && g < group_full.size(); g++) begin
        if (group_full[g]) begin
          if (length == 0)
            start = g;
          length++;
          if (length > best) begin
            best = length;
            run_first = start;
            run_last = g;
          end
        end else begin
          length = 0;
        end
      end
      return best;
    endfunction

    // Throughput over a run of full groups, and the merges in it
    // Each group counts against the cycles since the handshake before it, so that
    // a group taken over several cycles counts whole. The first two groups of the
    // run are left out, because the intake skid buffer can take the second one a
    // cycle early after an idle intake.
    function automatic real interval_figure(string name, int run_first, int run_last, int run_groups, bit require_mix);
      int first;
      int groups;
      int interval_quads;
      int interval_cycles;
      int interval_merges;
      real figure;
      first = run_first + 2;
      groups = run_groups - 2;
      interval_quads = GROUP_LANES * (groups - 1);
      interval_cycles = group_cycle[run_last] - group_cycle[first];
      if (interval_cycles < 1)
        interval_cycles = 1;
      figure = real'(interval_quads) / (real'(LANES) * interval_cycles);
      $display("[%0d] workload: %s, interval of %0d full groups from cycle %0d to %0d, %0.3f quads per lane and cycle",
               cycle, name, groups, group_cycle[first], group_cycle[run_last], figure);
      if (groups < 32)
        fail($sformatf("workload %s: interval of %0d full groups is too short to measure", name, groups));
      // List the handshakes in the interval that came late
      if (figure < 1.0)
        for (int g = first; g < run_last; g++)
          if (group_cycle[g + 1] - group_cycle[g] > GROUP_LANES / LANES)
            $display("[%0d] workload: %s, group %0d of the interval taken %0d cycles after the one before",
                     cycle, name, g + 1 - first, group_cycle[g + 1] - group_cycle[g]);
      // Require merges and allocations in the interval where the stream allows both
      interval_merges = 0;
      for (int g = first + 1; g <= run_last; g++)
        if (group_merges.exists(g))
          interval_merges += group_merges[g];
      $display("[%0d] workload: %s, %0d of the %0d quads in the interval merged", cycle, name, interval_merges, interval_quads);
      if (require_mix && (interval_merges == 0 || interval_merges == interval_quads))
        fail($sformatf("workload %s: interval has %0d merges among %0d quads, not a mix of merges and allocations", name, interval_merges, interval_quads));
      if (figure < 1.0)
        fail($sformatf("workload %s: intake took %0d full groups in %0d cycles on %0d lanes with every lane valid, stamps on four banks and dispatch ready",
                       name, groups - 1, interval_cycles, LANES));
      return figure;
    endfunction

    // Full-screen triangles: each primitive covers every quad position of both
    // tile slots once, twice as many quads as the ring holds, in aligned 2x2
    // stamps row by row in tile slot 0 and then in tile slot 1. Every quad covers
    // one sample, a different one for each primitive, at one depth, under one key.
    function void full_screen(int triangles);
      bit [23:0] first;
      bit [60:0] key;
      first = gen_prim;
      key = rand_key();
      for (int t = 0; t < triangles; t++)
        for (int tile = 0; tile < TILES; tile++)
          for (int row = 0; row < 8; row++)
            for (int column = 0; column < 8; column++) begin
              clear_stage();
              for (int lane = 0; lane < GROUP_LANES; lane++)
                stage[lane] = make_quad(tile[0], 2 * column + lane % 2, 2 * row + lane / 2, 16'h0001 << (t % 16),
                                        24'h300000, 24'h300000, first + t[23:0], key);
              push_group(0);
            end
      gen_prim = first + triangles[23:0] + 24'd2;
    endfunction

    // Sustained strips in stamps, then full-screen triangles, dispatch always
    // ready. The figure is the lower of the two intervals' throughputs. The power
    // window of the sign-off ends at workload_strips_end_ns, after the strips have
    // drained, as the whole run did before the triangles were added.
    task test_workload();
      int edges[$];
      int tiles;
      int strip_first;
      int strip_last;
      int strip_groups;
      int screen_first;
      int screen_last;
      int screen_groups;
      int screen_start;
      real strips;
      real screen;
      real figure;
      real share;

      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd2, 16'd0);
      gen_start(24'h000100);
      tiles = 28;
      for (int t = 0; t < tiles; t++) begin
        edges.delete();
        if (t == tiles / 2) begin
          edges.push_back(2);
        end else if (t == tiles / 2 + 1) begin
          edges.push_back(6);
        end else begin
          for (int row = 1; row < 8; row++)
            if (chance(35))
              edges.push_back(row);
          if (edges.size() == 0)
            edges.push_back(rand_range(1, 7));
        end
        strip_tile(t[0], edges, t);
      end
      $display("[%0d] workload: %0d groups queued over %0d tiles", cycle, intake_q.size(), tiles);
      while (intake_q.size() > 0) begin
        wait_cycles(500);
        $display("[%0d] workload: %0d groups left, %0d records, %0d merged", cycle, intake_q.size(), total_records, total_merges);
      end
      wait_intake_done();
      wait_model_idle();
      strip_groups = longest_full_run(0, group_full.size() - 1, strip_first, strip_last);
      $display("FIGURE workload_strips_end_ns %0d", int'($realtime));

      // Six full-screen triangles back to back, behind a group of tile ends of both
      // tile slots, which takes no full group, and ahead of another
      clear_stage();
      for (int tile = 0; tile < TILES; tile++)
        stage[tile] = tile_end_lane(tile[0]);
      push_group(0);
      screen_start = group_full.size() + intake_q.size();
      full_screen(6);
      $display("[%0d] workload: %0d groups of full-screen triangles queued", cycle, intake_q.size());
      clear_stage();
      for (int tile = 0; tile < TILES; tile++)
        stage[tile] = tile_end_lane(tile[0]);
      push_group(0);
      while (intake_q.size() > 0) begin
        wait_cycles(500);
        $display("[%0d] workload: %0d groups left, %0d records, %0d merged", cycle, intake_q.size(), total_records, total_merges);
      end
      wait_intake_done();
      wait_model_idle();
      screen_groups = longest_full_run(screen_start, group_full.size() - 1, screen_first, screen_last);
      if (screen_first != screen_start || screen_groups != 6 * TILES * 64)
        fail($sformatf("workload: the full-screen triangles gave a run of %0d full groups from group %0d, expected %0d from group %0d",
                       screen_groups, screen_first, 6 * TILES * 64, screen_start));

      strips = interval_figure("strips", strip_first, strip_last, strip_groups, 1);
      // A full-screen primitive holds more quads than the ring, so the ring-head rule
      // closes each of its slots before the next primitive reaches its position, and
      // nothing merges
      screen = interval_figure("full-screen triangles", screen_first, screen_last, screen_groups, 0);
      figure = strips < screen ? strips : screen;
      share = real'(lanes_valid_total) / real'(lanes_offered_total);
      $display("FIGURE quads_per_lane_cycle %0.3f", figure);
      $display("valid lane share %0.3f over %0d groups", share, group_full.size());
      finish_test();
    endtask

    // Power-up alone: both resets from the first edge, the ports checked from the
    // first stage of the block reset, and every register read once both resets are
    // released (runs.power_up). Run from many random start states by make
    // power-up-starts.
    task test_power_up();
      finish_test();
    endtask

    // Quads at an empty ring, dispatch ready
    task test_latency();
      int retire_gaps[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16, 24, 40};
      bit [23:0] prim;
      bit [60:0] key;
      int kind;
      int lane;
      int position;
      bit [15:0] coverage;
      expect_merges = 0;
      exact_bank_stalls = 1;
      ring_stall_rule = 1;
      disp_percent = 100;
      latency_tracking = 1;
      set_config(1'b1, 16'd0, 16'd0);
      prim = 24'h000010;
      for (int i = 0; i < 48; i++) begin
        clear_stage();
        key = rand_key();
        kind = i % 4;
        lane = (i / 4) % 4;
        position = random_position(rand_range(0, 3));
        coverage = (16'(rand32()) | 16'h0001) & 16'h7FFF;
        case (kind)
          0: stage[lane] = make_quad(i[0], position % 16, position / 16, coverage, 24'h100000, 24'h100100, prim, key);
          1: stage[lane] = make_quad(i[0], position % 16, position / 16, 16'hFFFF, 24'h100000, 24'h100100, prim, key);
          2: for (int l = 0; l < GROUP_LANES; l++) begin
               position = random_position(l);
               stage[l] = make_quad(i[0], position % 16, position / 16, 16'hFFFF, 24'h100000, 24'h100100, prim, key);
             end
          default: stage[lane] = make_quad(i[0], position % 16, position / 16, 16'h0F0F, 24'h100000, 24'h100100, prim, key);
        endcase
        if (kind == 0 && stage[lane].coverage == 16'hFFFF)
          stage[lane].coverage = 16'h7FFF;
        push_group(0);
        prim = prim + 24'd3;
        wait_intake_done();
        wait_model_idle();
        wait_cycles(rand_range(1, 6));
      end

      // Send a partial quad right behind a record in the retire pipeline
      for (int gap = 0; gap < 12; gap++) begin
        clear_stage();
        stage[0] = make_quad(1'b0, gap, 1, 16'h00F0, 24'h100000, 24'h100100, prim, rand_key());
        push_group(0);
        clear_stage();
        stage[0] = make_quad(1'b0, gap, 3, 16'h0F00, 24'h100000, 24'h100100, prim + 24'd3, rand_key());
        push_group(gap);
        prim = prim + 24'd6;
        wait_intake_done();
        drain();
      end
      // Put a set with only a tile end of the other tile slot ahead of a lone quad,
      // which must not delay it
      for (int i = 0; i < 8; i++) begin
        clear_stage();
        lane = 2 + i % 2;
        position = random_position(rand_range(0, 3));
        stage[i / 2 % 2] = tile_end_lane(!i[2]);
        stage[lane] = make_quad(i[2], position % 16, position / 16, i[0] ? 16'hFFFF : 16'h0FF0,
                                24'h100000, 24'h100100, prim, rand_key());
        push_group(0);
        prim = prim + 24'd3;
        wait_intake_done();
        wait_model_idle();
        wait_cycles(rand_range(1, 6));
      end
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("[%0d] latency: %0d records measured, %0d of them full", cycle, latency_samples, latency_full);
      if (latency_samples < 40 || latency_full < 10 || latency_samples - latency_full < 10)
        fail($sformatf("only %0d latency samples, %0d of them full", latency_samples, latency_full));
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles exceeds %0d", worst_latency, LATENCY_LIMIT));

      // Keep a new partial quad open behind a record that waits downstream
      latency_tracking = 0;
      foreach (retire_gaps[i]) begin
        exact_retire(prim, retire_gaps[i]);
        prim = prim + 24'd6;
      end
      $display("[%0d] latency: %0d partial quads behind a waiting record done", cycle, retire_gaps.size());
      finish_test();
    endtask

    // Random groups, back-pressure and settings
    task test_random();
      bit merge_enable;
      bit [15:0] depth_tol;
      bit [15:0] idle_timeout;
      int gap;
      int pick;
      expect_merges = 1;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      gen_constant_depth = 0;
      gen_empty_percent = 4;
      gen_tile_end_percent = 2;
      gen_invalid_percent = 15;
      gen_start(seed % 2 == 0 ? 24'hFFFE00 : 24'h001000);
      for (int phase = 0; phase < 4; phase++) begin
        merge_enable = phase == 0 || !chance(25);
        pick = rand_range(0, 4);
        depth_tol = pick == 0 ? 16'd0 : pick == 1 ? 16'd1 : pick == 2 ? 16'hFFFF : 16'(rand_range(0, 64));
        idle_timeout = chance(50) ? 16'd0 : 16'(rand_range(1, 30));
        set_config(merge_enable, depth_tol, idle_timeout);
        disp_percent = rand_range(35, 100);
        $display("[%0d] random phase %0d: dispatch ready %0d%%", cycle, phase, disp_percent);
        for (int g = 0; g < 260; g++) begin
          gen_group();
          pick = rand_range(0, 99);
          gap = pick < 80 ? 0 : pick < 95 ? rand_range(1, 6) : rand_range(8, 45);
          push_group_raw(gap);
          if (g % 64 == 63)
            wait_intake_done();
        end
        wait_intake_done();
        disp_percent = 100;
        drain();
        $display("[%0d] random phase %0d done: %0d records, %0d merged, %0d closes by timing",
                 cycle, phase, total_records, total_merges, total_timing_closes);
      end
      finish_test();
    endtask

    // Lanes that meet on one bank
    task test_bank();
      bit [23:0] prim;
      bit [60:0] key;
      int banks[4];
      int expected_extra;
      int hold_start;
      int ring_before;
      int groups;
      bit [31:0] value;
      bit [15:0] coverage;
      int qx;
      int qy;
      int x_of[4];
      int y_of[4];
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      prim = 24'h000200;
      key = rand_key();
      expected_extra = 0;
      hold_start = hold_total;
      groups = 0;
      for (int g = 0; g < 160; g++) begin
        clear_stage();

        // Pick a bank pattern
        for (int lane = 0; lane < GROUP_LANES; lane++)
          banks[lane] = g < 8 ? ((g >> lane) & 1) * 2 + (g == 7 ? lane % 2 : 0) : rand_range(0, 3);
        if (g % 5 == 0)
          for (int lane = 0; lane < GROUP_LANES; lane++)
            banks[lane] = g % 4;

        // Reuse an earlier lane's position with the next primitive
        for (int lane = 0; lane < GROUP_LANES; lane++) begin
          if (lane > 0 && stage[lane - 1].valid && banks[lane] == banks[lane - 1] && chance(60)) begin
            x_of[lane] = x_of[lane - 1];
            y_of[lane] = y_of[lane - 1];
            coverage = 16'(rand32()) & ~stage[lane - 1].coverage;
            if (coverage == 0)
              coverage = 16'h8000;
            stage[lane] = make_quad(1'b0, x_of[lane], y_of[lane], coverage, 24'h100000, 24'h100400,
                                    stage[lane - 1].prim + 24'd1, key);
          end else begin
            qx = 2 * rand_range(0, 7) + banks[lane] % 2;
            qy = 2 * rand_range(0, 7) + banks[lane] / 2;
            x_of[lane] = qx;
            y_of[lane] = qy;
            stage[lane] = make_quad(1'b0, qx, qy, 16'(rand32()) | 16'h0100, 24'h100000, 24'h100400,
                                    prim + 24'(lane), key);
          end
          if (g % 7 == 3 && lane == 2)
            stage[lane] = no_quad();
        end
        prim = prim + 24'd8;
        push_group(0);
        expected_extra += group_cycles(intake_q[intake_q.size() - 1].data) - 1;
        groups++;
      end
      wait_intake_done();
      wait_cycles(20);
      $display("[%0d] bank: %0d groups, %0d extra cycles for lane sets and bank conflicts expected, rast_ready low %0d cycles",
               cycle, groups, expected_extra, hold_total - hold_start);
      // Allow the intake buffers to absorb the last stalls
      if (hold_total - hold_start < expected_extra - 2 || (expected_extra > 0 && hold_total == hold_start))
        fail($sformatf("rast_ready low for %0d cycles, lane sets and serialization need %0d", hold_total - hold_start, expected_extra));
      wait_cycles(20);
      if (hold_total - hold_start > expected_extra + 8)
        fail($sformatf("rast_ready low for %0d cycles, lane sets and serialization need %0d", hold_total - hold_start, expected_extra));
      axi_read(REG_RING_STALLS, value);
      $display("[%0d] bank: RING_STALLS %0d", cycle, value);
      finish_test();
    endtask

    // Full-coverage quads that allocate and close at once, at fresh positions
    bit [23:0] filler_prim;
    bit [60:0] filler_key;
    bit        filler_used[POSITIONS];
    bit        filler_tile;
    int        filler_count;

    // Fillers share the key of the primitive that they belong to
    function void filler_start(bit [23:0] prim, bit tile, bit [60:0] key);
      filler_prim = prim;
      filler_key = key;
      filler_tile = tile;
      for (int p = 0; p < POSITIONS; p++)
        filler_used[p] = 0;
    endfunction

    function quad_t filler_quad(int bank);
      int position;
      for (int attempt = 0; attempt < 64; attempt++) begin
        position = {filler_tile, 8'(random_position(bank))};
        if (!filler_used[position]) begin
          filler_used[position] = 1;
          return make_quad(filler_tile, position[3:0], position[7:4], 16'hFFFF, 24'h200000, 24'h200000,
                           filler_prim, filler_key);
        end
      end
      for (int p = 0; p < POSITIONS; p++)
        filler_used[p] = 0;
      filler_prim = filler_prim + 24'd1;
      return filler_quad(bank);
    endfunction

    // Push fillers until the allocation count since reset reaches target
    task fill_to(int target);
      int count;
      while (filler_count < target) begin
        clear_stage();
        count = target - filler_count;
        if (count > GROUP_LANES)
          count = GROUP_LANES;
        for (int lane = 0; lane < count; lane++)
          stage[lane] = filler_quad(lane);
        filler_count += count;
        push_group(0);
        if (intake_q.size() > 16)
          wait_intake_done();
      end
      wait_intake_done();
    endtask

    // Ring wrap with stale scoreboard entries
    task test_wrap();
      bit [23:0] prim;
      bit [60:0] key;
      bit [15:0] coverage_a;
      bit [15:0] coverage_b;
      bit [15:0] coverage_c;
      int stale_x[3];
      int stale_y[3];
      int other_x[3];
      int other_y[3];
      bit stale_tile;
      int base;
      int rounds;
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd4, 16'd0);
      filler_count = 0;
      rounds = 3;
      for (int round = 0; round < rounds; round++) begin
        stale_tile = round[0];
        key = rand_key();
        filler_start(24'h010000 + 24'(round * 24'h1000), !stale_tile, key);
        coverage_a = 16'h000F << (4 * (round % 2));
        coverage_b = 16'h0F00;
        coverage_c = 16'hF000;

        // Open stale owners in slots base + 1 to base + 3
        base = filler_count;
        prim = filler_prim;
        clear_stage();
        stage[0] = filler_quad(0);
        filler_count += 1;
        for (int lane = 1; lane < GROUP_LANES; lane++) begin
          stale_x[lane - 1] = 2 * rand_range(0, 7) + lane % 2;
          stale_y[lane - 1] = 2 * rand_range(0, 7) + lane / 2;
          stage[lane] = make_quad(stale_tile, stale_x[lane - 1], stale_y[lane - 1], coverage_a,
                                  24'h200000, 24'h200000, prim, key);
        end
        push_group(0);
        filler_count += 3;

        // Close them and wrap the ring from the other tile
        filler_prim = prim + 24'd2;
        for (int p = 0; p < POSITIONS; p++)
          filler_used[p] = 0;
        fill_to(base + RING_SLOTS);

        // Reuse the slot numbers at other positions
        prim = filler_prim + 24'd1;
        clear_stage();
        stage[0] = filler_quad(0);
        stage[0].prim = prim;
        filler_count += 1;
        for (int lane = 1; lane < GROUP_LANES; lane++) begin
          other_x[lane - 1] = (stale_x[lane - 1] + 2) % 16;
          other_y[lane - 1] = stale_y[lane - 1];
          stage[lane] = make_quad(stale_tile, other_x[lane - 1], other_y[lane - 1], coverage_b,
                                  24'h200000, 24'h200000, prim, key);
          expect_merged[record_key(prim, stale_tile, other_x[lane - 1], other_y[lane - 1])] = 0;
        end
        push_group(0);
        filler_count += 3;
        $display("[%0d] wrap round %0d: slots %0d to %0d reused at new positions", cycle, round,
                 (base + 1) % RING_SLOTS, (base + 3) % RING_SLOTS);

        // Send the next primitive to the stale positions
        clear_stage();
        stage[0] = filler_quad(0);
        stage[0].prim = prim + 24'd1;
        for (int lane = 1; lane < GROUP_LANES; lane++) begin
          stage[lane] = make_quad(stale_tile, stale_x[lane - 1], stale_y[lane - 1], coverage_c,
                                  24'h200000, 24'h200000, prim + 24'd1, key);
          expect_merged[record_key(prim + 24'd1, stale_tile, stale_x[lane - 1], stale_y[lane - 1])] = 0;
        end
        push_group(0);
        filler_count += 4;

        // Merge at each new owner's own position. The stale entries met above
        // point at these slots and must leave them open.
        clear_stage();
        for (int lane = 1; lane < GROUP_LANES; lane++) begin
          stage[lane] = make_quad(stale_tile, other_x[lane - 1], other_y[lane - 1], coverage_c,
                                  24'h200000, 24'h200000, prim + 24'd1, key);
          expect_merged[record_key(prim, stale_tile, other_x[lane - 1], other_y[lane - 1])] = 1;
        end
        push_group(0);
        wait_intake_done();

        // Close the rest
        clear_stage();
        stage[0] = make_quad(!stale_tile, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd3, key);
        push_group(0);
        filler_count += 1;
        filler_prim = prim + 24'd3;
        filler_used[{!stale_tile, 8'h00}] = 1;
        wait_intake_done();
        wait_model_idle();
        $display("[%0d] wrap round %0d done: %0d allocations", cycle, round, model.slots.size());
      end

      prim = 24'h018000;
      wrap_laps(prim);
      mixed_laps(prim);
      stale_laps(prim);
      close_laps(prim);
      finish_test();
    endtask

    // Fill the ring with full quads while dispatch is stopped, until it holds
    // exactly target slots
    task fill_ring(int target);
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      wait_cycles(20);
      read_status(occupancy, intake_held, merge_waiting);
      for (int attempt = 0; attempt < 8 && occupancy < target; attempt++) begin
        fill_to(filler_count + target - occupancy);
        wait_cycles(12);
        read_status(occupancy, intake_held, merge_waiting);
      end
      if (occupancy != target)
        fail($sformatf("ring holds %0d slots, could not set up %0d", occupancy, target));
    endtask

    // Hold a run at the merge stage, with a merge ahead of a tile end of its
    // own tile slot, at a position in every row of both tile slots. The ring
    // is kept two slots short of full with dispatch stopped, so that the owner
    // takes one and the run of two quads cannot fit. Dispatch then takes one
    // beat, the run passes and must merge.
    task held_tile_ends(inout bit [23:0] prim);
      bit [60:0] key;
      bit tile;
      int qx;
      int qy;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      int rows;
      disp_percent = 0;
      filler_start(prim, 1'b0, rand_key());
      rows = 0;
      for (int row = 0; row < POSITIONS / 16; row++) begin
        fill_ring(RING_SLOTS - 2);
        tile = row / 16;
        qy = row % 16;
        qx = rand_range(0, 15);
        prim = filler_prim + 24'd2;
        key = rand_key();

        // Open the owner, then hold the merge and the tile end behind it
        clear_stage();
        stage[0] = make_quad(tile, qx, qy, 16'h0F0F, 24'h200000, 24'h200000, prim, key);
        push_group(0);
        clear_stage();
        stage[0] = make_quad(tile, qx, qy, 16'hF0F0, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[1] = make_quad(tile, qx ^ 1, qy, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[1].tile_end = 1;
        push_group(0);
        expect_merged[record_key(prim, tile, qx, qy)] = 1;
        wait_intake_done();
        wait_cycles(8);
        read_status(occupancy, intake_held, merge_waiting);
        if (!merge_waiting || occupancy != RING_SLOTS - 1)
          fail($sformatf("held tile end in row %0d of tile slot %0d: STATUS occupancy %0d merge waiting %0d",
                         qy, tile, occupancy, merge_waiting));

        // Let one beat out. The run then takes one slot, for the quad of the tile end.
        disp_percent = 100;
        @(posedge clk);
        disp_percent = 0;
        wait_cycles(12);
        read_status(occupancy, intake_held, merge_waiting);
        if (merge_waiting || occupancy != RING_SLOTS - LANES) begin
          fail($sformatf("held tile end in row %0d of tile slot %0d: STATUS occupancy %0d merge waiting %0d after one beat, expected %0d slots",
                         qy, tile, occupancy, merge_waiting, RING_SLOTS - LANES));
          break;
        end
        filler_start(prim + 24'd2, !tile, rand_key());
        rows++;
      end
      $display("[%0d] held tile ends: a merge ahead of a tile end held in %0d of %0d rows", cycle, rows, POSITIONS / 16);
      disp_percent = 100;
      wait_intake_done();
      wait_model_idle();
      prim = filler_prim + 24'd2;
    endtask

    // A full tile over an open head slot, idle time-out off
    task test_overdraw();
      bit [23:0] prim;
      bit [60:0] key;
      int head_x;
      int head_y;
      int order[$];
      int position;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      int singles;
      int hold_before;
      expect_merges = 0;
      exact_bank_stalls = 1;
      ring_stall_rule = 2;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      filler_count = 0;
      key = rand_key();

      // Open a head slot, then cover the tile with the next primitive
      for (int pass = 0; pass < 2; pass++) begin
        prim = 24'h020000 + 24'(pass * 16);
        head_x = 5 + pass;
        head_y = 9;
        clear_stage();
        stage[0] = make_quad(pass[0], head_x ^ 1, (head_y + 4) % 16, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
        stage[1] = make_quad(pass[0], head_x, head_y, 16'h0033, 24'h200000, 24'h200000, prim, key);
        push_group(0);
        wait_intake_done();
        wait_cycles(12);
        if (pass == 1) begin
          disp_percent = 0;
          $display("[%0d] overdraw: dispatch stopped with the head slot open", cycle);
        end

        // Order the stamps with the head's stamp last
        order.delete();
        for (int row = 0; row < 8; row++)
          for (int column = 0; column < 8; column++)
            if (!(row == head_y / 2 && column == head_x / 2))
              order.push_back(row * 8 + column);
        order.push_back((head_y / 2) * 8 + head_x / 2);
        singles = 0;
        foreach (order[i]) begin
          clear_stage();
          for (int lane = 0; lane < GROUP_LANES; lane++) begin
            stage[lane] = make_quad(pass[0], 2 * (order[i] % 8) + lane % 2, 2 * (order[i] / 8) + lane / 2, 16'hFFFF,
                                    24'h200000, 24'h200000, prim + 24'd1, key);
          end
          push_group(0);

          // Fill the ring to one slot short of a full run with single quads
          if (pass == 1 && i == 55) begin
            wait_intake_done();
            wait_cycles(16);
            read_status(occupancy, intake_held, merge_waiting);
            $display("[%0d] overdraw: %0d slots in the ring", cycle, occupancy);
            while (occupancy < RING_SLOTS - LANES + 1 && singles < 64) begin
              clear_stage();
              stage[0] = make_quad(!pass[0], singles % 16, singles / 16, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd1, key);
              push_group(0);
              singles++;
              wait_intake_done();
              wait_cycles(12);
              read_status(occupancy, intake_held, merge_waiting);
            end
            $display("[%0d] overdraw: %0d slots in the ring after %0d single quads", cycle, occupancy, singles);
            if (occupancy != RING_SLOTS - LANES + 1)
              fail($sformatf("ring holds %0d slots, could not set up %0d", occupancy, RING_SLOTS - LANES + 1));
          end
          if (pass == 1 && i == 56) begin
            // Offer runs of LANES valid lanes against LANES - 1 free slots
            hold_before = hold_total;
            for (int extra = 0; extra < 8; extra++) begin
              clear_stage();
              for (int lane = 0; lane < GROUP_LANES; lane++)
                stage[lane] = make_quad(!pass[0], 2 * extra + lane % 2, 8 + lane / 2, 16'hFFFF,
                                        24'h200000, 24'h200000, prim + 24'd1, key);
              push_group(0);
            end
            wait_cycles(40);
            read_status(occupancy, intake_held, merge_waiting);
            $display("[%0d] overdraw: STATUS occupancy %0d intake held %0d merge waiting %0d", cycle, occupancy, intake_held, merge_waiting);
            if (occupancy != RING_SLOTS - LANES + 1 || !merge_waiting || !intake_held)
              fail($sformatf("at %0d used slots with a run of %0d waiting: STATUS occupancy %0d held %0d waiting %0d",
                             RING_SLOTS - LANES + 1, LANES,
                             occupancy, intake_held, merge_waiting));
            if (hold_total - hold_before < 20)
              fail("intake kept taking groups while the ring could not fit the group at the merge stage");
            disp_percent = 100;
            $display("[%0d] overdraw: dispatch restarted", cycle);
          end
        end
        wait_intake_done();
        wait_model_idle();
        $display("[%0d] overdraw pass %0d done: %0d records", cycle, pass, total_records);
      end

      // Hold runs that end a tile behind a merge
      prim = prim + 24'd8;
      held_tile_ends(prim);
      finish_test();
    endtask

    // Tile ends on valid, empty and missing lanes
    task test_tile_end();
      bit [3:0] tile_patterns[$] = '{4'b1010, 4'b0101, 4'b1100, 4'b0011};
      bit [23:0] prim;
      bit [60:0] key;
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      prim = 24'h030000;
      key = rand_key();

      // End a tile on a lane without a quad
      clear_stage();
      stage[0] = make_quad(1'b0, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b0, 3, 4, 16'h00FF, 24'h200000, 24'h200000, prim, key);
      push_group(0);
      clear_stage();
      stage[2] = tile_end_lane(1'b0);
      push_group(0);
      clear_stage();
      stage[1] = make_quad(1'b0, 3, 4, 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
      push_group(0);
      expect_merged[record_key(prim, 1'b0, 3, 4)] = 0;
      expect_merged[record_key(prim + 24'd1, 1'b0, 3, 4)] = 0;
      wait_intake_done();
      wait_cycles(30);
      check_status_quiet();
      drain();
      $display("[%0d] tile end on an empty lane done", cycle);

      // End a tile on a valid lane in mid-group
      prim = prim + 24'd4;
      clear_stage();
      stage[0] = make_quad(1'b1, 2, 2, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b1, 5, 6, 16'h0F0F, 24'h200000, 24'h200000, prim, key);
      stage[1].tile_end = 1;
      stage[2] = make_quad(1'b1, 5, 6, 16'hF0F0, 24'h200000, 24'h200000, prim + 24'd1, key);
      stage[3] = make_quad(1'b1, 7, 7, 16'h0001, 24'h200000, 24'h200000, prim + 24'd1, key);
      push_group(0);
      expect_merged[record_key(prim, 1'b1, 5, 6)] = 0;
      expect_merged[record_key(prim + 24'd1, 1'b1, 5, 6)] = 0;
      wait_intake_done();
      wait_cycles(30);
      check_status_quiet();
      drain();
      $display("[%0d] tile end on a valid lane done", cycle);

      // End the other tile
      prim = prim + 24'd4;
      clear_stage();
      stage[0] = make_quad(1'b0, 8, 8, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b0, 9, 8, 16'h1111, 24'h200000, 24'h200000, prim, key);
      push_group(0);
      clear_stage();
      stage[0] = tile_end_lane(1'b1);
      push_group(0);
      clear_stage();
      stage[1] = make_quad(1'b0, 9, 8, 16'h2222, 24'h200000, 24'h200000, prim + 24'd1, key);
      push_group(0);
      expect_merged[record_key(prim, 1'b0, 9, 8)] = 1;
      wait_intake_done();
      wait_model_idle();
      $display("[%0d] other tile's end done", cycle);

      // End a tile on a quad without coverage
      prim = prim + 24'd4;
      clear_stage();
      stage[0] = make_quad(1'b1, 0, 2, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b1, 11, 12, 16'h000F, 24'h200000, 24'h200000, prim, key);
      push_group(0);
      clear_stage();
      stage[2] = make_quad(1'b1, 14, 15, 16'h0000, 24'h200000, 24'h200000, prim, key);
      stage[2].tile_end = 1;
      push_group(0);
      clear_stage();
      stage[1] = make_quad(1'b1, 11, 12, 16'h00F0, 24'h200000, 24'h200000, prim + 24'd1, key);
      push_group(0);
      expect_merged[record_key(prim, 1'b1, 11, 12)] = 0;
      expect_merged[record_key(prim + 24'd1, 1'b1, 11, 12)] = 0;
      wait_intake_done();
      wait_cycles(30);
      drain();
      $display("[%0d] tile end on an empty quad done", cycle);

      // End a tile on lane 3
      prim = prim + 24'd4;
      clear_stage();
      stage[0] = make_quad(1'b0, 4, 4, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b0, 1, 10, 16'h0300, 24'h200000, 24'h200000, prim, key);
      stage[3] = tile_end_lane(1'b0);
      push_group(0);
      clear_stage();
      stage[0] = make_quad(1'b0, 1, 10, 16'h0C00, 24'h200000, 24'h200000, prim + 24'd1, key);
      stage[1] = make_quad(1'b0, 4, 5, 16'h0001, 24'h200000, 24'h200000, prim + 24'd1, key);
      push_group(0);
      expect_merged[record_key(prim, 1'b0, 1, 10)] = 0;
      expect_merged[record_key(prim + 24'd1, 1'b0, 1, 10)] = 0;
      wait_intake_done();
      drain();
      $display("[%0d] tile end on lane 3 done", cycle);

      // End each tile slot in each lane between quads of both tile slots
      foreach (tile_patterns[i])
        for (int end_lane = 0; end_lane < GROUP_LANES; end_lane++)
          for (int tile = 0; tile < 2; tile++) begin
            prim = prim + 24'd8;
            exact_tile_end(prim, tile[0], end_lane, (i + end_lane) % 2 == 1, tile_patterns[i]);
          end
      $display("[%0d] tile ends in every lane done", cycle);

      // Run short tiles through both slots
      gen_constant_depth = 0;
      gen_empty_percent = 0;
      gen_tile_end_percent = 6;
      gen_invalid_percent = 10;
      gen_start(prim + 24'd8);
      for (int g = 0; g < 400; g++) begin
        gen_group();
        push_group(0);
        if (g % 64 == 63)
          wait_intake_done();
      end
      wait_intake_done();
      $display("[%0d] short tiles done: %0d merged", cycle, total_merges);
      exact_bank_stalls = 0;
      finish_test();
    endtask

    // Merges and allocations on one pending-buffer pair, and a group held at the merge stage
    task test_collide();
      bit [23:0] prim;
      bit [60:0] key;
      int first;
      int shape;
      int padding;
      int open_x[3];
      int open_y[3];
      int other_banks[$];
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      int singles;
      int px;
      int py;
      int bank;
      int position;
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      filler_count = 0;
      filler_start(24'h040000, 1'b1, rand_key());

      // Slot s lives in pair s mod 4, and a merge writes the half that slot bit 2
      // selects. Open slots at first, first + 4 and first + 8 meet allocations at
      // first + 12 and first + 13 in one group.
      for (int variant = 0; variant < 16; variant++) begin
        shape = variant % 4;
        padding = ((variant % 8) - (filler_count + 1) % 8 + 16) % 8;
        if (padding > 0)
          fill_to(filler_count + padding);
        key = rand_key();
        prim = filler_prim + 24'd1;
        filler_start(prim, 1'b1, key);
        first = filler_count + 1;

        for (int k = 0; k < 3; k++) begin
          clear_stage();
          open_x[k] = 2 * rand_range(0, 7) + k % 2;
          open_y[k] = 2 * rand_range(0, 7) + k / 2;
          other_banks.delete();
          for (int b = 0; b < 4; b++)
            if (b != k)
              other_banks.push_back(b);
          stage[0] = filler_quad(other_banks[0]);
          if (k == 2 && shape < 2)
            stage[1] = filler_quad(k);
          else
            stage[1] = make_quad(1'b0, open_x[k], open_y[k], 16'h00FF, 24'h200000, 24'h200000, prim, key);
          stage[2] = filler_quad(other_banks[1]);
          stage[3] = filler_quad(other_banks[2]);
          push_group(0);
          filler_count += 4;
        end
        clear_stage();
        stage[0] = filler_quad(3);
        push_group(0);
        filler_count += 1;

        // Merge into the open slots and allocate behind them
        clear_stage();
        stage[0] = make_quad(1'b0, open_x[0], open_y[0], 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[1] = make_quad(1'b0, open_x[1], open_y[1], 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
        expect_merged[record_key(prim, 1'b0, open_x[0], open_y[0])] = 1;
        expect_merged[record_key(prim, 1'b0, open_x[1], open_y[1])] = 1;
        if (shape >= 2) begin
          stage[2] = make_quad(1'b0, open_x[2], open_y[2], 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
          expect_merged[record_key(prim, 1'b0, open_x[2], open_y[2])] = 1;
        end else begin
          position = random_position(2);
          stage[2] = make_quad(1'b0, position % 16, position / 16, 16'hFFFF,
                               24'h200000, 24'h200000, prim + 24'd1, key);
          filler_count += 1;
        end
        position = random_position(3);
        stage[3] = make_quad(1'b0, position % 16, position / 16, shape % 2 ? 16'h0F0F : 16'hFFFF,
                             24'h200000, 24'h200000, prim + 24'd1, key);
        filler_count += 1;
        push_group(0);

        // Follow with a group on the same pair
        clear_stage();
        filler_prim = prim + 24'd1;
        stage[0] = filler_quad(0);
        push_group(0);
        filler_count += 1;

        // Close what is left
        filler_prim = prim + 24'd3;
        for (int p = 0; p < POSITIONS; p++)
          filler_used[p] = 0;
        clear_stage();
        stage[0] = filler_quad(0);
        push_group(0);
        filler_count += 1;
        wait_intake_done();
        wait_model_idle();
        if (model.slots.size() != filler_count)
          fail($sformatf("allocation count %0d, the case expected %0d", model.slots.size(), filler_count));
        $display("[%0d] collision %0d: merges into slots %0d, %0d%s with allocations of %0d and %0d",
                 cycle, variant, first % RING_SLOTS, (first + 4) % RING_SLOTS, shape >= 2 ? $sformatf(" and %0d", (first + 8) % RING_SLOTS) : "",
                 (first + 12) % RING_SLOTS, (first + 13) % RING_SLOTS);
      end

      // Hold a run at the merge stage while the group ahead writes its position
      for (int variant = 0; variant < 2; variant++) begin
        prim = filler_prim + 24'd4;
        filler_start(prim, 1'b1, rand_key());
        disp_percent = 0;
        fill_to(filler_count + 236);
        wait_cycles(20);
        read_status(occupancy, intake_held, merge_waiting);
        singles = 0;
        while (occupancy < RING_SLOTS - LANES && singles < 64) begin
          fill_to(filler_count + 1);
          singles++;
          wait_cycles(10);
          read_status(occupancy, intake_held, merge_waiting);
        end
        $display("[%0d] held group %0d: ring holds %0d slots", cycle, variant, occupancy);
        if (occupancy != RING_SLOTS - LANES)
          fail($sformatf("ring holds %0d slots, could not set up %0d", occupancy, RING_SLOTS - LANES));
        key = rand_key();
        px = rand_range(0, 15);
        py = rand_range(0, 15);
        clear_stage();
        stage[0] = make_quad(1'b0, px, py, 16'h0F0F, 24'h200000, 24'h200000, prim + 24'd1, key);
        push_group(0);
        clear_stage();
        stage[0] = make_quad(1'b0, px, py, variant == 0 ? 16'hF0F0 : 16'h0FF0, 24'h200000, 24'h200000, prim + 24'd2, key);
        bank = bank_of(stage[0]);
        for (int lane = 1; lane < GROUP_LANES; lane++) begin
          bank = (bank + 1) % 4;
          position = random_position(bank);
          stage[lane] = make_quad(1'b0, position % 16, position / 16, 16'hFFFF,
                                  24'h200000, 24'h200000, prim + 24'd2, key);
        end
        push_group(0);
        expect_merged[record_key(prim + 24'd1, 1'b0, px, py)] = variant == 0;
        wait_cycles(40);
        read_status(occupancy, intake_held, merge_waiting);
        $display("[%0d] held group %0d: STATUS occupancy %0d merge waiting %0d", cycle, variant, occupancy, merge_waiting);
        if (!merge_waiting || occupancy != RING_SLOTS - LANES + 1)
          fail($sformatf("run of %0d at %0d free slots: STATUS occupancy %0d merge waiting %0d", LANES, LANES - 1, occupancy, merge_waiting));
        disp_percent = 100;
        wait_intake_done();
        drain();
        filler_count = model.slots.size();
        filler_prim = prim + 24'd4;
        for (int p = 0; p < POSITIONS; p++)
          filler_used[p] = 0;
      end

      // Take queued merges with the read at every slot residue
      prim = filler_prim + 24'd8;
      for (int fillers = 0; fillers < 8; fillers++)
        for (int stop_delay = 0; stop_delay < 6; stop_delay++)
          for (int spacing = 0; spacing < 2; spacing++) begin
            exact_claim(prim, fillers, spacing, stop_delay);
            prim = prim + 24'd4;
          end
      $display("[%0d] queued merges at the read done", cycle);

      // Queue three merges into one macro at every slot residue. Each case
      // moves the queue of its macro by three entries, so eight rounds put the
      // last merge in every entry.
      for (int round = 0; round < 8; round++)
        for (int residue = 0; residue < 8; residue++)
          exact_queue(prim, residue);
      $display("[%0d] three queued merges in one macro done", cycle);

      // Mix two primitives in a group at every tail alignment
      prim = prim + 24'd8;
      for (int shift = 0; shift < 4; shift++)
        for (int first_count = 1; first_count < GROUP_LANES; first_count++)
          for (int two_past = 0; two_past < 2; two_past++) begin
            exact_mixed(prim, shift, first_count, two_past[0]);
            prim = prim + 24'd8;
          end
      $display("[%0d] groups of two primitives done", cycle);
      finish_test();
    endtask

    // Idle time-out
    task test_timeout();
      bit [23:0] prim;
      bit [60:0] key;
      int limits[2];
      int gaps[6];
      int limit;
      int gap;
      bit [31:0] value;
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 1;
      disp_percent = 100;
      limits = '{6, 13};
      prim = 24'h050000;
      for (int l = 0; l < 2; l++) begin
        limit = limits[l];
        set_config(1'b1, 16'd0, 16'(limit));
        gaps = '{limit - 3, limit, limit + 1, limit + 2, limit + 8, 1};
        for (int c = 0; c < 6; c++) begin
          gap = gaps[c];
          key = rand_key();

          // Open two slots behind a full quad
          clear_stage();
          stage[0] = make_quad(1'b0, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
          stage[1] = make_quad(1'b0, 5, 4, 16'h000F, 24'h200000, 24'h200000, prim, key);
          stage[2] = make_quad(1'b0, 6, 5, 16'h00F0, 24'h200000, 24'h200000, prim, key);
          push_group(0);

          // Send the next primitive after the gap, with an empty group inside it
          if (gap >= 2) begin
            clear_stage();
            stage[3] = no_quad();
            push_group(gap / 2 - 1);
            clear_stage();
            stage[1] = make_quad(1'b0, 5, 4, 16'h0F00, 24'h200000, 24'h200000, prim + 24'd1, key);
            push_group(gap - gap / 2 - 1);
          end else begin
            clear_stage();
            stage[1] = make_quad(1'b0, 5, 4, 16'h0F00, 24'h200000, 24'h200000, prim + 24'd1, key);
            push_group(gap - 1);
          end
          clear_stage();
          stage[2] = make_quad(1'b0, 6, 5, 16'h0F00, 24'h200000, 24'h200000, prim + 24'd1, key);
          stage[3] = make_quad(1'b0, 9, 9, 16'h1000, 24'h200000, 24'h200000, prim + 24'd1, key);
          push_group(0);
          if (gap <= limit) begin
            expect_merged[record_key(prim, 1'b0, 5, 4)] = 1;
            expect_merged[record_key(prim, 1'b0, 6, 5)] = 1;
          end else if (gap >= limit + 2) begin
            expect_merged[record_key(prim, 1'b0, 5, 4)] = 0;
            expect_merged[record_key(prim, 1'b0, 6, 5)] = 0;
          end

          // Expect the last open slot to close by the time-out
          expect_dispatch_low[record_key(prim + 24'd1, 1'b0, 9, 9)] = limit + 8;
          expect_dispatch_high[record_key(prim + 24'd1, 1'b0, 9, 9)] = limit + 11;
          wait_intake_done();
          wait_model_idle(400);
          $display("[%0d] time-out %0d, gap %0d done: %0d merged", cycle, limit, gap, total_merges);
          prim = prim + 24'd4;
          wait_cycles(5);
        end
      end

      // Turn the time-out off
      set_config(1'b1, 16'd0, 16'd0);
      clear_stage();
      stage[0] = make_quad(1'b1, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b1, 3, 3, 16'h0001, 24'h200000, 24'h200000, prim, key);
      push_group(0);
      wait_intake_done();
      wait_cycles(300);
      if (attached != model.slots.size() - 1)
        fail("open slot closed with the idle time-out off");
      check_status_quiet();
      drain();
      $display("[%0d] time-out off done", cycle);
      finish_test();
    endtask

    // AXI4-Lite run

    task expect_read(bit [11:0] addr, bit [31:0] expected, bit [1:0] resp_expected = RESP_OKAY);
      int id;
      int delay;
      bit [31:0] data;
      bit [1:0] resp;
      delay = rand_range(0, 1);
      id = axi_queue_read(addr, delay, rand_range(0, 2));
      axi_wait_read(id, data, resp);
      if (data != expected || resp != resp_expected)
        fail($sformatf("read %03h: %08h %b, expected %08h %b", addr, data, resp, expected, resp_expected));
    endtask

    // A pair of quads that merges only when every rule allows
    task merge_case(bit [23:0] prim, bit [15:0] first_coverage, bit [15:0] second_coverage,
                              bit [23:0] first_low, bit [23:0] first_high, bit [23:0] second_low, bit [23:0] second_high,
                              bit same_key, bit [23:0] step, bit expected);
      bit [60:0] key;
      key = rand_key();
      clear_stage();
      stage[0] = make_quad(1'b0, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b0, 7, 6, first_coverage, first_low, first_high, prim, key);
      push_group(0);
      clear_stage();
      stage[1] = make_quad(1'b0, 7, 6, second_coverage, second_low, second_high, prim + step, same_key ? key : rand_key());
      push_group(0);
      if (step == 1)
        expect_merged[record_key(prim, 1'b0, 7, 6)] = expected;
      else
        expect_merged[record_key(prim, 1'b0, 7, 6)] = 0;
      wait_intake_done();
      drain();
    endtask

    task test_axi();
      bit [15:0] tolerances[$] = '{16'd0, 16'd5, 16'h0100};
      int id;
      int read_id;
      bit [31:0] data;
      bit [1:0] resp;
      bit [11:0] bad_addresses[$];
      int first_stall;
      int second_stall;
      int same_edge;
      int value_before;
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 1;
      disp_percent = 100;

      // Read reset values
      expect_read(REG_CTRL, 32'h1);
      expect_read(REG_DEPTH_TOL, 32'h0);
      expect_read(REG_IDLE_TIMEOUT, 32'h0);
      expect_read(REG_STATUS, 32'h0400_0000);
      expect_read(REG_SNAPSHOT, 32'h0);
      for (bit [11:0] a = REG_QUADS_IN; a <= REG_DISPATCH_STALLS; a += 12'h4)
        expect_read(a, 32'h0);
      $display("[%0d] axi: reset values done", cycle);

      // Walk every writable bit
      axi_write(REG_CTRL, 32'hFFFF_FFFF);
      expect_read(REG_CTRL, 32'h1);
      axi_write(REG_CTRL, 32'hFFFF_FFFE);
      expect_read(REG_CTRL, 32'h0);
      for (int b = 0; b < 32; b++) begin
        axi_write(REG_DEPTH_TOL, 32'h1 << b);
        axi_write(REG_IDLE_TIMEOUT, ~(32'h1 << b));
        expect_read(REG_DEPTH_TOL, b < 16 ? 32'h1 << b : 32'h0);
        expect_read(REG_IDLE_TIMEOUT, ~(32'h1 << b) & 32'hFFFF);
      end
      $display("[%0d] axi: register bits done", cycle);

      // Write byte strobes
      axi_write(REG_DEPTH_TOL, 32'h0000_1234);
      axi_write(REG_DEPTH_TOL, 32'hFFFF_FFFF, 4'b0001);
      expect_read(REG_DEPTH_TOL, 32'h0000_12FF);
      axi_write(REG_DEPTH_TOL, 32'h0000_5600, 4'b0010);
      expect_read(REG_DEPTH_TOL, 32'h0000_56FF);
      axi_write(REG_DEPTH_TOL, 32'h0000_0000, 4'b1100);
      axi_write(REG_DEPTH_TOL, 32'h0000_0000, 4'b0000);
      expect_read(REG_DEPTH_TOL, 32'h0000_56FF);
      axi_write(REG_IDLE_TIMEOUT, 32'h0000_ABCD);
      axi_write(REG_IDLE_TIMEOUT, 32'h0000_0000, 4'b1110);
      expect_read(REG_IDLE_TIMEOUT, 32'h0000_00CD);
      axi_write(REG_CTRL, 32'h1);
      axi_write(REG_CTRL, 32'h0, 4'b1110);
      expect_read(REG_CTRL, 32'h1);
      axi_write(REG_CTRL, 32'h0, 4'b0001);
      expect_read(REG_CTRL, 32'h0);
      $display("[%0d] axi: byte strobes done", cycle);

      // Access unaligned and unmapped addresses
      bad_addresses = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h011, 12'h022, 12'h03B,
                        12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h804};
      foreach (bad_addresses[i]) begin
        expect_read(bad_addresses[i], 32'h0, RESP_SLVERR);
        id = axi_queue_write(bad_addresses[i], 32'hFFFF_FFFF, 4'hF);
        axi_wait_write(id, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("write to %03h answered %b, expected SLVERR", bad_addresses[i], resp));
      end
      expect_read(REG_CTRL, 32'h0);
      expect_read(REG_DEPTH_TOL, 32'h0000_56FF);
      expect_read(REG_IDLE_TIMEOUT, 32'h0000_00CD);
      expect_read(REG_QUADS_IN, 32'h0);

      // Write read-only registers
      axi_write(REG_STATUS, 32'hFFFF_FFFF);
      axi_write(REG_MERGES, 32'hFFFF_FFFF);
      expect_read(REG_STATUS, 32'h0400_0000);
      expect_read(REG_MERGES, 32'h0);
      expect_read(REG_CTRL, 32'h0);
      $display("[%0d] axi: SLVERR and read-only done", cycle);

      // Skew address and data, delay response ready
      id = axi_queue_write(REG_DEPTH_TOL, 32'h0000_0777, 4'hF, 0, 3, 2);
      axi_wait_write(id, resp);
      id = axi_queue_write(REG_IDLE_TIMEOUT, 32'h0000_0042, 4'hF, 4, 0, 0);
      axi_wait_write(id, resp);
      read_id = axi_queue_read(REG_DEPTH_TOL, 2, 3);
      axi_wait_read(read_id, data, resp);
      expect_read(REG_IDLE_TIMEOUT, 32'h42);

      // Read and write one register on one edge
      same_edge = 0;
      for (int delay = 0; delay < 4 && !same_edge; delay++) begin
        axi_write(REG_DEPTH_TOL, 32'h0000_1111 * (delay + 1));
        wait_cycles(4);
        value_before = reg_depth_tol;
        id = axi_queue_write(REG_DEPTH_TOL, 32'h0000_2222 * (delay + 1));
        read_id = axi_queue_read(REG_DEPTH_TOL, delay, 0);
        axi_wait_write(id, resp);
        axi_wait_read(read_id, data, resp);
        if (write_edge[id] == read_edge[read_id]) begin
          same_edge = 1;
          if (data != value_before)
            fail($sformatf("read on the edge of a write returned %08h, expected the old %08h", data, value_before));
          $display("[%0d] axi: read and write on one edge at cycle %0d", cycle, read_edge[read_id]);
        end
      end
      if (!same_edge)
        fail("could not place a read and a write of one register on one edge");
      $display("[%0d] axi: channel timing done", cycle);

      // Check merge rules through the registers
      set_config(1'b1, 16'd0, 16'd0);
      merge_case(24'h060000, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 1, 24'd1, 1);
      merge_case(24'h060010, 16'h00FF, 16'h01F0, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 1, 24'd1, 0);
      merge_case(24'h060020, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 0, 24'd1, 0);
      merge_case(24'h060030, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 1, 24'd2, 0);
      merge_case(24'h060040, 16'h00FF, 16'hFF00, 24'h100000, 24'h1001FF, 24'h100100, 24'h100180, 1, 24'd1, 1);
      merge_case(24'h060050, 16'h00FF, 16'hFF00, 24'h100000, 24'h1001FF, 24'h100200, 24'h100280, 1, 24'd1, 0);
      merge_case(24'h060060, 16'h00FF, 16'hFF00, 24'h100500, 24'h1006FF, 24'h100300, 24'h1004FF, 1, 24'd1, 0);
      merge_case(24'h060070, 16'h00FF, 16'hFF00, 24'h100500, 24'h1006FF, 24'h100300, 24'h100500, 1, 24'd1, 1);
      set_config(1'b1, 16'd5, 16'd0);
      merge_case(24'h060080, 16'h00FF, 16'hFF00, 24'h100000, 24'h1001FF, 24'h100600, 24'h100700, 1, 24'd1, 1);
      merge_case(24'h060090, 16'h00FF, 16'hFF00, 24'h100000, 24'h1001FF, 24'h100700, 24'h100800, 1, 24'd1, 0);
      merge_case(24'h0600A0, 16'h00FF, 16'hFF00, 24'h100A00, 24'h100B00, 24'h100300, 24'h100500, 1, 24'd1, 1);
      merge_case(24'h0600B0, 16'h00FF, 16'hFF00, 24'h100A00, 24'h100B00, 24'h100300, 24'h1004FF, 1, 24'd1, 0);
      set_config(1'b1, 16'hFFFF, 16'd0);
      merge_case(24'h0600C0, 16'h00FF, 16'hFF00, 24'hFFF000, 24'hFFFFFF, 24'h800000, 24'h800000, 1, 24'd1, 1);
      merge_case(24'h0600D0, 16'h00FF, 16'hFF00, 24'h800000, 24'h800000, 24'hFFF000, 24'hFFFFFF, 1, 24'd1, 1);
      set_config(1'b1, 16'h8000, 16'd0);
      merge_case(24'h0600E0, 16'h00FF, 16'hFF00, 24'hFF0000, 24'hFFFFFF, 24'h000000, 24'h000000, 1, 24'd1, 0);
      merge_case(24'h0600E8, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100080, 24'h100000, 1, 24'd1, 0);
      merge_case(24'h0600EC, 16'h00FF, 16'hFF00, 24'h100200, 24'h100100, 24'h100100, 24'h100200, 1, 24'd1, 1);
      set_config(1'b0, 16'd0, 16'd0);
      merge_case(24'h0600F0, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 1, 24'd1, 0);
      set_config(1'b1, 16'd0, 16'd0);
      merge_case(24'h500000, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 1, 24'd1, 1);
      merge_case(24'hA00000, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 1, 24'd1, 1);
      merge_case(24'hFFFFFF, 16'h00FF, 16'hFF00, 24'h100000, 24'h1000FF, 24'h100000, 24'h100080, 1, 24'd1, 1);
      $display("[%0d] axi: merge rules done", cycle);

      // Meet the depth tolerance edges in every lane, from the banks and from the bypass
      foreach (tolerances[t]) begin
        set_config(1'b1, tolerances[t], 16'd0);
        for (int rotation = 0; rotation < 4; rotation++)
          for (int spacing = 0; spacing <= 12; spacing += 12)
            exact_depth(24'h061000 + 24'(64 * (8 * t + 2 * rotation + spacing / 12)), tolerances[t], rotation, spacing);
      end
      set_config(1'b1, 16'd0, 16'd0);
      $display("[%0d] axi: depth tolerance edges done", cycle);

      // Read STATUS with open slots
      clear_stage();
      stage[0] = make_quad(1'b0, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, 24'h070000, 61'h5);
      stage[1] = make_quad(1'b0, 3, 0, 16'h0001, 24'h200000, 24'h200000, 24'h070000, 61'h5);
      stage[2] = make_quad(1'b0, 0, 1, 16'h0001, 24'h200000, 24'h200000, 24'h070000, 61'h5);
      stage[3] = make_quad(1'b0, 1, 1, 16'h0001, 24'h200000, 24'h200000, 24'h070000, 61'h5);
      push_group(0);
      wait_intake_done();
      wait_cycles(20);
      check_status_quiet();
      drain();
      check_status_quiet();

      // Compare counters with the bench's counts
      check_counters(1);
      gen_constant_depth = 0;
      gen_empty_percent = 0;
      gen_tile_end_percent = 1;
      gen_invalid_percent = 10;
      gen_start(24'h080000);
      disp_percent = 60;
      for (int g = 0; g < 150; g++) begin
        gen_group();
        push_group(rand_range(0, 2));
      end
      wait_intake_done();
      disp_percent = 100;
      drain();
      check_counters();
      $display("[%0d] axi: counters done", cycle);

      // Snapshot while a counter runs
      clear_stage();
      stage[0] = make_quad(1'b0, 2, 2, 16'hFFFF, 24'h200000, 24'h200000, 24'h090000, 61'h7);
      disp_percent = 0;
      push_group(0);
      wait_intake_done();
      wait_cycles(20);
      axi_write(REG_SNAPSHOT, 32'h1);
      axi_read(REG_DISPATCH_STALLS, data);
      first_stall = data;
      if (first_stall != snap_dispatch_stalls)
        fail($sformatf("DISPATCH_STALLS snapshot %0d while the bench counted %0d at the write", first_stall, snap_dispatch_stalls));
      wait_cycles(30);
      expect_read(REG_DISPATCH_STALLS, first_stall);
      axi_write(REG_SNAPSHOT, 32'h1);
      axi_read(REG_DISPATCH_STALLS, data);
      second_stall = data;
      if (second_stall != snap_dispatch_stalls || second_stall <= first_stall + 30)
        fail($sformatf("DISPATCH_STALLS snapshot %0d after %0d, bench counted %0d", second_stall, first_stall, snap_dispatch_stalls));

      // Clear without a copy, then copy
      axi_write(REG_SNAPSHOT, 32'h2);
      expect_read(REG_DISPATCH_STALLS, second_stall);
      wait_cycles(20);
      axi_write(REG_SNAPSHOT, 32'h1, 4'b0010);
      expect_read(REG_DISPATCH_STALLS, second_stall);
      axi_write(REG_SNAPSHOT, 32'h1);
      axi_read(REG_DISPATCH_STALLS, data);
      if (data != snap_dispatch_stalls || data >= second_stall)
        fail($sformatf("DISPATCH_STALLS %0d after a clear, bench counted %0d", data, snap_dispatch_stalls));
      expect_read(REG_SNAPSHOT, 32'h0);
      disp_percent = 100;
      wait_model_idle();
      $display("[%0d] axi: snapshots while counting done", cycle);
      finish_test();
    endtask

    // Reset run

    bit traffic_on;

    task background_traffic();
      while (1) begin
        @(posedge clk);
        if (traffic_on && intake_q.size() < 3) begin
          gen_group();
          push_group_raw(chance(85) ? 0 : rand_range(1, 3));
        end
      end
    endtask

    // Phase of the next cycle that the bench will drive
    function bit next_phase();
      return logic_in_reset(cycle) ? 1'b0 : !(s_axi_phase === 1'b1);
    endfunction

    task wait_next_phase(bit phase);
      @(posedge clk);
      while (next_phase() != phase)
        @(posedge clk);
    endtask

    task pulse_reset(bit core, int core_length, bit axi, int axi_offset, int axi_length);
      if (core) begin
        rst_from = cycle + 1;
        rst_to = cycle + core_length;
      end
      if (axi) begin
        aresetn_from = cycle + 1 + axi_offset;
        aresetn_to = cycle + axi_offset + axi_length;
      end
      wait_cycles(1 + RESET_STAGES + (core ? core_length : 0) + (axi ? axi_offset + axi_length : 0));
    endtask

    // Config must read back as written, or at reset values
    task check_config_kept(bit reset_values);
      if (reset_values) begin
        expect_read(REG_CTRL, 32'h1);
        expect_read(REG_DEPTH_TOL, 32'h0);
        expect_read(REG_IDLE_TIMEOUT, 32'h0);
      end else begin
        expect_read(REG_CTRL, 32'h1);
        expect_read(REG_DEPTH_TOL, 32'h1357);
        expect_read(REG_IDLE_TIMEOUT, 32'h0200);
      end
    endtask

    task after_core_reset(string name, bit snapshots_cleared = 1);
      int waited;
      // Expect a group taken in the cycle rast_ready returns
      waited = 0;
      while (first_accept_after_reset < 0 && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      if (first_accept_after_reset != reset_release_cycle + 1)
        fail($sformatf("%s: first group after release taken in cycle %0d, rast_ready returned in %0d",
                       name, first_accept_after_reset, reset_release_cycle + 1));
      // Expect snapshots cleared
      if (snapshots_cleared) begin
        expect_read(REG_QUADS_IN, 32'h0);
        expect_read(REG_MERGES, 32'h0);
      end
    endtask

    // Start an AXI4-Lite transfer whose valid rises in the next cycle, which
    // follows a clk_axi edge, and return that cycle
    task start_transfer(int kind, bit [31:0] value, output int id, output int first_cycle);
      while (!(s_axi_phase === 1'b1 && write_state == 0 && read_state == 0 && write_q.size() == 0 && read_q.size() == 0))
        @(posedge clk);
      first_cycle = cycle + 1;
      case (kind)
        0: id = axi_queue_write(REG_DEPTH_TOL, value);
        1: id = axi_queue_read(REG_DEPTH_TOL);
        default: id = axi_queue_write(REG_SNAPSHOT, 32'h1);
      endcase
    endtask

    // Assert one reset at its minimum length in each core cycle of a write of
    // DEPTH_TOL, a read of DEPTH_TOL and a SNAPSHOT write, counted from the
    // cycle in which the master raises valid. Each transfer must end with its
    // own response (rst_n) or be abandoned (axi_aresetn), and the next access,
    // queued while the reset holds, must see the registers as the
    // specification leaves them.
    task sweep_transfer_resets(bit core);
      string names[3] = '{"write of DEPTH_TOL", "read of DEPTH_TOL", "SNAPSHOT write"};
      int id;
      int next_id;
      int first_cycle;
      int release_cycle;
      bit [31:0] value;
      bit [31:0] data;
      bit [1:0] resp;
      bit late;
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < TRANSFER_CYCLES; offset += core ? 1 : 2) begin
          value = 32'h0000_1000 + 32'(16 * kind + offset);
          axi_write(REG_DEPTH_TOL, 32'h0000_2468);
          wait_cycles(rand_range(2, 5));
          start_transfer(kind, value, id, first_cycle);
          if (core) begin
            rst_from = first_cycle + offset;
            rst_to = first_cycle + offset + 3;
            release_cycle = rst_to + 1;
          end else begin
            aresetn_from = first_cycle + offset;
            aresetn_to = first_cycle + offset + 1;
            release_cycle = aresetn_to + 1;
          end
          $display("[%0d] reset: %s in cycle %0d of a %s", cycle, core ? "rst_n" : "axi_aresetn", offset, names[kind]);

          // Queue the next access while the reset holds
          while (cycle < first_cycle)
            @(posedge clk);
          if ((core || offset > 0) && axi_awvalid !== 1'b1 && axi_arvalid !== 1'b1)
            fail("bench fault: valid did not rise in the cycle the sweep counts from");
          while (cycle < release_cycle - 1)
            @(posedge clk);
          next_id = axi_queue_read(REG_DEPTH_TOL);

          // Check the transfer. An axi_aresetn in the cycle in which valid
          // would rise keeps the master idle, so the transfer runs after it.
          late = !core && offset == 0;
          if (kind == 1) begin
            axi_wait_read(id, data, resp);
            if ((core || late) && resp != RESP_OKAY)
              fail($sformatf("read with %s in cycle %0d answered %b", core ? "rst_n" : "axi_aresetn", offset, resp));
            if (!core && !late && resp != RESP_ABANDONED && resp != RESP_OKAY)
              fail($sformatf("read before axi_aresetn in cycle %0d answered %b", offset, resp));
          end else begin
            axi_wait_write(id, resp);
            if ((core || late) && resp != RESP_OKAY)
              fail($sformatf("%s with %s in cycle %0d answered %b", names[kind], core ? "rst_n" : "axi_aresetn", offset, resp));
            if (!core && !late && resp != RESP_ABANDONED && resp != RESP_OKAY)
              fail($sformatf("%s before axi_aresetn in cycle %0d answered %b", names[kind], offset, resp));
          end

          // Check the first access after release, whose data the master
          // compares with its copy of the registers, then the value left
          axi_wait_read(next_id, data, resp);
          if (resp != RESP_OKAY)
            fail($sformatf("first read after the reset answered %b", resp));
          else
            $display("[%0d] reset: first read after release taken on the edge of cycle %0d, %0d cycles after release",
                     cycle, read_edge[next_id], read_edge[next_id] - release_cycle);
          expect_read(REG_DEPTH_TOL, kind == 0 && (core || late) ? value : core ? 32'h0000_2468 : 32'h0);
          if (kind == 2)
            check_snapshot_quads();
          if (core)
            after_core_reset("rst_n in a transfer", 0);
        end
      axi_write(REG_DEPTH_TOL, 32'h1357);
      axi_write(REG_IDLE_TIMEOUT, 32'h0200);
    endtask

    // Compare QUADS_IN with the bench's counts at the last SNAPSHOT. A group
    // counts when it issues its last run, which a held merge stage can delay,
    // so under traffic the count is held between the quads already dispatched
    // and the quads taken.
    task check_snapshot_quads();
      bit [31:0] quads_in;
      int low;
      axi_read(REG_QUADS_IN, quads_in);
      low = snap_cycle < core_reset_cycle ? 0 : snap_nonempty_quads - hist_outstanding[snap_cycle];
      if (quads_in < low || quads_in > snap_nonempty_quads)
        fail($sformatf("QUADS_IN %0d, bench counted %0d quads already dispatched and %0d taken at the SNAPSHOT write",
                       quads_in, low, snap_nonempty_quads));
    endtask

    // Take every slot number alone, each after the record before it has left.
    // A slot flag that a reset left set sends a record without a quad right
    // behind the one taken.
    task walk_ring(inout bit [23:0] prim);
      int position;
      int slot;
      int waited;
      for (int step = 0; step < RING_SLOTS; step++) begin
        slot = model.slots.size() % RING_SLOTS;
        clear_stage();
        position = random_position(step % GROUP_LANES);
        stage[step % GROUP_LANES] = make_quad(1'b0, position % 16, position / 16, 16'hFFFF,
                                              24'h200000, 24'h200000, prim, rand_key());
        prim = prim + 24'd1;
        push_group(0);
        wait_intake_done();
        waited = 0;
        while ((lane_q.size() > 0 || attached < model.slots.size()) && waited < CLOSE_WAIT) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(WALK_TRAIL);
        if (attached < model.slots.size() || obs_q.size() > 0) begin
          fail($sformatf("ring walk: slot %0d taken alone, its record %0s and %0d records without a quad dispatched",
                         slot, attached < model.slots.size() ? "missing" : "seen", obs_q.size()));
          return;
        end
      end
      $display("[%0d] ring walk: %0d slot numbers taken alone, no record without a quad", cycle, RING_SLOTS);
    endtask

    // Spread quads of one primitive over distinct positions of one bank
    int spread_count[4];

    function quad_t spread_quad(int bank, bit [23:0] prim, bit [60:0] key, bit [15:0] coverage);
      int n;
      n = spread_count[bank];
      spread_count[bank]++;
      return make_quad((n / 64) % 2 == 1, 2 * (n % 8) + bank % 2, 2 * ((n / 8) % 8) + bank / 2, coverage,
                       24'h200000, 24'h200000, prim, key);
    endfunction

    task push_spread(int count, bit [23:0] prim, bit [60:0] key);
      while (count > 0) begin
        clear_stage();
        for (int lane = 0; lane < GROUP_LANES && lane < count; lane++)
          stage[lane] = spread_quad(lane, prim, key, 16'hFFFF);
        count -= GROUP_LANES;
        push_group(0);
        if (intake_q.size() > 16)
          wait_intake_done();
      end
    endtask

    // Open one slot in every block of 16 slot numbers, slot 16 * b + 15 - b in
    // block b, so that the ring holds them all below the pressure level. Then
    // reset the core with all of them open and walk the ring.
    task reset_open_slots(inout bit [23:0] prim);
      bit [60:0] key;
      int tail;
      int target;
      int first_target;
      int last_target;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      wait_model_idle();
      first_target = 15;
      last_target = RING_SLOTS - 16;

      // Move the tail to the slot before the first open one
      key = rand_key();
      tail = model.slots.size() % RING_SLOTS;
      for (int b = 0; b < 4; b++)
        spread_count[b] = 0;
      push_spread((first_target - 1 - tail + RING_SLOTS) % RING_SLOTS, prim, key);
      tail = first_target - 1;

      // Open a slot in every block behind a full quad
      prim = prim + 24'd1;
      key = rand_key();
      for (int b = 0; b < 4; b++)
        spread_count[b] = 0;
      for (int block = 0; block < RING_SLOTS / 16; block++) begin
        target = 16 * block + 15 - block;
        push_spread(target - 1 - tail, prim, key);
        clear_stage();
        stage[0] = spread_quad(0, prim, key, 16'hFFFF);
        stage[1] = spread_quad(1, prim, key, 16'h0F0F);
        push_group(0);
        tail = target + 1;
      end
      // Reset well within the idle time-out of the run (512 cycles), which
      // would otherwise close the slots before the reset does
      wait_intake_done();
      wait_cycles(12);
      read_status(occupancy, intake_held, merge_waiting);
      if (occupancy != last_target - first_target + 1)
        fail($sformatf("reset with open slots: ring holds %0d slots, could not set up %0d", occupancy, last_target - first_target + 1));
      $display("[%0d] reset: rst_n alone with slots %0d to %0d in the ring, one open in every 16", cycle, first_target, last_target);

      // Reset with the slots open, then take every slot number alone
      pulse_reset(1, 4, 0, 0, 0);
      prim = prim + 24'd2;
      walk_ring(prim);
    endtask

    task test_reset();
      int read_id;
      int write_id;
      bit [31:0] data;
      bit [1:0] resp;
      bit [23:0] prim;
      expect_merges = 1;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 80;
      gen_constant_depth = 1;
      gen_empty_percent = 3;
      gen_tile_end_percent = 2;
      gen_invalid_percent = 15;
      gen_start(24'h0A0000);

      // Walk the ring from the power-up state
      disp_percent = 100;
      prim = 24'h090000;
      walk_ring(prim);
      disp_percent = 80;

      axi_write(REG_DEPTH_TOL, 32'h1357);
      axi_write(REG_IDLE_TIMEOUT, 32'h0200);
      fork
        background_traffic();
      join_none
      traffic_on = 1;

      for (int phase = 0; phase < 2; phase++) begin
        // Pulse rst_n alone at its minimum length
        wait_cycles(rand_range(60, 120));
        wait_next_phase(phase[0]);
        $display("[%0d] reset: rst_n alone, phase %0d", cycle, phase);
        read_id = axi_queue_read(REG_CTRL);
        pulse_reset(1, 4, 0, 0, 0);
        after_core_reset("rst_n alone");
        check_config_kept(0);

        // Pulse axi_aresetn alone, at its minimum length and at two clk_axi periods.
        // It changes only in a cycle that follows a clk_axi edge.
        wait_cycles(rand_range(40, 80));
        wait_next_phase(1'b0);
        $display("[%0d] reset: axi_aresetn alone, %0d cycles", cycle, 2 + 2 * phase);
        pulse_reset(0, 0, 1, 0, 2 + 2 * phase);
        read_id = axi_queue_read(REG_CTRL);
        check_config_kept(1);
        axi_write(REG_DEPTH_TOL, 32'h1357);
        axi_write(REG_IDLE_TIMEOUT, 32'h0200);

        // Pulse both together
        wait_cycles(rand_range(40, 80));
        wait_next_phase(phase[0]);
        $display("[%0d] reset: both together, phase %0d", cycle, phase);
        pulse_reset(1, 4, 1, phase, 4);
        read_id = axi_queue_read(REG_CTRL);
        after_core_reset("both resets");
        check_config_kept(1);
        axi_write(REG_DEPTH_TOL, 32'h1357);
        axi_write(REG_IDLE_TIMEOUT, 32'h0200);

        // Overlap them, axi_aresetn last
        wait_cycles(rand_range(40, 80));
        wait_next_phase(phase[0]);
        $display("[%0d] reset: overlapping, axi_aresetn last, phase %0d", cycle, phase);
        pulse_reset(1, 5, 1, 4 - phase, 4);
        after_core_reset("overlapping resets");
        check_config_kept(1);
        axi_write(REG_DEPTH_TOL, 32'h1357);
        axi_write(REG_IDLE_TIMEOUT, 32'h0200);

        // Overlap them, axi_aresetn first
        wait_cycles(rand_range(40, 80));
        wait_next_phase(1'b0);
        $display("[%0d] reset: overlapping, axi_aresetn first, rst_n phase %0d", cycle, !phase[0]);
        aresetn_from = cycle + 1;
        aresetn_to = cycle + 2;
        rst_from = cycle + 2 + phase;
        rst_to = cycle + 5 + phase;
        wait_cycles(6 + phase + RESET_STAGES);
        after_core_reset("axi_aresetn then rst_n");
        check_config_kept(1);
        axi_write(REG_DEPTH_TOL, 32'h1357);
        axi_write(REG_IDLE_TIMEOUT, 32'h0200);

        // Pulse axi_aresetn inside rst_n
        wait_cycles(rand_range(40, 80));
        wait_next_phase(phase[0]);
        $display("[%0d] reset: axi_aresetn inside rst_n, phase %0d", cycle, phase);
        pulse_reset(1, 8, 1, 2 + phase, 2);
        read_id = axi_queue_read(REG_DEPTH_TOL);
        after_core_reset("axi_aresetn inside rst_n");
        check_config_kept(1);
        axi_write(REG_DEPTH_TOL, 32'h1357);
        axi_write(REG_IDLE_TIMEOUT, 32'h0200);

        // Hold a read response across rst_n
        hold_rready = 1;
        read_id = axi_queue_read(REG_DEPTH_TOL);
        while (!(read_state == 2 && r_pending))
          @(posedge clk);
        wait_next_phase(phase[0]);
        $display("[%0d] reset: rst_n with a read response waiting, phase %0d", cycle, phase);
        pulse_reset(1, 4, 0, 0, 0);
        wait_cycles(6);
        hold_rready = 0;
        axi_wait_read(read_id, data, resp);
        if (data != 32'h1357 || resp != RESP_OKAY)
          fail($sformatf("read across rst_n answered %08h %b", data, resp));

        // Hold a write response across rst_n
        hold_bready = 1;
        write_id = axi_queue_write(REG_IDLE_TIMEOUT, 32'h0200);
        while (!(write_state == 2 && b_pending))
          @(posedge clk);
        wait_next_phase(!phase[0]);
        $display("[%0d] reset: rst_n with a write response waiting, phase %0d", cycle, !phase[0]);
        pulse_reset(1, 4, 0, 0, 0);
        wait_cycles(6);
        hold_bready = 0;
        axi_wait_write(write_id, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("write across rst_n answered %b", resp));
        after_core_reset("rst_n with a response waiting");

        // Meet a SNAPSHOT write with rst_n
        $display("[%0d] reset: SNAPSHOT and rst_n on one edge", cycle);
        rst_on_write = phase + 1;
        write_id = axi_queue_write(REG_SNAPSHOT, 32'h1);
        axi_wait_write(write_id, resp);
        if (rst_on_write != 0) begin
          rst_on_write = 0;
          fail("SNAPSHOT write never met the reset");
        end
        expect_read(REG_QUADS_IN, 32'h0);
        expect_read(REG_INVOCATIONS_OUT, 32'h0);
        check_config_kept(0);

        // Abandon a waiting write by axi_aresetn
        hold_bready = 1;
        write_id = axi_queue_write(REG_DEPTH_TOL, 32'h2468);
        while (!(write_state == 2 && b_pending))
          @(posedge clk);
        wait_next_phase(1'b0);
        $display("[%0d] reset: axi_aresetn with a write response waiting", cycle);
        pulse_reset(0, 0, 1, 0, 2);
        hold_bready = 0;
        wait_cycles(12);
        if (write_resp[write_id] != RESP_ABANDONED)
          fail("abandoned write still answered");
        check_config_kept(1);
        axi_write(REG_DEPTH_TOL, 32'h1357);
        axi_write(REG_IDLE_TIMEOUT, 32'h0200);
      end

      // Meet each cycle of a transfer between the clocks with each reset
      sweep_transfer_resets(1);
      sweep_transfer_resets(0);

      traffic_on = 0;
      wait_intake_done();
      disp_percent = 100;

      // Reset the core with open slots all over the ring
      drain();
      prim = gen_prim + 24'd16;
      reset_open_slots(prim);
      finish_test();
    endtask

  endclass

  `include "fmu_tb_queue.svh"
  `include "fmu_tb_flush.svh"
  `include "fmu_tb_held.svh"
  `include "fmu_tb_slot_rules.svh"
  `include "fmu_tb_route_data.svh"
  `include "fmu_tb_resets.svh"

  fmu_tb_runs runs;

  // Start

  initial begin
    // Set bench state before the first edge
    cycle = -1;
    errors = 0;
    finished = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    then_test = "";
    void'($value$plusargs("then=%s", then_test));
    void'($value$plusargs("seed=%d", seed));
    trace_cycles = 0;
    void'($value$plusargs("trace_cycles=%d", trace_cycles));
    start_kind = "both";
    void'($value$plusargs("start=%s", start_kind));
    rng = new(seed);
    port_rng = new(seed + 7919);

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rast_valid = 1'b0;
    rast_data = '0;
    disp_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    rst_now = 0;
    rst_prev = 0;
    aresetn_now = 0;
    aresetn_prev = 0;
    phase_prev = 0;
    prev_axi_controls = '0;
    prev_axi_data = '0;
    prev_disp_valid = 1'b0;
    prev_disp_ready = 0;
    prev_disp_data = '0;
    axi_release_edges = 0;
    axi_must_low = 1;
    axi_master_reset = 0;
    reset_edge_cycle = -1;
    reset_edge_handshakes = '0;
    reset_release_cycle = -1;
    core_reset_cycle = 0;
    // Hold both resets from the first edge. The power-up kinds shorten one or
    // both to the specification's minimum: rst_n for edges -1 to 2, axi_aresetn
    // for edges -1 and 0.
    rst_from = -10;
    rst_to = start_kind == "axi" ? 2 + POWER_UP_HOLD : 2;
    aresetn_from = -10;
    aresetn_to = start_kind == "core" ? HISTORY : start_kind == "both" ? 2 : 0;
    rst_on_write = 0;
    trigger_channel = 0;
    trigger_kind = TRIGGER_AXI;
    trigger_cycle = -1;

    offering = 0;
    offer_data = '0;
    idle_since_accept = 0;
    group_count = 0;
    run_count = 0;
    accepted_groups_total = 0;
    lanes_offered_total = 0;
    lanes_valid_total = 0;
    first_accept_after_reset = -1;
    disp_percent = 100;
    ready_rule = READY_RANDOM;
    ready_hold_until = 0;
    ready_period = 2;
    ready_low = 1;
    ready_from = 0;
    ready_to = 0;
    scan_from = -100;
    scan_to = -100;
    reg_ctrl = 32'h1;
    reg_depth_tol = '0;
    reg_idle_timeout = '0;

    model = new();
    held_model = new();
    attached = 0;
    record_base = 0;
    alloc_run = -1;
    quad_index = 0;
    outstanding_quads = 0;
    records_total = 0;
    backpressure_total = 0;
    hold_total = 0;
    for (int c = 0; c < HISTORY; c++) begin
      hist_rst[c] = 0;
      hist_outstanding[c] = 0;
      hist_records[c] = 0;
      hist_backpressure[c] = 0;
      hist_hold[c] = 0;
      hist_busy[c] = 0;
      hist_offered[c] = 0;
      hist_held[c] = 0;
    end
    clear_counts();
    snap_valid_quads = 0;
    snap_nonempty_quads = 0;
    snap_records = 0;
    snap_merged_records = 0;
    snap_bank_low = 0;
    snap_bank_high = 0;
    snap_dispatch_stalls = 0;
    snap_hold_cycles = 0;
    snap_splits = 0;
    snap_splits_run = 0;
    snap_splits_uncertain = 0;
    snap_cycle = 0;
    total_merges = 0;
    total_records = 0;
    total_quads = 0;
    total_timing_closes = 0;
    worst_latency = 0;
    latency_samples = 0;
    latency_full = 0;
    latency_tracking = 0;
    last_progress = 0;
    expect_merges = 0;
    exact_bank_stalls = 0;
    ring_stall_rule = 0;

    write_state = 0;
    read_state = 0;
    write_aw_done = 0;
    write_w_done = 0;
    write_aw_wait = 0;
    write_w_wait = 0;
    write_b_wait = 0;
    read_ar_wait = 0;
    read_r_wait = 0;
    hold_bready = 0;
    hold_rready = 0;
    axi_next_id = 0;
    axi_edge_pending = 0;
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
    b_pending = 0;
    r_pending = 0;
    b_after_reset = 0;
    r_after_reset = 0;
    b_pending_resp = '0;
    r_pending_data = '0;
    r_pending_resp = '0;
    read_expect_data = '0;
    read_expect_mask = '0;
    read_expect_resp = '0;
    read_expect_any_resp = 1;
    write_expect_resp = '0;
    write_expect_any_resp = 1;
    for (int lane = 0; lane < GROUP_LANES; lane++)
      stage[lane] = no_quad();
    runs = new();

    $display("fmu_tb: test %s, seed %0d, period %0.3f ns, power-up resets %s", test_name, seed, period_ns, start_kind);

    // Wait for the power-up reset and the AXI4-Lite side
    runs.power_up(start_kind);

    case (test_name)
      "workload": runs.test_workload();
      "latency": runs.test_latency();
      "random": runs.test_random();
      "bank": runs.test_bank();
      "wrap": runs.test_wrap();
      "overdraw": runs.test_overdraw();
      "tile_end": runs.test_tile_end();
      "collide": runs.test_collide();
      "timeout": runs.test_timeout();
      "axi": runs.test_axi();
      "reset": runs.test_reset();
      "power_up": runs.test_power_up();
      "flush": start_flush_test();
      "dispatch_held": start_held_test();
      "resets_edge", "resets_core_edge", "resets_inside", "resets_late", "resets_minimum": start_reset_test(test_name);
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    finish_run();
  end

endmodule
