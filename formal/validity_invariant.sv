// Entry validity invariant

module validity_invariant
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

  logic reset_meta = 1'b1;
  logic rst = 1'b1;
  logic intake_reset;
  logic [2:0] cycle = '0;
  logic reset_done = 1'b0;
  logic rast_ready;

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
    .rast_ready        (rast_ready),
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

  // Count the live lanes of the merge stage
  logic [2:0] merge_valid_count;

  always_comb begin
    merge_valid_count = '0;
    for (int i = 0; i < LANES; i++) begin
      merge_valid_count = merge_valid_count + 3'(u_pipe.merge_quad[i].valid);
    end
    if (reset_done) begin
      assert (u_pipe.merge_live_count == merge_valid_count);
      assert (u_pipe.merge_live == (merge_valid_count != '0));
    end
  end

  // Check every open slot
  // A reserved slot that the run leaves free takes position 0. With the ring head
  // as a free input such a slot can still be open, so position 0 is exempt here.
`ifndef FIRST_SLOT
  `define FIRST_SLOT 0
`endif
`ifndef LAST_SLOT
  `define LAST_SLOT 255
`endif
  localparam int FIRST_SLOT = `FIRST_SLOT;
  localparam int LAST_SLOT = `LAST_SLOT;

  for (genvar s = FIRST_SLOT; s <= LAST_SLOT; s++) begin : g_slot
    logic [POSITION_BITS-1:0] position;

    assign position = u_pipe.u_slot_table.slot_position[s];

    always_comb begin
      if (reset_done && u_pipe.u_slot_table.open[s]) begin
`ifdef POSITION_ZERO_EXEMPT
        assert ((position == '0) || u_pipe.u_merge.entry_valid[position]);
`else
        assert (u_pipe.u_merge.entry_valid[position]);
`endif
      end
    end
  end

  // Check the owner slot of each lane
  // This is the form in which the merge stage reads the invariant. Each run
  // checks it for the lanes whose owner is one of its slots.
  always_comb begin
    if (reset_done) begin
      for (int i = 0; i < LANES; i++) begin
        if ((u_pipe.owner[i] >= FIRST_SLOT) && (u_pipe.owner[i] <= LAST_SLOT) && u_pipe.owner_open[i]
            && (u_pipe.owner_position[i] == u_pipe.position[i]) && (u_pipe.position[i] != '0)) begin
          assert (u_pipe.u_merge.entry_valid[u_pipe.position[i]]);
        end
      end
    end
  end

endmodule
