// Event counters and snapshots

module fmu_counters
  import fmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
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
  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      if (rst) begin
        counts[index] <= 32'd0;
      end else if (clear_now) begin
        counts[index] <= 32'(increments[index]);
      end else begin
        counts[index] <= counts[index] + 32'(increments[index]);
      end
    end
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
