// Configuration registers

module fmu_config (
  input  logic        clk_axi,
  input  logic        axi_reset,
  input  logic        ctrl_write,
  input  logic        depth_tol_write,
  input  logic        idle_timeout_write,
  input  logic [15:0] write_data,
  input  logic [1:0]  write_strobe,
  output logic        merge_enable,
  output logic [15:0] depth_tol,
  output logic [15:0] idle_timeout
);

  // Control register
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      merge_enable <= 1'b1;
    end else if (ctrl_write && write_strobe[0]) begin
      merge_enable <= write_data[0];
    end
  end

  // Depth tolerance
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      depth_tol <= 16'd0;
    end else if (depth_tol_write) begin
      if (write_strobe[0]) begin
        depth_tol[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        depth_tol[15:8] <= write_data[15:8];
      end
    end
  end

  // Idle time-out
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      idle_timeout <= 16'd0;
    end else if (idle_timeout_write) begin
      if (write_strobe[0]) begin
        idle_timeout[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        idle_timeout[15:8] <= write_data[15:8];
      end
    end
  end

endmodule
