// AXI clock divider

module fmu_clock_div (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic clk_axi,
  output logic axi_phase
);

  logic gate_enable;
  logic toggle_next;

  // Toggle every core cycle
  assign toggle_next = rst ? 1'b0 : ~gate_enable;

  always_ff @(posedge clk) begin
    gate_enable <= toggle_next;
  end

  // Keep a duplicate toggle for the phase output
  // A copy taken through one more register would be a cycle late.
  always_ff @(posedge clk) begin
    axi_phase <= toggle_next;
  end

  // Gate every second edge
  fmu_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_enable(scan_en),
    .gated_clk(clk_axi)
  );

endmodule
