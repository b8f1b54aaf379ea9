// Merge stage miter

// Stand-in for the merge stage inside fmu_pipe
// It runs the original and the mutated merge stage on the same inputs, and the
// pipeline takes the original's outputs.
module fmu_merge
  import fmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  quad_t [LANES-1:0]                    merge_quad,
  input  entry_t [LANES-1:0]                   merge_entry,
  input  logic [LANES-1:0][2:0]                merge_hit,
  input  logic [TILES-1:0]                     tile_end_after,
  input  entry_t [2:0][BANKS-1:0]              history_entry,
  input  logic                                 merge_live,
  input  logic                                 merge_enable,
  input  logic [15:0]                          depth_tol,
  input  logic                                 stall,
  input  logic [LANES-1:0]                     owner_open,
  input  logic [LANES-1:0][POSITION_BITS-1:0]  owner_position,
  input  logic [LANES-1:0]                     owner_behind,
  input  logic [LANES-1:0][SLOT_BITS-1:0]      new_slot,
  output logic [LANES-1:0][SLOT_BITS-1:0]      owner,
  output logic [LANES-1:0]                     owner_close,
  output logic [LANES-1:0]                     allocate,
  output logic [LANES-1:0]                     allocate_close,
  output logic [LANES-1:0][1:0]                allocate_age,
  output logic [LANES-1:0][POSITION_BITS-1:0]  position,
  output logic [1:0]                           age_step,
  output logic [TILES-1:0]                     tile_close,
  output logic [LANES-1:0][1:0]                lane_op,
  output logic [LANES-1:0][SLOT_BITS-1:0]      lane_slot,
  output logic [LANES-1:0][RECORD_BITS-1:1]    lane_record,
  output logic [BANKS-1:0]                     write_valid,
  output logic [BANKS-1:0][INDEX_BITS-1:0]     write_index,
  output entry_t [BANKS-1:0]                   write_entry,
  output logic [2:0]                           merge_count,
  output logic [2:0]                           split_count
);

  logic [LANES-1:0][SLOT_BITS-1:0]      mutant_owner;
  logic [LANES-1:0]                     mutant_owner_close;
  logic [LANES-1:0]                     mutant_allocate;
  logic [LANES-1:0]                     mutant_allocate_close;
  logic [LANES-1:0][1:0]                mutant_allocate_age;
  logic [LANES-1:0][POSITION_BITS-1:0]  mutant_position;
  logic [1:0]                           mutant_age_step;
  logic [TILES-1:0]                     mutant_tile_close;
  logic [LANES-1:0][1:0]                mutant_lane_op;
  logic [LANES-1:0][SLOT_BITS-1:0]      mutant_lane_slot;
  logic [LANES-1:0][RECORD_BITS-1:1]    mutant_lane_record;
  logic [BANKS-1:0]                     mutant_write_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]     mutant_write_index;
  entry_t [BANKS-1:0]                   mutant_write_entry;
  logic [2:0]                           mutant_merge_count;
  logic [2:0]                           mutant_split_count;

  original_fmu_merge u_original (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .merge_quad     (merge_quad),
    .merge_entry    (merge_entry),
    .merge_hit      (merge_hit),
    .tile_end_after (tile_end_after),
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

  mutant_fmu_merge u_mutant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .merge_quad     (merge_quad),
    .merge_entry    (merge_entry),
    .merge_hit      (merge_hit),
    .tile_end_after (tile_end_after),
    .history_entry  (history_entry),
    .merge_live     (merge_live),
    .merge_enable   (merge_enable),
    .depth_tol      (depth_tol),
    .stall          (stall),
    .owner_open     (owner_open),
    .owner_position (owner_position),
    .owner_behind   (owner_behind),
    .new_slot       (new_slot),
    .owner          (mutant_owner),
    .owner_close    (mutant_owner_close),
    .allocate       (mutant_allocate),
    .allocate_close (mutant_allocate_close),
    .allocate_age   (mutant_allocate_age),
    .position       (mutant_position),
    .age_step       (mutant_age_step),
    .tile_close     (mutant_tile_close),
    .lane_op        (mutant_lane_op),
    .lane_slot      (mutant_lane_slot),
    .lane_record    (mutant_lane_record),
    .write_valid    (mutant_write_valid),
    .write_index    (mutant_write_index),
    .write_entry    (mutant_write_entry),
    .merge_count    (mutant_merge_count),
    .split_count    (mutant_split_count)
  );

endmodule

module validity_miter
  import fmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rast_valid,
  input  logic [PORT_LANES*LANE_BITS-1:0]  rast_data,
  input  logic                             merge_enable,
  input  logic [15:0]                      depth_tol,
  input  logic [15:0]                      idle_timeout,
  input  logic [7:0]                       ring_head,
  input  logic                             retire_busy,
  input  logic                             queue_nearly_full,
  input  logic                             flush_take
);

  localparam int ENTRIES = BANKS * BANK_ENTRIES;

  logic reset_meta = 1'b1;
  logic rst = 1'b1;
  logic intake_reset;
  logic [2:0] cycle = '0;
  logic reset_done = 1'b0;

  // Rebuild the block's reset sequence
  // Both flops start asserted, so the pipeline sees rst from the first cycle.
  always_ff @(posedge clk) begin
    reset_meta <= !rst_n;
    rst <= reset_meta;
  end

  assign intake_reset = reset_meta || rst;

  // Hold rst_n low for the first three cycles
  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (cycle < 3'd3) begin
      assume (!rst_n);
    end
  end

  // Check the reset sequence itself
  always_comb begin
    assert ((cycle == 3'd0) || reset_done);
    if (cycle < 3'd4) begin
      assert (reset_meta);
    end
    if (cycle < 3'd5) begin
      assert (rst);
    end
  end

  fmu_pipe u_pipe (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .intake_reset      (intake_reset),
    .rast_valid        (rast_valid),
    .rast_ready        (),
    .rast_data         (rast_data),
    .merge_enable      (merge_enable),
    .depth_tol         (depth_tol),
    .idle_timeout      (idle_timeout),
    .ring_head         (ring_head),
    .retire_busy       (retire_busy),
    .queue_nearly_full (queue_nearly_full),
    .flush_take        (flush_take),
    .pq_op             (),
    .pq_slot           (),
    .pq_coverage       (),
    .pq_record         (),
    .pq_close          (),
    .ev_quads_in       (),
    .ev_merges         (),
    .ev_splits         (),
    .ev_bank_stall     (),
    .ev_ring_stall     (),
    .ring_count        (),
    .intake_held       (),
    .s3_waiting        (),
    .pipe_empty        ()
  );

  // Take the proved lemma of the original pipeline
  always_comb begin
    if (reset_done) begin
      for (int i = 0; i < LANES; i++) begin
        if (u_pipe.owner_open[i] && (u_pipe.owner_position[i] == u_pipe.position[i]) && (u_pipe.position[i] != '0)) begin
          assume (u_pipe.u_merge.u_original.entry_valid[u_pipe.position[i]]);
        end
      end
    end
  end

  // Compare the outputs of the two merge stages
  always_comb begin
    assert (u_pipe.u_merge.mutant_owner == u_pipe.u_merge.owner);
    assert (u_pipe.u_merge.mutant_owner_close == u_pipe.u_merge.owner_close);
    assert (u_pipe.u_merge.mutant_allocate == u_pipe.u_merge.allocate);
    assert (u_pipe.u_merge.mutant_allocate_close == u_pipe.u_merge.allocate_close);
    assert (u_pipe.u_merge.mutant_allocate_age == u_pipe.u_merge.allocate_age);
    assert (u_pipe.u_merge.mutant_position == u_pipe.u_merge.position);
    assert (u_pipe.u_merge.mutant_age_step == u_pipe.u_merge.age_step);
    assert (u_pipe.u_merge.mutant_tile_close == u_pipe.u_merge.tile_close);
    assert (u_pipe.u_merge.mutant_lane_op == u_pipe.u_merge.lane_op);
    assert (u_pipe.u_merge.mutant_lane_slot == u_pipe.u_merge.lane_slot);
    assert (u_pipe.u_merge.mutant_lane_record == u_pipe.u_merge.lane_record);
    assert (u_pipe.u_merge.mutant_write_valid == u_pipe.u_merge.write_valid);
    assert (u_pipe.u_merge.mutant_write_index == u_pipe.u_merge.write_index);
    assert (u_pipe.u_merge.mutant_write_entry == u_pipe.u_merge.write_entry);
    assert (u_pipe.u_merge.mutant_merge_count == u_pipe.u_merge.merge_count);
    assert (u_pipe.u_merge.mutant_split_count == u_pipe.u_merge.split_count);
  end

  // Compare the state of the two merge stages
  // The copies model the same flops, so they start from one power-up state.
  // Outside the changed entries the validity bits are equal, inside them the
  // mutant's are a superset of the original's.
  logic [ENTRIES-1:0] changed;
  logic [ENTRIES-1:0] original_valid;
  logic [ENTRIES-1:0] mutant_valid;

  assign changed = `CHANGED_ENTRIES;
  assign original_valid = u_pipe.u_merge.u_original.entry_valid;
  assign mutant_valid = u_pipe.u_merge.u_mutant.entry_valid;

  always_comb begin
    if (cycle == 3'd0) begin
      assume (u_pipe.u_merge.u_mutant.merge_prim == u_pipe.u_merge.u_original.merge_prim);
      assume (mutant_valid == original_valid);
    end
    assert (u_pipe.u_merge.u_mutant.merge_prim == u_pipe.u_merge.u_original.merge_prim);
    assert ((original_valid & ~mutant_valid) == '0);
    assert ((original_valid & ~changed) == (mutant_valid & ~changed));
  end

endmodule
