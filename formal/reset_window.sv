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

  fmu_reset u_reset (.*);

  // Keep the previous cycle
  logic past_valid = 1'b0;
  logic window_before;
  logic phase_before;
  logic pending_before;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    window_before <= reset_first | rst;
    phase_before <= axi_phase;
    pending_before <= axi_reset_pending;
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
