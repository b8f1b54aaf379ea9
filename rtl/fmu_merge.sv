// Merge decision stage

module fmu_merge
  import fmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  quad_t [LANES-1:0]                    merge_quad,
  input  entry_t [LANES-1:0]                   merge_entry,
  input  logic [LANES-1:0][2:0]                merge_hit,
  input  logic [TILES-1:0]                     tile_end_after,
  input  entry_t [2:0][BANKS-1:0]              history_entry,
  input  logic                                 merge_live,
  input  logic                                 merge_enable,
  input  logic [15:0]                          depth_tol,
  input  logic                                 stall,
  input  logic [LANES-1:0]                     owner_open,
  input  logic [LANES-1:0][POSITION_BITS-1:0]  owner_position,
  input  logic [LANES-1:0]                     owner_behind,
  input  logic [LANES-1:0][SLOT_BITS-1:0]      new_slot,
  output logic [LANES-1:0][SLOT_BITS-1:0]      owner,
  output logic [LANES-1:0]                     owner_close,
  output logic [LANES-1:0]                     allocate,
  output logic [LANES-1:0]                     allocate_close,
  output logic [LANES-1:0][1:0]                allocate_age,
  output logic [LANES-1:0][POSITION_BITS-1:0]  position,
  output logic [1:0]                           age_step,
  output logic [TILES-1:0]                     tile_close,
  output logic [LANES-1:0][1:0]                lane_op,
  output logic [LANES-1:0][SLOT_BITS-1:0]      lane_slot,
  output logic [LANES-1:0][RECORD_BITS-1:1]    lane_record,
  output logic [BANKS-1:0]                     write_valid,
  output logic [BANKS-1:0][INDEX_BITS-1:0]     write_index,
  output entry_t [BANKS-1:0]                   write_entry,
  output logic [2:0]                           merge_count,
  output logic [2:0]                           split_count
);

  logic [BANKS*BANK_ENTRIES-1:0]       entry_valid;
  logic [BANKS*BANK_ENTRIES-1:0]       entry_valid_next;
  logic [BANKS*BANK_ENTRIES/GATE_BITS-1:0] entry_load;
  logic [PRIM_BITS-1:0]                merge_prim;

  logic [LANES-1:0]                    live;
  logic [LANES-1:0][BANK_BITS-1:0]     bank;
  logic [LANES-1:0][INDEX_BITS-1:0]    index;
  entry_t [LANES-1:0]                  entry;
  logic [LANES-1:0]                    tile_cut;
  logic [LANES-1:0]                    tile_after;
  logic [LANES-1:0]                    entry_ok;
  logic [LANES-1:0]                    at_position;
  logic [LANES-1:0][1:0]               distance;
  logic [LANES-1:0]                    consecutive;
  logic [LANES-1:0]                    disjoint;
  logic [LANES-1:0]                    same_hash;
  logic [LANES-1:0]                    below;
  logic [LANES-1:0]                    above;
  logic [LANES-1:0]                    depth_fit;
  logic [LANES-1:0]                    same_state;
  logic [LANES-1:0]                    merge;
  logic [PRIM_BITS-1:0]                last_prim;
  entry_t [LANES-1:0]                  next_entry;
  logic [RECORD_BITS-1:0]              record [LANES];
  logic                                pass;

  assign pass = !stall;

  // Describe each lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      live[i] = merge_quad[i].valid;
      bank[i] = {merge_quad[i].qy[0], merge_quad[i].qx[0]};
      index[i] = {merge_quad[i].tile, merge_quad[i].qy[3:1], merge_quad[i].qx[3:1]};
      position[i] = {merge_quad[i].tile, merge_quad[i].qy, merge_quad[i].qx};
    end
  end

  // Forward the newest scoreboard write
  // The banks miss the writes of the three runs ahead, so the history is taken newest first.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      entry[i] = merge_entry[i];
      for (int n = 2; n >= 0; n--) begin
        if (merge_hit[i][n]) begin
          entry[i] = history_entry[n][bank[i]];
        end
      end
    end
  end

  // Apply tile ends in stream order
  // Tile ends flagged ahead of the run in the read stage are applied after this
  // run instead, which is the same place in stream order and keeps them off the
  // merge decision path.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      tile_cut[i] = 1'b0;
      tile_after[i] = tile_end_after[merge_quad[i].tile];
      for (int k = 0; k < LANES; k++) begin
        if (merge_quad[k].tile_end && (merge_quad[k].tile == merge_quad[i].tile)) begin
          if (k < i) begin
            tile_cut[i] = 1'b1;
          end else begin
            tile_after[i] = 1'b1;
          end
        end
      end
    end
    for (int t = 0; t < TILES; t++) begin
      tile_close[t] = tile_end_after[t];
      for (int k = 0; k < LANES; k++) begin
        if (merge_quad[k].tile_end && (merge_quad[k].tile == 1'(t))) begin
          tile_close[t] = 1'b1;
        end
      end
    end
  end

  // Check the owner slot
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      entry_ok[i] = entry_valid[position[i]] && !tile_cut[i];
      owner[i] = entry[i].owner;
      at_position[i] = entry_ok[i] && owner_open[i] && (owner_position[i] == position[i]);
    end
  end

  // Measure primitive distances
  always_comb begin
    last_prim = merge_prim;
    for (int i = 0; i < LANES; i++) begin
      if (live[i]) begin
        last_prim = merge_quad[i].prim;
      end
    end
    age_step = clamp_distance(last_prim - merge_prim);
    for (int i = 0; i < LANES; i++) begin
      distance[i] = clamp_distance(merge_quad[i].prim - merge_prim);
      allocate_age[i] = clamp_distance(last_prim - merge_quad[i].prim);
      consecutive[i] = (distance[i] == 2'd1) ? !owner_behind[i] : ((distance[i] == 2'd0) && owner_behind[i]);
    end
  end

  // Compare coverage, state and depth
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      disjoint[i] = (merge_quad[i].coverage & entry[i].coverage) == '0;
      same_hash[i] = merge_quad[i].hash == entry[i].hash;
      below[i] = {1'b0, merge_quad[i].zmin} <= ({1'b0, entry[i].zmax} + {1'b0, depth_tol});
      above[i] = {1'b0, entry[i].zmin} <= ({1'b0, merge_quad[i].zmax} + {1'b0, depth_tol});
      depth_fit[i] = below[i] && above[i];
    end
  end

  // Decide merge or split
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      same_state[i] = merge_quad[i].key_prev_ok && same_hash[i];
      merge[i] = live[i] && merge_enable && at_position[i] && consecutive[i] && disjoint[i] && same_state[i] && depth_fit[i] && merge_quad[i].depth_ok;
      allocate[i] = live[i] && !merge[i];
      owner_close[i] = live[i] && at_position[i];
      allocate_close[i] = (merge_quad[i].coverage == 16'hFFFF) || (allocate_age[i] == 2'd2) || tile_after[i];
    end
  end

  // Build the new scoreboard entries
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (merge[i]) begin
        next_entry[i].coverage = merge_quad[i].coverage | entry[i].coverage;
        next_entry[i].owner = entry[i].owner;
        next_entry[i].zmin = (merge_quad[i].zmin < entry[i].zmin) ? merge_quad[i].zmin : entry[i].zmin;
        next_entry[i].zmax = (merge_quad[i].zmax > entry[i].zmax) ? merge_quad[i].zmax : entry[i].zmax;
        next_entry[i].hash = entry[i].hash;
      end else begin
        next_entry[i].coverage = merge_quad[i].coverage;
        next_entry[i].owner = new_slot[i];
        next_entry[i].zmin = merge_quad[i].zmin;
        next_entry[i].zmax = merge_quad[i].zmax;
        next_entry[i].hash = merge_quad[i].hash;
      end
    end
  end

  // Steer the entries to their banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_valid[b] = 1'b0;
      write_index[b] = '0;
      write_entry[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (live[i] && (bank[i] == BANK_BITS'(b))) begin
          write_valid[b] = pass;
          write_index[b] = index[i];
          write_entry[b] = next_entry[i];
        end
      end
    end
  end

  // Build the pending-buffer requests
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      record[i] = '0;
      record[i][RECORD_VALID] = 1'b1;
      record[i][RECORD_MERGED] = merge[i];
      record[i][RECORD_TILE] = merge_quad[i].tile;
      record[i][RECORD_QX_MSB:RECORD_QX_LSB] = merge_quad[i].qx;
      record[i][RECORD_QY_MSB:RECORD_QY_LSB] = merge_quad[i].qy;
      record[i][RECORD_COVERAGE_MSB:RECORD_COVERAGE_LSB] = merge_quad[i].coverage;
      record[i][RECORD_SECOND_MSB:RECORD_SECOND_LSB] = merge[i] ? merge_quad[i].coverage : 16'h0000;
      record[i][RECORD_PRIM_MSB:RECORD_PRIM_LSB] = merge_quad[i].prim;
      record[i][RECORD_KEY_MSB:RECORD_KEY_LSB] = merge_quad[i].key;
      lane_record[i] = record[i][RECORD_BITS-1:1];
      lane_slot[i] = merge[i] ? entry[i].owner : new_slot[i];
      if (!pass || !live[i]) begin
        lane_op[i] = OP_NONE;
      end else if (merge[i]) begin
        lane_op[i] = OP_MERGE;
      end else begin
        lane_op[i] = OP_ALLOCATE;
      end
    end
  end

  // Count merges and splits
  always_comb begin
    merge_count = '0;
    split_count = '0;
    for (int i = 0; i < LANES; i++) begin
      merge_count = merge_count + {2'b00, pass && merge[i]};
      split_count = split_count + {2'b00, pass && owner_close[i] && !merge[i]};
    end
  end

  // Track the last primitive through the stage
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_prim <= '0;
    end else if (pass && merge_live) begin
      merge_prim <= last_prim;
    end
  end

  // Update entry validity
  // Every entry of a tile slot is cleared at its tile end, and an allocation after it
  // in the run sets its own entry again.
  // A group of GATE_BITS entries loads only where its tile ends or a lane allocates in
  // it; in any other cycle it would load the value that it holds.
  always_comb begin
    entry_valid_next = entry_valid;
    for (int p = 0; p < BANKS*BANK_ENTRIES; p++) begin
      if (tile_close[p / (BANKS*BANK_ENTRIES/TILES)]) begin
        entry_valid_next[p] = 1'b0;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (allocate[i] && !tile_after[i]) begin
        entry_valid_next[position[i]] = 1'b1;
      end
    end
    for (int g = 0; g < BANKS*BANK_ENTRIES/GATE_BITS; g++) begin
      entry_load[g] = pass && tile_close[g*GATE_BITS / (BANKS*BANK_ENTRIES/TILES)];
      for (int i = 0; i < LANES; i++) begin
        if (pass && allocate[i] && !tile_after[i] && (32'(position[i]) / GATE_BITS == g)) begin
          entry_load[g] = 1'b1;
        end
      end
    end
  end

  // Each group takes one clock gate, which the reset opens
  for (genvar g = 0; g < BANKS*BANK_ENTRIES/GATE_BITS; g++) begin : g_entry
    logic                 valid_clk;
    logic [GATE_BITS-1:0] valid_word;

    fmu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || entry_load[g]),
      .scan_enable(scan_en),
      .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (rst) begin
        valid_word <= '0;
      end else begin
        valid_word <= entry_valid_next[g*GATE_BITS +: GATE_BITS];
      end
    end

    assign entry_valid[g*GATE_BITS +: GATE_BITS] = valid_word;
  end

  function automatic logic [1:0] clamp_distance(input logic [PRIM_BITS-1:0] difference);
    if (difference == '0) begin
      return 2'd0;
    end else if (difference == 24'd1) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

endmodule
