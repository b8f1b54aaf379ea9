// Reset control

module fmu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic axi_phase,
  output logic rst,
  output logic intake_reset,
  output logic axi_reset,
  output logic axi_hold,
  output logic [4:0] axi_output_open
);

  logic reset_meta;
  logic aresetn_sampled;
  logic released;
  logic [1:0] release_edges;
  logic release_done;
  logic hold_next;

  // Register block reset twice
  always_ff @(posedge clk) begin
    reset_meta <= ~rst_n;
    rst <= reset_meta;
  end

  // Close the intake a cycle early
  // The intake ready flop is reset from the first stage too, so that no group
  // is taken on the edge at which the logic behind it is reset.
  assign intake_reset = reset_meta | rst;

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
  always_comb begin
    if (!axi_aresetn || !aresetn_sampled || rst) begin
      hold_next = 1'b1;
    end else if (release_done) begin
      hold_next = 1'b0;
    end else begin
      hold_next = axi_hold;
    end
  end

  always_ff @(posedge clk) begin
    axi_hold <= hold_next;
  end

  // Open each AXI ready and valid output from a flop of its own
  // axi_aresetn must clear these outputs at a core edge in the middle of a
  // clk_axi period, which leaves the path about 190 ps. Each copy therefore
  // drives only the gate at its pin and is placed beside it, and it holds
  // the inverse of axi_hold so that the gate needs no inverter.
  always_ff @(posedge clk) begin
    axi_output_open <= {5{~hold_next}};
  end

endmodule
