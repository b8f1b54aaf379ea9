// Pending buffer macro model for miters

module fmu_pq_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Left undriven, so the solver picks the stored word at each edge.
  // The miter ties the words of its two copies where contents and pins agree.
  logic [63:0] word;

  // Hold the word of the last enabled read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= word;
    end
  end

endmodule
