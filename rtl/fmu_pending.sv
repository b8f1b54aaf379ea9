// Pending quad buffer

module fmu_pending
  import fmu_pkg::*;
  import fmu_pq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [PQ_PAIRS-1:0][LANES-1:0][1:0]    pq_op,
  input  logic [PQ_PAIRS-1:0][LANES-1:0][7:0]    pq_slot,
  input  logic [PQ_PAIRS-1:0][LANES-1:0][15:0]   pq_coverage,
  input  logic [LANES-1:0][RECORD_BITS-2:0]      pq_record,
  input  logic [PQ_PAIRS-1:0]                    read_enable,
  input  logic [PQ_PAIRS-1:0][PQ_WORD_BITS-1:0]  read_address,
  output logic [PQ_PAIRS-1:0][1:0][HALF_BITS-1:0] read_data,
  output logic                                   queue_nearly_full
);

  logic [PQ_PAIRS-1:0][LANES-1:0]      lane_allocate;
  logic [PQ_PAIRS-1:0][LANES-1:0]      lane_merge;
  logic [LANES-1:0][RECORD_BITS-1:0]   lane_record;
  logic [LANES-1:0][HALF_BITS-1:0]     lane_mutable;
  logic [LANES-1:0][HALF_BITS-1:0]     lane_fixed;

  logic [PQ_PAIRS-1:0][1:0]                   bank_nearly_full_next;

  // Take the one-hot operation bits
  always_comb begin
    for (int pair = 0; pair < PQ_PAIRS; pair++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_allocate[pair][lane] = pq_op[pair][lane][0];
        lane_merge[pair][lane] = pq_op[pair][lane][1];
      end
    end
  end

  // Split records into halves
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_record[lane] = {pq_record[lane], 1'b0};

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

  // Macro write ports
  for (genvar pair = 0; pair < PQ_PAIRS; pair++) begin : g_pair
    for (genvar side = 0; side < 2; side++) begin : g_side
      fmu_pq_bank #(
        .PAIR(pair),
        .SIDE(side)
      ) u_bank (
        .clk(clk),
        .rst(rst),
        .lane_allocate(lane_allocate[pair]),
        .lane_merge(lane_merge[pair]),
        .lane_slot(pq_slot[pair]),
        .lane_mutable(lane_mutable),
        .lane_fixed(lane_fixed),
        .lane_coverage(pq_coverage[pair]),
        .read_enable(read_enable[pair]),
        .read_address(read_address[pair]),
        .read_data(read_data[pair][side]),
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

endmodule
