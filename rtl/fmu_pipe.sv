// Merge pipeline

module fmu_pipe
  import fmu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        intake_reset,
  input  logic                                        rast_valid,
  output logic                                        rast_ready,
  input  logic [PORT_LANES*LANE_BITS-1:0]             rast_data,
  input  logic                                        merge_enable,
  input  logic [15:0]                                 depth_tol,
  input  logic [15:0]                                 idle_timeout,
  input  logic [7:0]                                  ring_head,
  input  logic                                        retire_busy,
  input  logic                                        queue_nearly_full,
  input  logic                                        flush_take,
  output logic [PQ_PAIRS-1:0][LANES-1:0][1:0]         pq_op,
  output logic [PQ_PAIRS-1:0][LANES-1:0][7:0]         pq_slot,
  output logic [PQ_PAIRS-1:0][LANES-1:0][15:0]        pq_coverage,
  output logic [LANES-1:0][126:0]                     pq_record,
  output logic [255:0]                                pq_close,
  output logic [2:0]                                  ev_quads_in,
  output logic [2:0]                                  ev_merges,
  output logic [2:0]                                  ev_splits,
  output logic                                        ev_bank_stall,
  output logic                                        ev_ring_stall,
  output logic [8:0]                                  ring_count,
  output logic                                        intake_held,
  output logic                                        s3_waiting,
  output logic                                        pipe_empty
);

  logic                                  group_valid;
  quad_t [PORT_LANES-1:0]                intake_quad;
  logic                                  pop;
  logic                                  stall;
  logic                                  advance;
  quad_t [LANES-1:0]                     route_quad;
  logic [TILES-1:0]                      route_end_before;
  logic [TILES-1:0]                      read_end_before;
  logic [BANKS-1:0]                      read_enable;
  logic [BANKS-1:0][INDEX_BITS-1:0]      read_address;
  logic [BANKS-1:0][ENTRY_BITS-1:0]      read_data;
  quad_t [LANES-1:0]                     merge_quad;
  entry_t [LANES-1:0]                    merge_entry;
  logic [LANES-1:0][2:0]                 merge_hit;
  logic                                  read_live;
  logic                                  merge_live;
  logic                                  flush_waiting;
  logic [2:0]                            merge_live_count;
  logic [1:0][BANKS-1:0]                 history_valid;
  logic [1:0][BANKS-1:0][INDEX_BITS-1:0] history_index;
  entry_t [2:0][BANKS-1:0]               history_entry;
  logic [BANKS-1:0]                      bank_write_enable;
  logic [LANES-1:0]                      owner_open;
  logic [LANES-1:0][POSITION_BITS-1:0]   owner_position;
  logic [LANES-1:0]                      owner_behind;
  logic [LANES-1:0][SLOT_BITS-1:0]       new_slot;
  logic [LANES-1:0][SLOT_BITS-1:0]       owner;
  logic [LANES-1:0]                      owner_close;
  logic [LANES-1:0]                      allocate;
  logic [LANES-1:0]                      allocate_close;
  logic [LANES-1:0][1:0]                 allocate_age;
  logic [LANES-1:0][POSITION_BITS-1:0]   position;
  logic [1:0]                            age_step;
  logic [TILES-1:0]                      tile_close;
  logic [LANES-1:0][1:0]                 lane_op;
  logic [LANES-1:0][SLOT_BITS-1:0]       lane_slot;
  logic [LANES-1:0][RECORD_BITS-1:1]     lane_record;
  logic [BANKS-1:0]                      write_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]      write_index;
  entry_t [BANKS-1:0]                    write_entry;
  logic [2:0]                            merge_count;
  logic [2:0]                            split_count;

  assign advance = !stall;
  assign s3_waiting = ev_ring_stall;

  // Report an empty pipeline
  // A waiting flush counts as work, so that software sees its closes done.
  always_comb begin
    pipe_empty = !group_valid && !read_live && !merge_live && !flush_waiting;
    for (int i = 0; i < LANES; i++) begin
      if (route_quad[i].valid) begin
        pipe_empty = 1'b0;
      end
    end
  end

  // Intake and lane fields
  fmu_intake u_intake (
    .clk         (clk),
    .rst         (rst),
    .intake_reset (intake_reset),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_data   (rast_data),
    .pop         (pop),
    .group_valid (group_valid),
    .quad        (intake_quad)
  );

  // Bank routing
  fmu_route u_route (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .group_valid  (group_valid),
    .quad         (intake_quad),
    .pop          (pop),
    .route_quad   (route_quad),
    .route_end_before (route_end_before),
    .read_enable  (read_enable),
    .read_address (read_address),
    .quads_in     (ev_quads_in),
    .bank_stall   (ev_bank_stall),
    .intake_held  (intake_held)
  );

  // Scoreboard banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fmu_sb_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (history_index[0][b]),
      .write_data    (history_entry[0][b]),
      .write_mask    ({ENTRY_BITS{1'b1}})
    );
  end

  // Read return
  fmu_readback u_readback (
    .clk              (clk),
    .rst              (rst),
    .advance          (advance),
    .route_quad       (route_quad),
    .route_end_before (route_end_before),
    .read_data        (read_data),
    .history_valid    (history_valid),
    .history_index    (history_index),
    .read_end_before  (read_end_before),
    .merge_quad       (merge_quad),
    .merge_entry      (merge_entry),
    .merge_hit        (merge_hit),
    .read_live        (read_live),
    .merge_live       (merge_live),
    .merge_live_count (merge_live_count)
  );

  // Merge decision
  fmu_merge u_merge (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .merge_quad     (merge_quad),
    .merge_entry    (merge_entry),
    .merge_hit      (merge_hit),
    .tile_end_after (read_end_before),
    .history_entry  (history_entry),
    .merge_live     (merge_live),
    .merge_enable   (merge_enable),
    .depth_tol      (depth_tol),
    .stall          (stall),
    .owner_open     (owner_open),
    .owner_position (owner_position),
    .owner_behind   (owner_behind),
    .new_slot       (new_slot),
    .owner          (owner),
    .owner_close    (owner_close),
    .allocate       (allocate),
    .allocate_close (allocate_close),
    .allocate_age   (allocate_age),
    .position       (position),
    .age_step       (age_step),
    .tile_close     (tile_close),
    .lane_op        (lane_op),
    .lane_slot      (lane_slot),
    .lane_record    (lane_record),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_entry    (write_entry),
    .merge_count    (merge_count),
    .split_count    (split_count)
  );

  // Slot table
  fmu_slot_table u_slot_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ring_head         (ring_head),
    .retire_busy       (retire_busy),
    .queue_nearly_full (queue_nearly_full),
    .idle_timeout      (idle_timeout),
    .group_live        (merge_live),
    .live_count        (merge_live_count),
    .owner             (owner),
    .owner_close       (owner_close),
    .allocate          (allocate),
    .allocate_close    (allocate_close),
    .allocate_age      (allocate_age),
    .position          (position),
    .age_step          (age_step),
    .tile_close        (tile_close),
    .flush_take        (flush_take),
    .stall             (stall),
    .owner_open        (owner_open),
    .owner_position    (owner_position),
    .owner_behind      (owner_behind),
    .new_slot          (new_slot),
    .pq_close          (pq_close),
    .ring_count        (ring_count),
    .flush_waiting     (flush_waiting)
  );

  // Write-back and requests
  fmu_update u_update (
    .clk               (clk),
    .rst               (rst),
    .stall             (stall),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_entry       (write_entry),
    .lane_op           (lane_op),
    .lane_slot         (lane_slot),
    .lane_record       (lane_record),
    .merge_count       (merge_count),
    .split_count       (split_count),
    .history_valid     (history_valid),
    .history_index     (history_index),
    .history_entry     (history_entry),
    .bank_write_enable (bank_write_enable),
    .pq_op             (pq_op),
    .pq_slot           (pq_slot),
    .pq_coverage       (pq_coverage),
    .pq_record         (pq_record),
    .ev_merges         (ev_merges),
    .ev_splits         (ev_splits),
    .ev_ring_stall     (ev_ring_stall)
  );

endmodule
