// Route stage miter

module route_miter
  import fmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rast_valid,
  input  logic [PORT_LANES*LANE_BITS-1:0] rast_data,
  input  logic                            merge_enable,
  input  logic [15:0]                     depth_tol,
  input  logic [15:0]                     idle_timeout,
  input  logic [7:0]                      ring_head,
  input  logic                            retire_busy,
  input  logic                            queue_nearly_full,
  input  logic                            flush_take
);

  logic reset_meta = 1'b1;
  logic rst = 1'b1;
  logic intake_reset;
  logic [2:0] cycle = '0;
  logic [1:0] rst_history = '0;

  // Rebuild the block reset path
  // Both flops start asserted, so the pipelines are reset from the first edge.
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
    rst_history <= {rst_history[0], rst};
  end

  always_comb begin
    if (cycle < 3'd3) begin
      assume (!rst_n);
    end
  end

  // Check the reset sequence itself
  always_comb begin
    if (cycle < 3'd4) begin
      assert (reset_meta);
    end
    if (cycle < 3'd5) begin
      assert (rst);
    end
  end

  // Both pipelines on the same inputs
  logic                                 original_rast_ready;
  logic [PQ_PAIRS-1:0][LANES-1:0][1:0]  original_pq_op;
  logic [PQ_PAIRS-1:0][LANES-1:0][7:0]  original_pq_slot;
  logic [PQ_PAIRS-1:0][LANES-1:0][15:0] original_pq_coverage;
  logic [LANES-1:0][126:0]              original_pq_record;
  logic [255:0]                         original_pq_close;
  logic [2:0]                           original_ev_quads_in;
  logic [2:0]                           original_ev_merges;
  logic [2:0]                           original_ev_splits;
  logic                                 original_ev_bank_stall;
  logic                                 original_ev_ring_stall;
  logic [8:0]                           original_ring_count;
  logic                                 original_intake_held;
  logic                                 original_s3_waiting;
  logic                                 original_pipe_empty;

  logic                                 mutant_rast_ready;
  logic [PQ_PAIRS-1:0][LANES-1:0][1:0]  mutant_pq_op;
  logic [PQ_PAIRS-1:0][LANES-1:0][7:0]  mutant_pq_slot;
  logic [PQ_PAIRS-1:0][LANES-1:0][15:0] mutant_pq_coverage;
  logic [LANES-1:0][126:0]              mutant_pq_record;
  logic [255:0]                         mutant_pq_close;
  logic [2:0]                           mutant_ev_quads_in;
  logic [2:0]                           mutant_ev_merges;
  logic [2:0]                           mutant_ev_splits;
  logic                                 mutant_ev_bank_stall;
  logic                                 mutant_ev_ring_stall;
  logic [8:0]                           mutant_ring_count;
  logic                                 mutant_intake_held;
  logic                                 mutant_s3_waiting;
  logic                                 mutant_pipe_empty;

  fmu_pipe u_original (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .intake_reset      (intake_reset),
    .rast_valid        (rast_valid),
    .rast_ready        (original_rast_ready),
    .rast_data         (rast_data),
    .merge_enable      (merge_enable),
    .depth_tol         (depth_tol),
    .idle_timeout      (idle_timeout),
    .ring_head         (ring_head),
    .retire_busy       (retire_busy),
    .queue_nearly_full (queue_nearly_full),
    .flush_take        (flush_take),
    .pq_op             (original_pq_op),
    .pq_slot           (original_pq_slot),
    .pq_coverage       (original_pq_coverage),
    .pq_record         (original_pq_record),
    .pq_close          (original_pq_close),
    .ev_quads_in       (original_ev_quads_in),
    .ev_merges         (original_ev_merges),
    .ev_splits         (original_ev_splits),
    .ev_bank_stall     (original_ev_bank_stall),
    .ev_ring_stall     (original_ev_ring_stall),
    .ring_count        (original_ring_count),
    .intake_held       (original_intake_held),
    .s3_waiting        (original_s3_waiting),
    .pipe_empty        (original_pipe_empty)
  );

  mutant_fmu_pipe u_mutant (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .intake_reset      (intake_reset),
    .rast_valid        (rast_valid),
    .rast_ready        (mutant_rast_ready),
    .rast_data         (rast_data),
    .merge_enable      (merge_enable),
    .depth_tol         (depth_tol),
    .idle_timeout      (idle_timeout),
    .ring_head         (ring_head),
    .retire_busy       (retire_busy),
    .queue_nearly_full (queue_nearly_full),
    .flush_take        (flush_take),
    .pq_op             (mutant_pq_op),
    .pq_slot           (mutant_pq_slot),
    .pq_coverage       (mutant_pq_coverage),
    .pq_record         (mutant_pq_record),
    .pq_close          (mutant_pq_close),
    .ev_quads_in       (mutant_ev_quads_in),
    .ev_merges         (mutant_ev_merges),
    .ev_splits         (mutant_ev_splits),
    .ev_bank_stall     (mutant_ev_bank_stall),
    .ev_ring_stall     (mutant_ev_ring_stall),
    .ring_count        (mutant_ring_count),
    .intake_held       (mutant_intake_held),
    .s3_waiting        (mutant_s3_waiting),
    .pipe_empty        (mutant_pipe_empty)
  );

  // Tie the scoreboard words of the two copies
  // Both copies start from one power-up state, so their banks hold the same words
  // for as long as every earlier write has been the same. A read of one address
  // on one edge then returns one word in both. Any other read gets its own word.
  logic same_contents = 1'b1;
  logic [BANKS-1:0] same_read = '0;

  always_ff @(posedge clk) begin
    if ((u_original.bank_write_enable != u_mutant.bank_write_enable) ||
        (u_original.history_index[0] != u_mutant.history_index[0]) ||
        (u_original.history_entry[0] != u_mutant.history_entry[0])) begin
      same_contents <= 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      same_read[b] <= same_contents && u_original.read_enable[b] && u_mutant.read_enable[b] &&
                      (u_original.read_address[b] == u_mutant.read_address[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (same_read[b]) begin
        assume (u_original.read_data[b] == u_mutant.read_data[b]);
      end
    end
  end

  // Start both copies from one power-up state
  `include "power_up.svh"

  // Compare the outputs
  always_comb begin
    assert (original_rast_ready == mutant_rast_ready);
    assert (original_pq_op == mutant_pq_op);
    assert (original_pq_slot == mutant_pq_slot);
    assert (original_pq_coverage == mutant_pq_coverage);
    assert (original_pq_record == mutant_pq_record);
    assert (original_pq_close == mutant_pq_close);
    assert (original_ev_quads_in == mutant_ev_quads_in);
    assert (original_ev_merges == mutant_ev_merges);
    assert (original_ev_splits == mutant_ev_splits);
    assert (original_ev_bank_stall == mutant_ev_bank_stall);
    assert (original_ev_ring_stall == mutant_ev_ring_stall);
    assert (original_ring_count == mutant_ring_count);
    assert (original_intake_held == mutant_intake_held);
    assert (original_s3_waiting == mutant_s3_waiting);
    assert (original_pipe_empty == mutant_pipe_empty);
  end

`ifdef STATE_CHECKS
  // Compare the state
  // Every flop pair is equal except those listed for the mutant below.
  always_comb begin
    assert (same_contents);
  end

  `include "state.svh"
`endif

`ifdef BANK_READS
  // Relate the reads of the two copies
  // The mutant may read a bank that the original leaves idle, at any address. Each
  // word that a valid lane takes must still be the same in both.
  logic [LANES-1:0][BANK_BITS-1:0] route_bank;
  logic [LANES-1:0][BANK_BITS-1:0] read_bank;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      route_bank[i] = {u_original.route_quad[i].qy[0], u_original.route_quad[i].qx[0]};
      read_bank[i] = {u_original.u_readback.read_quad[i].qy[0], u_original.u_readback.read_quad[i].qx[0]};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if ((cycle != 3'd0) && u_original.read_enable[b]) begin
        assert (u_mutant.read_enable[b]);
        assert (u_original.read_address[b] == u_mutant.read_address[b]);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (cycle == 3'd0) begin
        continue;
      end
      if (u_original.route_quad[i].valid) begin
        assert (u_original.read_enable[route_bank[i]]);
      end
      if (u_original.u_readback.read_quad[i].valid && u_original.u_readback.fresh) begin
        assert (u_original.read_data[read_bank[i]] == u_mutant.read_data[read_bank[i]]);
      end
      if (u_original.u_readback.read_quad[i].valid && !u_original.u_readback.fresh) begin
        assert (u_original.u_readback.held[i] == u_mutant.u_readback.held[i]);
      end
      if (u_original.merge_quad[i].valid) begin
        assert (u_original.merge_entry[i] == u_mutant.merge_entry[i]);
      end
    end
  end
`endif

`ifdef END_RESET
  // Relate the tile end flags of the two copies
  // The mutant's reset leaves tile slot 1 flagged. The flag stays in the route stage
  // for the reset cycles and one more, and in the read stage for the cycle after.
  always_comb begin
    if (rst_history[0]) begin
      assert (u_mutant.route_end_before == (u_original.route_end_before | 2'b10));
    end else begin
      assert (u_mutant.route_end_before == u_original.route_end_before);
    end
    if (rst_history[1] && !rst_history[0]) begin
      assert (u_mutant.read_end_before == (u_original.read_end_before | 2'b10));
    end else begin
      assert (u_mutant.read_end_before == u_original.read_end_before);
    end
  end

  // Show that the extra tile end meets an empty pipeline
  always_comb begin
    if (rst_history != 2'b00) begin
      assert (u_original.u_slot_table.open == '0);
      assert (u_original.u_merge.entry_valid == '0);
      assert (!u_original.merge_live);
      for (int i = 0; i < LANES; i++) begin
        assert (!u_original.merge_quad[i].valid);
        assert (!u_original.u_readback.read_quad[i].valid);
      end
    end
    if (rst_history[0]) begin
      for (int i = 0; i < LANES; i++) begin
        assert (!u_original.route_quad[i].valid);
      end
    end
  end
`endif

endmodule
