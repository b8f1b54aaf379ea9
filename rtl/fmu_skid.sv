// Two-entry skid buffer

module fmu_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             take;

  assign out_free = out_ready || !out_valid;
  assign take = in_valid && in_ready;
  assign skid_next = !out_free && (skid_valid || take);

  // Control
  // The ready flop is low in reset, so nothing is taken while the buffer is cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
    end else if (out_free && take) begin
      out_data <= in_data;
    end
  end

  // Spill word
  always_ff @(posedge clk) begin
    if (!out_free && take) begin
      skid_data <= in_data;
    end
  end

endmodule
