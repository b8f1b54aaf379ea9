// Window of the axi_aresetn synchronizer

module reset_window (
  input logic clk,
  input logic rst_n,
  input logic axi_aresetn,
  input logic axi_phase
);

  logic rst;
  logic intake_reset;
  logic reset_first;
  logic axi_reset_pending;
  logic axi_hold;
  logic axi_outputs_open;

  fmu_reset u_reset (.*);

  // Keep the previous cycle
  logic past_valid = 1'b0;
  logic window_before;
  logic phase_before;
  logic pending_before;
  logic rst_before;
  logic open_before;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    window_before <= reset_first | rst;
    phase_before <= axi_phase;
    pending_before <= axi_reset_pending;
    rst_before <= rst;
    open_before <= axi_outputs_open;
  end

  // The output gate opens only at a clk_axi edge and closes only behind the second reset stage
  always_comb begin
    if (past_valid && axi_outputs_open && !open_before) begin
      assert (phase_before && !rst_before);
    end
    if (past_valid && !axi_outputs_open && open_before) begin
      assert (rst_before);
    end
  end

  // Outside the block reset the synchronizer leaves the pending reset alone
  // The pending reset only clears there, at a clk_axi edge, so the port's
  // sample in the middle of a clk_axi period acts nowhere while clk_axi runs.
  always_comb begin
    if (past_valid && !window_before) begin
      assert (!(axi_reset_pending && !pending_before));
      if (!phase_before) begin
        assert (axi_reset_pending == pending_before);
      end
    end
  end

endmodule
