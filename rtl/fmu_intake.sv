// Quad intake

module fmu_intake
  import fmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            intake_reset,
  input  logic                            rast_valid,
  output logic                            rast_ready,
  input  logic [PORT_LANES*LANE_BITS-1:0] rast_data,
  input  logic                            pop,
  output logic                            group_valid,
  output quad_t [PORT_LANES-1:0]          quad
);

  logic [PORT_LANES*LANE_BITS-1:0]  group_data;
  logic [LANE_BITS-1:0]             lane [PORT_LANES];
  logic [PORT_LANES-1:0]            live;
  logic [PORT_LANES-1:0]            tile_end;
  logic [PORT_LANES-1:0]            tile;
  logic [3:0]                       qx [PORT_LANES];
  logic [3:0]                       qy [PORT_LANES];
  logic [15:0]                      coverage [PORT_LANES];
  logic [23:0]                      zmin [PORT_LANES];
  logic [23:0]                      zmax [PORT_LANES];
  logic [23:0]                      prim [PORT_LANES];
  logic [60:0]                      key [PORT_LANES];
  logic [7:0]                       hash [PORT_LANES];
  logic [PORT_LANES-1:0]            depth_ok;

  logic                             last_known;
  logic [23:0]                      last_prim;
  logic [60:0]                      last_key;
  logic                             last_ok;

  logic [23:0]                      prim_next [PORT_LANES];
  logic [23:0]                      reference_prim [PORT_LANES];
  logic [60:0]                      reference_key [PORT_LANES];
  logic [PORT_LANES-1:0]            reference_known;
  logic [PORT_LANES-1:0]            same_prim [PORT_LANES];
  logic [PORT_LANES-1:0]            next_prim [PORT_LANES];
  logic [PORT_LANES-1:0]            same_key [PORT_LANES];
  logic [PORT_LANES-1:0]            prev_ok;
  logic [PORT_LANES-1:0]            newest [PORT_LANES];

  // Hold the offered group
  fmu_skid #(
    .WIDTH (PORT_LANES*LANE_BITS)
  ) u_skid (
    .clk       (clk),
    .rst       (intake_reset),
    .in_valid  (rast_valid),
    .in_ready  (rast_ready),
    .in_data   (rast_data),
    .out_valid (group_valid),
    .out_ready (pop),
    .out_data  (group_data)
  );

  // Split the lanes into fields
  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      lane[i] = group_data[i*LANE_BITS +: LANE_BITS];
      tile_end[i] = lane[i][LANE_TILE_END];
      tile[i] = lane[i][LANE_TILE];
      qx[i] = lane[i][LANE_QX_MSB:LANE_QX_LSB];
      qy[i] = lane[i][LANE_QY_MSB:LANE_QY_LSB];
      coverage[i] = lane[i][LANE_COVERAGE_MSB:LANE_COVERAGE_LSB];
      zmin[i] = lane[i][LANE_ZMIN_MSB:LANE_ZMIN_LSB];
      zmax[i] = lane[i][LANE_ZMAX_MSB:LANE_ZMAX_LSB];
      prim[i] = lane[i][LANE_PRIM_MSB:LANE_PRIM_LSB];
      key[i] = lane[i][LANE_KEY_MSB:LANE_KEY_LSB];
      live[i] = lane[i][LANE_VALID] && (|coverage[i]);
    end
  end

  // Fold the key into its hash
  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      hash[i] = '0;
      for (int k = 0; k < KEY_BITS; k++) begin
        hash[i][k % HASH_BITS] = hash[i][k % HASH_BITS] ^ key[i][k];
      end
    end
  end

  // Reject inverted depth ranges
  // An inverted range breaks the rasterizer's rules, so such a quad is never merged.
  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      depth_ok[i] = zmin[i] <= zmax[i];
    end
  end

  // Compare each lane with every older primitive
  // Reference 0 is the last primitive of earlier groups and reference j+1 is lane j.
  always_comb begin
    reference_prim[0] = last_prim;
    reference_key[0] = last_key;
    reference_known[0] = last_known;
    for (int j = 1; j < PORT_LANES; j++) begin
      reference_prim[j] = prim[j-1];
      reference_key[j] = key[j-1];
      reference_known[j] = 1'b1;
    end
    for (int j = 0; j < PORT_LANES; j++) begin
      prim_next[j] = reference_prim[j] + 24'd1;
    end
    for (int i = 0; i < PORT_LANES; i++) begin
      for (int j = 0; j < PORT_LANES; j++) begin
        same_prim[i][j] = 1'b0;
        next_prim[i][j] = 1'b0;
        same_key[i][j] = 1'b0;
        if (j <= i) begin
          same_prim[i][j] = reference_known[j] && (prim[i] == reference_prim[j]);
          next_prim[i][j] = reference_known[j] && (prim[i] == prim_next[j]);
          same_key[i][j] = key[i] == reference_key[j];
        end
      end
    end
  end

  // Find the newest older primitive of each lane
  // A lane of the current primitive takes the flag of that primitive's first quad,
  // which was compared with the primitive before it.
  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      for (int j = 0; j < PORT_LANES; j++) begin
        newest[i][j] = 1'b0;
        if (j <= i) begin
          newest[i][j] = !same_prim[i][j];
          if (j > 0) begin
            newest[i][j] = live[j-1] && !same_prim[i][j];
          end
          for (int k = j + 1; k <= i; k++) begin
            if (live[k-1] && !same_prim[i][k]) begin
              newest[i][j] = 1'b0;
            end
          end
        end
      end
    end
  end

  // Check the key against the older primitive
  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      prev_ok[i] = last_ok;
      for (int j = 0; j <= i; j++) begin
        if (newest[i][j]) begin
          prev_ok[i] = next_prim[i][j] && same_key[i][j];
        end
      end
    end
  end

  // Remember the last live primitive
  always_ff @(posedge clk) begin
    if (rst) begin
      last_known <= 1'b0;
      last_ok <= 1'b0;
    end else if (pop && group_valid && (|live)) begin
      last_known <= 1'b1;
      for (int i = 0; i < PORT_LANES; i++) begin
        if (live[i]) begin
          last_ok <= prev_ok[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && group_valid) begin
      for (int i = 0; i < PORT_LANES; i++) begin
        if (live[i]) begin
          last_prim <= prim[i];
          last_key <= key[i];
        end
      end
    end
  end

  // Pack the lanes
  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      quad[i].valid = live[i];
      quad[i].tile_end = tile_end[i];
      quad[i].tile = tile[i];
      quad[i].qx = qx[i];
      quad[i].qy = qy[i];
      quad[i].coverage = coverage[i];
      quad[i].zmin = zmin[i][23:8];
      quad[i].zmax = zmax[i][23:8];
      quad[i].prim = prim[i];
      quad[i].key = key[i];
      quad[i].hash = hash[i];
      quad[i].key_prev_ok = prev_ok[i];
      quad[i].depth_ok = depth_ok[i];
    end
  end

endmodule
