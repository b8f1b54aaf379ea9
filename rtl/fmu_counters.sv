// Event counters and snapshots

module fmu_counters
  import fmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       ev_quads_in,
  input  logic [2:0]       ev_merges,
  input  logic [2:0]       ev_splits,
  input  logic             ev_bank_stall,
  input  logic             ev_ring_stall,
  input  logic             disp_valid,
  input  logic             disp_ready,
  input  logic [LANES-1:0] disp_records,
  input  logic             snapshot_copy,
  input  logic             snapshot_clear,
  input  logic             axi_phase,
  input  logic             axi_hold,
  output logic             dispatch_held,
  output logic [6:0][31:0] snapshots
);

  localparam int QUADS_IN = 0;
  localparam int INVOCATIONS_OUT = 1;
  localparam int MERGES = 2;
  localparam int SPLITS = 3;
  localparam int BANK_STALLS = 4;
  localparam int RING_STALLS = 5;
  localparam int DISPATCH_STALLS = 6;

  logic [2:0]       records_out;
  logic [2:0]       records_count;
  logic             dispatch_stall;
  logic [6:0][2:0]  increments;
  logic [6:0][31:0] counts;
  logic             copy_now;
  logic             clear_now;
  logic [6:0][8:0]  low_sum;

  // Register dispatch events
  always_comb begin
    records_count = '0;
    for (int index = 0; index < LANES; index++) begin
      records_count = records_count + 3'(disp_records[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      records_out <= 3'd0;
      dispatch_stall <= 1'b0;
    end else begin
      records_out <= (disp_valid && disp_ready) ? records_count : 3'd0;
      dispatch_stall <= disp_valid & ~disp_ready;
    end
  end

  // Dispatch held back in this core cycle or in the one before, for STATUS
  // The term of this cycle is the stall register's next value, low while the
  // block is in reset.
  assign dispatch_held = dispatch_stall | (~rst & disp_valid & ~disp_ready);

  // Collect increments
  assign increments[QUADS_IN] = ev_quads_in;
  assign increments[INVOCATIONS_OUT] = records_out;
  assign increments[MERGES] = ev_merges;
  assign increments[SPLITS] = ev_splits;
  assign increments[BANK_STALLS] = {2'd0, ev_bank_stall};
  assign increments[RING_STALLS] = {2'd0, ev_ring_stall};
  assign increments[DISPATCH_STALLS] = {2'd0, dispatch_stall};

  // Act once per SNAPSHOT write
  // The request flops live on clk_axi and stay high for two core cycles, so
  // only the first one, where axi_phase is low, is taken. axi_hold keeps a
  // request that froze over a block reset from acting after it.
  assign copy_now = snapshot_copy & ~axi_phase & ~axi_hold;
  assign clear_now = snapshot_clear & ~axi_phase & ~axi_hold;

  // Count events
  // The upper 24 bits load only on a carry out of the lower 8, behind a clock gate of
  // their own; the sum is the same as that of the whole word.
  always_comb begin
    for (int index = 0; index < 7; index++) begin
      low_sum[index] = {1'b0, counts[index][7:0]} + 9'(increments[index]);
    end
  end

  for (genvar index = 0; index < 7; index++) begin : g_count
    logic [7:0]  count_low;
    logic [23:0] count_high;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_low <= 8'd0;
      end else if (clear_now) begin
        count_low <= 8'(increments[index]);
      end else begin
        count_low <= low_sum[index][7:0];
      end
    end

    // The upper bits take a clock gate that the carry, the clear and the reset open
    logic high_clk;

    fmu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || clear_now || low_sum[index][8]),
      .scan_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (rst || clear_now) begin
        count_high <= 24'd0;
      end else begin
        count_high <= count_high + 24'd1;
      end
    end

    assign counts[index] = {count_high, count_low};
  end

  // Copy counters on request
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshots <= '0;
    end else if (copy_now) begin
      snapshots <= counts;
    end
  end

endmodule
