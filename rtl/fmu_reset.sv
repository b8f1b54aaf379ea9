// Reset control

module fmu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic axi_phase,
  output logic rst,
  output logic axi_reset,
  output logic axi_hold
);

  logic reset_meta;
  logic aresetn_sampled;
  logic released;
  logic [1:0] release_edges;
  logic release_done;

  // Register block reset twice
  always_ff @(posedge clk) begin
    reset_meta <= ~rst_n;
    rst <= reset_meta;
  end

  // Sample AXI reset in core domain
  always_ff @(posedge clk) begin
    aresetn_sampled <= axi_aresetn;
  end

  // Count clk_axi edges after release
  assign released = ~rst & aresetn_sampled;

  always_ff @(posedge clk) begin
    if (!released) begin
      release_edges <= 2'd0;
    end else if (axi_phase && release_edges != 2'd2) begin
      release_edges <= release_edges + 2'd1;
    end
  end

  assign release_done = released & axi_phase & (release_edges == 2'd1);

  // Hold AXI side in reset
  // Set straight from the port as well as from the sampled copy, so the AXI
  // side sees the request at the first clk_axi edge with axi_aresetn low.
  always_ff @(posedge clk) begin
    if (!axi_aresetn || !aresetn_sampled) begin
      axi_reset <= 1'b1;
    end else if (release_done) begin
      axi_reset <= 1'b0;
    end
  end

  // Mask AXI handshakes
  always_ff @(posedge clk) begin
    if (!axi_aresetn || !aresetn_sampled || rst) begin
      axi_hold <= 1'b1;
    end else if (release_done) begin
      axi_hold <= 1'b0;
    end
  end

endmodule
