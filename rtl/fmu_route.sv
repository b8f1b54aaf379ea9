// Bank routing stage

module fmu_route
  import fmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       advance,
  input  logic                       group_valid,
  input  quad_t [LANES-1:0]          quad,
  output logic                       pop,
  output quad_t [LANES-1:0]          route_quad,
  output logic [BANKS-1:0]           read_enable,
  output logic [BANKS-1:0][INDEX_BITS-1:0] read_address,
  output logic [2:0]                 quads_in,
  output logic                       bank_stall,
  output logic                       intake_held
);

  logic [LANES-2:0]      sent;
  logic [LANES-1:0]      issued;
  logic [BANK_BITS-1:0]  bank [LANES];
  logic [INDEX_BITS-1:0] index [LANES];
  logic [LANES-1:0]      blocked;
  logic [LANES-1:0]      in_run;
  logic                  last_run;
  logic [BANKS-1:0]      bank_used;
  logic [INDEX_BITS-1:0] bank_index [BANKS];
  logic [2:0]            live_count;

  // Place each lane on its bank
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      bank[i] = {quad[i].qy[0], quad[i].qx[0]};
      index[i] = {quad[i].tile, quad[i].qy[3:1], quad[i].qx[3:1]};
    end
  end

  // Cut the group into runs without a repeated bank
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      blocked[k] = 1'b0;
      for (int m = 0; m < k; m++) begin
        if (!issued[m] && quad[m].valid && quad[k].valid && (bank[m] == bank[k])) begin
          blocked[k] = 1'b1;
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      in_run[k] = !issued[k];
      for (int m = 0; m <= k; m++) begin
        if (!issued[m] && blocked[m]) begin
          in_run[k] = 1'b0;
        end
      end
    end
    last_run = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (!issued[k] && blocked[k]) begin
        last_run = 1'b0;
      end
    end
  end

  assign pop = group_valid && advance && last_run;

  // Track the lanes already sent
  // The last lane always goes with the last run, so it needs no flag.
  assign issued = {1'b0, sent};

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= '0;
    end else if (group_valid && advance) begin
      if (last_run) begin
        sent <= '0;
      end else begin
        sent <= sent | in_run[LANES-2:0];
      end
    end
  end

  // Select the read address of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_used[b] = 1'b0;
      bank_index[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (group_valid && in_run[i] && quad[i].valid && (bank[i] == BANK_BITS'(b))) begin
          bank_used[b] = 1'b1;
          bank_index[b] = index[i];
        end
      end
    end
  end

  // Register the run
  // Only the lane flags take the reset, the lane data follows them.
  always_ff @(posedge clk) begin
    if (advance) begin
      read_enable <= bank_used;
      for (int b = 0; b < BANKS; b++) begin
        read_address[b] <= bank_index[b];
      end
      for (int i = 0; i < LANES; i++) begin
        route_quad[i] <= quad[i];
        route_quad[i].valid <= group_valid && in_run[i] && quad[i].valid;
        route_quad[i].tile_end <= group_valid && in_run[i] && quad[i].tile_end;
      end
    end
    if (rst) begin
      read_enable <= '0;
      for (int i = 0; i < LANES; i++) begin
        route_quad[i].valid <= 1'b0;
        route_quad[i].tile_end <= 1'b0;
      end
    end
  end

  // Count the quads taken
  always_comb begin
    live_count = '0;
    for (int i = 0; i < LANES; i++) begin
      live_count = live_count + {2'b00, quad[i].valid};
    end
  end

  // Register the intake events
  always_ff @(posedge clk) begin
    if (rst) begin
      quads_in <= '0;
      bank_stall <= 1'b0;
      intake_held <= 1'b0;
    end else begin
      quads_in <= pop ? live_count : 3'd0;
      bank_stall <= group_valid && advance && !last_run;
      intake_held <= group_valid && !pop;
    end
  end

endmodule
