// Reset control
//
// Every path between an AXI4-Lite port and a register is timed over a whole clk_axi period: the
// AXI4-Lite side takes axi_aresetn at its own clk_axi edges (fmu_axi_slave), and no core-clock
// register samples the port for it while clk_axi runs. While the block reset holds clk_axi
// stopped, a core-clock synchronizer takes the port instead and leaves a pending AXI4-Lite reset,
// which the AXI4-Lite side takes at the first clk_axi edge after release. A core-clock flop closes
// the AXI4-Lite outputs through the block reset, whatever state the clk_axi flops powered up in.

module fmu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic axi_phase,
  output logic rst,
  output logic intake_reset,
  output logic reset_first,
  output logic axi_reset_pending,
  output logic axi_hold,
  output logic axi_outputs_open
);

  logic reset_meta;
  logic reset_window;
  logic aresetn_sync_meta;
  logic aresetn_sync;

  // Register block reset twice
  always_ff @(posedge clk) begin
    reset_meta <= ~rst_n;
    rst <= reset_meta;
  end

  // Close the intake a cycle early
  // The intake ready flop is reset from the first stage too, so that no group
  // is taken on the edge at which the logic behind it is reset.
  assign intake_reset = reset_meta | rst;

  // First stage of the block reset, for the AXI4-Lite side
  // The last clk_axi edge before the clock stops can come before the second
  // stage is set, so the ready and valid outputs close from the first.
  assign reset_first = reset_meta;

  // Take axi_aresetn while the block reset holds
  // The first flop samples the port at every core edge. Its value acts only
  // in the reset window, where clk_axi has no edge for the port to be timed
  // against; the constraints hold the path to a whole clk_axi period, and the
  // second flop takes the metastability of a sample in the middle of one.
  always_ff @(posedge clk) begin
    aresetn_sync_meta <= axi_aresetn;
    aresetn_sync <= aresetn_sync_meta;
  end

  assign reset_window = reset_meta | rst;

  // Keep a pending AXI4-Lite reset until a clk_axi edge after release takes it
  always_ff @(posedge clk) begin
    if (reset_window && !aresetn_sync) begin
      axi_reset_pending <= 1'b1;
    end else if (axi_phase && !reset_window) begin
      axi_reset_pending <= 1'b0;
    end
  end

  // Hold requests of the AXI4-Lite side out of the core
  // Set through the block reset and until the first clk_axi edge after it, so
  // that a request flop that froze over the reset, or that nothing reset since
  // power-up, acts only once that edge has written it.
  always_ff @(posedge clk) begin
    if (reset_window) begin
      axi_hold <= 1'b1;
    end else if (axi_phase) begin
      axi_hold <= 1'b0;
    end
  end

  // Close the AXI4-Lite outputs through the block reset
  // The clk_axi flops behind them close at a clk_axi edge, and at power-up the block reset can
  // stop clk_axi before any edge comes, so they may keep their power-up value until E+3. This
  // flop closes the outputs from the edge after the second stage is set, L+2, whatever state
  // the flops powered up in, and opens them at the first clk_axi edge after release, E+3, where
  // the flops behind them are closed or reset. After L+2 no clk_axi edge comes before E+3, and
  // E+3 is a clk_axi edge, so every change that this flop makes at the outputs has a whole
  // clk_axi period before a clk_axi edge samples it.
  always_ff @(posedge clk) begin
    axi_outputs_open <= ~rst & (axi_outputs_open | axi_phase);
  end

endmodule
