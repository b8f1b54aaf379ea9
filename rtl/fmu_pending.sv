// Pending quad buffer

module fmu_pending
  import fmu_pkg::*;
  import fmu_pq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [LANES-1:0][1:0]                  pq_op,
  input  logic [LANES-1:0][SLOT_BITS-1:0]        pq_slot,
  input  logic [LANES-1:0][RECORD_BITS-2:0]      pq_record,
  input  logic [PQ_PAIRS-1:0]                    read_enable,
  input  logic [PQ_PAIRS-1:0][PQ_WORD_BITS-1:0]  read_address,
  output logic [PQ_PAIRS-1:0][1:0][HALF_BITS-1:0] read_data,
  output logic [SLOTS-1:0]                       write_pending,
  output logic                                   queue_nearly_full
);

  logic [LANES-1:0]                    lane_allocate;
  logic [LANES-1:0]                    lane_merge;
  logic [LANES-1:0][RECORD_BITS-1:0]   lane_record;
  logic [LANES-1:0][HALF_BITS-1:0]     lane_mutable;
  logic [LANES-1:0][HALF_BITS-1:0]     lane_fixed;
  logic [LANES-1:0][COVERAGE_BITS-1:0] lane_coverage;

  logic [PQ_PAIRS-1:0][1:0]                   bank_drain;
  logic [PQ_PAIRS-1:0][1:0][PQ_WORD_BITS-1:0] bank_drain_word;
  logic [PQ_PAIRS-1:0][1:0]                   bank_nearly_full_next;
  logic [PQ_PAIRS-1:0][1:0]                   bank_empty;
  logic [LANES-1:0]                           lane_direct;
  logic [LANES-1:0]                           lane_queued;

  logic [SLOTS-1:0] pending_set;
  logic [SLOTS-1:0] pending_clear;

  // Split records into halves
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_allocate[lane] = (pq_op[lane] == OP_ALLOCATE);
      lane_merge[lane] = (pq_op[lane] == OP_MERGE);
      lane_record[lane] = {pq_record[lane], 1'b0};
      lane_coverage[lane] = lane_record[lane][RECORD_COVERAGE_MSB:RECORD_COVERAGE_LSB];

      lane_mutable[lane][MUTABLE_COVERAGE_MSB:MUTABLE_COVERAGE_LSB] = lane_record[lane][RECORD_COVERAGE_MSB:RECORD_COVERAGE_LSB];
      lane_mutable[lane][MUTABLE_SECOND_MSB:MUTABLE_SECOND_LSB] = lane_record[lane][RECORD_SECOND_MSB:RECORD_SECOND_LSB];
      lane_mutable[lane][MUTABLE_MERGED] = lane_record[lane][RECORD_MERGED];
      lane_mutable[lane][MUTABLE_KEY_MSB:MUTABLE_KEY_LSB] = lane_record[lane][RECORD_KEY_LSB+KEY_SPLIT-1:RECORD_KEY_LSB];

      lane_fixed[lane][FIXED_WRITTEN] = 1'b1;
      lane_fixed[lane][FIXED_TILE] = lane_record[lane][RECORD_TILE];
      lane_fixed[lane][FIXED_QX_MSB:FIXED_QX_LSB] = lane_record[lane][RECORD_QX_MSB:RECORD_QX_LSB];
      lane_fixed[lane][FIXED_QY_MSB:FIXED_QY_LSB] = lane_record[lane][RECORD_QY_MSB:RECORD_QY_LSB];
      lane_fixed[lane][FIXED_PRIM_MSB:FIXED_PRIM_LSB] = lane_record[lane][RECORD_PRIM_MSB:RECORD_PRIM_LSB];
      lane_fixed[lane][FIXED_KEY_MSB:FIXED_KEY_LSB] = lane_record[lane][RECORD_KEY_MSB:RECORD_KEY_LSB+KEY_SPLIT];
    end
  end

  // Pick merges written directly
  // A merge goes straight to its macro when the pair has no allocation, the
  // macro queue is empty and no earlier lane merges into the same macro.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic pair_allocated;
      logic earlier_merge;
      pair_allocated = 1'b0;
      earlier_merge = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        pair_allocated = pair_allocated | (lane_allocate[other] & (pq_slot[other][1:0] == pq_slot[lane][1:0]));
        if (other < lane) begin
          earlier_merge = earlier_merge | (lane_merge[other] & (pq_slot[other][2:0] == pq_slot[lane][2:0]));
        end
      end
      lane_direct[lane] = lane_merge[lane] & ~pair_allocated & ~earlier_merge & bank_empty[pq_slot[lane][1:0]][pq_slot[lane][2]];
    end
  end

  assign lane_queued = lane_merge & ~lane_direct;

  // Macro write ports
  for (genvar pair = 0; pair < PQ_PAIRS; pair++) begin : g_pair
    for (genvar side = 0; side < 2; side++) begin : g_side
      fmu_pq_bank #(
        .PAIR(pair),
        .SIDE(side)
      ) u_bank (
        .clk(clk),
        .rst(rst),
        .lane_allocate(lane_allocate),
        .lane_merge(lane_merge),
        .lane_direct(lane_direct),
        .lane_slot(pq_slot),
        .lane_mutable(lane_mutable),
        .lane_fixed(lane_fixed),
        .lane_coverage(lane_coverage),
        .read_enable(read_enable[pair]),
        .read_address(read_address[pair]),
        .read_data(read_data[pair][side]),
        .queue_empty(bank_empty[pair][side]),
        .drain(bank_drain[pair][side]),
        .drain_word(bank_drain_word[pair][side]),
        .nearly_full_next(bank_nearly_full_next[pair][side])
      );
    end
  end

  // Report queue level
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_nearly_full <= 1'b0;
    end else begin
      queue_nearly_full <= |bank_nearly_full_next;
    end
  end

  // Track slots with a queued merge
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending_set[slot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending_set[slot] = pending_set[slot] | (lane_queued[lane] & (pq_slot[lane] == SLOT_BITS'(slot)));
      end
      pending_clear[slot] = bank_drain[slot % PQ_PAIRS][(slot / PQ_PAIRS) % 2] & (bank_drain_word[slot % PQ_PAIRS][(slot / PQ_PAIRS) % 2] == PQ_WORD_BITS'(slot / PQ_PAIRS));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= '0;
    end else begin
      write_pending <= (write_pending | pending_set) & ~pending_clear;
    end
  end

endmodule
