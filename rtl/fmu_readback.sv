// Scoreboard read return

module fmu_readback
  import fmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              advance,
  input  quad_t [LANES-1:0]                 route_quad,
  input  logic [TILES-1:0]                  route_end_before,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  read_data,
  input  logic [1:0][BANKS-1:0]             history_valid,
  input  logic [1:0][BANKS-1:0][INDEX_BITS-1:0] history_index,
  output logic [TILES-1:0]                  read_end_before,
  output quad_t [LANES-1:0]                 merge_quad,
  output entry_t [LANES-1:0]                merge_entry,
  output logic [LANES-1:0][2:0]             merge_hit,
  output logic                              read_live,
  output logic                              merge_live,
  output logic [2:0]                        merge_live_count
);

  quad_t [LANES-1:0]  read_quad;
  logic               fresh;
  entry_t [LANES-1:0] returned;
  entry_t [LANES-1:0] held;
  logic [LANES-1:0][2:0] hit;
  logic [BANK_BITS-1:0]  bank [LANES];
  logic [INDEX_BITS-1:0] index [LANES];
  logic [2:0]            live_count;
  logic                  same_place;

  // Return each bank word to its lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      returned[i] = read_data[{read_quad[i].qy[0], read_quad[i].qx[0]}];
    end
  end

  // Find the writes that the read missed
  // The merge stage passes its run to the history on the same edge, so its lanes
  // become the newest write.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      bank[i] = {read_quad[i].qy[0], read_quad[i].qx[0]};
      index[i] = {read_quad[i].tile, read_quad[i].qy[3:1], read_quad[i].qx[3:1]};
      hit[i][0] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        same_place = (merge_quad[k].tile == read_quad[i].tile) && (merge_quad[k].qx == read_quad[i].qx) && (merge_quad[k].qy == read_quad[i].qy);
        if (merge_quad[k].valid && same_place) begin
          hit[i][0] = 1'b1;
        end
      end
      hit[i][1] = history_valid[0][bank[i]] && (history_index[0][bank[i]] == index[i]);
      hit[i][2] = history_valid[1][bank[i]] && (history_index[1][bank[i]] == index[i]);
    end
  end

  // Count the quads ahead of the merge stage
  always_comb begin
    live_count = '0;
    for (int i = 0; i < LANES; i++) begin
      live_count = live_count + {2'b00, read_quad[i].valid};
    end
  end

  assign read_live = live_count != '0;

  // Follow the run through the read
  always_ff @(posedge clk) begin
    if (advance) begin
      read_quad <= route_quad;
      read_end_before <= route_end_before;
    end
    if (rst) begin
      read_end_before <= '0;
      for (int i = 0; i < LANES; i++) begin
        read_quad[i].valid <= 1'b0;
        read_quad[i].tile_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else begin
      fresh <= advance;
    end
  end

  // Keep the read words of a held run
  // The banks are read again while the route stage waits, so the words are taken on
  // the first stalled edge.
  always_ff @(posedge clk) begin
    if (fresh && !advance) begin
      held <= returned;
    end
  end

  // Register the run for the merge stage
  always_ff @(posedge clk) begin
    if (advance) begin
      merge_quad <= read_quad;
      merge_hit <= hit;
      for (int i = 0; i < LANES; i++) begin
        merge_entry[i] <= fresh ? returned[i] : held[i];
      end
    end
    if (rst) begin
      for (int i = 0; i < LANES; i++) begin
        merge_quad[i].valid <= 1'b0;
        merge_quad[i].tile_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_live <= 1'b0;
      merge_live_count <= '0;
    end else if (advance) begin
      merge_live <= live_count != '0;
      merge_live_count <= live_count;
    end
  end

endmodule
