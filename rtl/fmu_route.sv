// Bank routing stage

module fmu_route
  import fmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             advance,
  input  logic                             group_valid,
  input  quad_t [PORT_LANES-1:0]           quad,
  output logic                             pop,
  output quad_t [LANES-1:0]                route_quad,
  output logic [TILES-1:0]                 route_end_before,
  output logic [BANKS-1:0]                 read_enable,
  output logic [BANKS-1:0][INDEX_BITS-1:0] read_address,
  output logic [2:0]                       quads_in,
  output logic                             bank_stall,
  output logic                             intake_held
);

  logic [PORT_LANES-2:0] sent;
  logic [PORT_LANES-1:0] issued;
  logic [PORT_LANES-1:0] waiting;
  logic [LANE_SETS-1:0]  set_live;
  logic [LANE_SETS-1:0]  live_ahead;
  logic [LANE_SETS-1:0]  set_select;
  logic [PORT_LANES-1:0] selected;
  logic [PORT_LANES-1:0] folded;
  logic [TILES-1:0]      end_before;
  logic [BANK_BITS-1:0]  bank [PORT_LANES];
  logic [INDEX_BITS-1:0] index [PORT_LANES];
  logic [PORT_LANES-1:0] blocked;
  logic [PORT_LANES-1:0] in_run;
  logic                  last_run;
  logic                  bank_cut;
  quad_t [LANES-1:0]     set_quad;
  logic [LANES-1:0]      set_run;
  logic [BANKS-1:0]      bank_used;
  logic [INDEX_BITS-1:0] bank_index [BANKS];
  logic [2:0]            live_count;

  // Place each lane on its bank
  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      bank[i] = {quad[i].qy[0], quad[i].qx[0]};
      index[i] = {quad[i].tile, quad[i].qy[3:1], quad[i].qx[3:1]};
    end
  end

  // Pick the first lane set with a valid quad left
  // Tile ends of the sets ahead of it go with its first run as flags, so that they
  // take no cycle of their own. With no valid quad left, they all go in one run.
  assign issued = {1'b0, sent};

  always_comb begin
    for (int i = 0; i < PORT_LANES; i++) begin
      waiting[i] = !issued[i] && (quad[i].valid || quad[i].tile_end);
    end
    for (int n = 0; n < LANE_SETS; n++) begin
      set_live[n] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if ((n * LANES + j < PORT_LANES) && !issued[n * LANES + j] && quad[n * LANES + j].valid) begin
          set_live[n] = 1'b1;
        end
      end
    end
    for (int n = 0; n < LANE_SETS; n++) begin
      live_ahead[n] = 1'b0;
      for (int m = 0; m < n; m++) begin
        if (set_live[m]) begin
          live_ahead[n] = 1'b1;
        end
      end
      set_select[n] = set_live[n] && !live_ahead[n];
    end
    for (int i = 0; i < PORT_LANES; i++) begin
      selected[i] = set_select[i / LANES];
      folded[i] = waiting[i] && !set_live[i / LANES] && !live_ahead[i / LANES];
    end
  end

  // Gather the folded tile ends
  // Tile ends with no quad between them commute, so one flag per tile slot is enough.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      end_before[t] = 1'b0;
      for (int i = 0; i < PORT_LANES; i++) begin
        if (folded[i] && quad[i].tile_end && (quad[i].tile == 1'(t))) begin
          end_before[t] = 1'b1;
        end
      end
    end
  end

  // Cut the set into runs without a repeated bank
  always_comb begin
    for (int k = 0; k < PORT_LANES; k++) begin
      blocked[k] = 1'b0;
      for (int m = (k / LANES) * LANES; m < k; m++) begin
        if (!issued[m] && quad[m].valid && quad[k].valid && (bank[m] == bank[k])) begin
          blocked[k] = 1'b1;
        end
      end
    end
    for (int k = 0; k < PORT_LANES; k++) begin
      in_run[k] = selected[k] && !issued[k];
      for (int m = (k / LANES) * LANES; m <= k; m++) begin
        if (!issued[m] && blocked[m]) begin
          in_run[k] = 1'b0;
        end
      end
    end
    last_run = 1'b1;
    bank_cut = 1'b0;
    for (int k = 0; k < PORT_LANES; k++) begin
      if (waiting[k] && !in_run[k] && !folded[k]) begin
        last_run = 1'b0;
      end
      if (selected[k] && !issued[k] && blocked[k]) begin
        bank_cut = 1'b1;
      end
    end
  end

  assign pop = group_valid && advance && last_run;

  // Track the lanes already sent
  // The last lane always goes with the last run, so it needs no flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= '0;
    end else if (group_valid && advance) begin
      if (last_run) begin
        sent <= '0;
      end else begin
        sent <= sent | in_run[PORT_LANES-2:0] | folded[PORT_LANES-2:0];
      end
    end
  end

  // Move the selected set onto the pipeline lanes
  // The lane data needs no clearing, because the run flags mark the lanes that count.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      set_quad[j] = quad[j];
      set_run[j] = in_run[j];
      for (int n = 1; n < LANE_SETS; n++) begin
        if (set_select[n] && (n * LANES + j < PORT_LANES)) begin
          set_quad[j] = quad[n * LANES + j];
          set_run[j] = in_run[n * LANES + j];
        end
      end
    end
  end

  // Select the read address of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_used[b] = 1'b0;
      bank_index[b] = '0;
      for (int i = 0; i < PORT_LANES; i++) begin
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
      route_end_before <= group_valid ? end_before : '0;
      for (int b = 0; b < BANKS; b++) begin
        read_address[b] <= bank_index[b];
      end
      for (int j = 0; j < LANES; j++) begin
        route_quad[j] <= set_quad[j];
        route_quad[j].valid <= group_valid && set_run[j] && set_quad[j].valid;
        route_quad[j].tile_end <= group_valid && set_run[j] && set_quad[j].tile_end;
      end
    end
    if (rst) begin
      read_enable <= '0;
      route_end_before <= '0;
      for (int j = 0; j < LANES; j++) begin
        route_quad[j].valid <= 1'b0;
        route_quad[j].tile_end <= 1'b0;
      end
    end
  end

  // Count the quads taken
  always_comb begin
    live_count = '0;
    for (int i = 0; i < PORT_LANES; i++) begin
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
      bank_stall <= group_valid && advance && bank_cut;
      intake_held <= group_valid && !pop;
    end
  end

endmodule
