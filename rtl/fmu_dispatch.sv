// Record dispatch

module fmu_dispatch
  import fmu_pkg::*;
  import fmu_pq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    read_valid,
  input  logic [LANES-1:0]                        read_mask,
  input  logic [1:0]                              read_rotate,
  input  logic [LANES-1:0]                        read_side,
  input  logic [PQ_PAIRS-1:0][1:0][HALF_BITS-1:0] read_data,
  output logic                                    stage_free,
  output logic                                    beat_dispatched,
  output logic [LANES-1:0]                        disp_records,
  output logic                                    disp_valid,
  input  logic                                    disp_ready,
  output logic [PORT_LANES*RECORD_BITS-1:0]       disp_data
);

  localparam int PORT_BITS = PORT_LANES * RECORD_BITS;

  logic                                 capture;
  logic                                 stage_valid;
  logic [LANES-1:0]                     stage_mask;
  logic [LANES-1:0]                     stage_side;
  logic [LANES-1:0][1:0][HALF_BITS-1:0] stage_half;
  logic                                 buffer_ready;
  logic [LANES-1:0][RECORD_BITS-1:0]    beat;
  logic [LANES*RECORD_BITS-1:0]         buffer_data;

  // R1 registers in ring order
  assign stage_free = ~stage_valid | buffer_ready;
  assign capture = read_valid & stage_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= capture | (stage_valid & ~buffer_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      stage_mask <= read_mask;
      stage_side <= read_side;
      for (int index = 0; index < LANES; index++) begin
        stage_half[index] <= read_data[2'(read_rotate + 2'(index))];
      end
    end
  end

  // R2 record assembly
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      logic [HALF_BITS-1:0] mutable;
      logic [HALF_BITS-1:0] fixed;
      logic [RECORD_BITS-1:0] record;
      mutable = stage_side[index] ? stage_half[index][1] : stage_half[index][0];
      fixed = stage_side[index] ? stage_half[index][0] : stage_half[index][1];

      record[RECORD_VALID] = stage_mask[index] & fixed[FIXED_WRITTEN];
      record[RECORD_MERGED] = mutable[MUTABLE_MERGED];
      record[RECORD_TILE] = fixed[FIXED_TILE];
      record[RECORD_QX_MSB:RECORD_QX_LSB] = fixed[FIXED_QX_MSB:FIXED_QX_LSB];
      record[RECORD_QY_MSB:RECORD_QY_LSB] = fixed[FIXED_QY_MSB:FIXED_QY_LSB];
      record[RECORD_COVERAGE_MSB:RECORD_COVERAGE_LSB] = mutable[MUTABLE_COVERAGE_MSB:MUTABLE_COVERAGE_LSB];
      record[RECORD_SECOND_MSB:RECORD_SECOND_LSB] = mutable[MUTABLE_SECOND_MSB:MUTABLE_SECOND_LSB];
      record[RECORD_PRIM_MSB:RECORD_PRIM_LSB] = fixed[FIXED_PRIM_MSB:FIXED_PRIM_LSB];
      record[RECORD_KEY_LSB+KEY_SPLIT-1:RECORD_KEY_LSB] = mutable[MUTABLE_KEY_MSB:MUTABLE_KEY_LSB];
      record[RECORD_KEY_MSB:RECORD_KEY_LSB+KEY_SPLIT] = fixed[FIXED_KEY_MSB:FIXED_KEY_LSB];

      // Zero records that are not in the beat
      beat[index] = record & {RECORD_BITS{record[RECORD_VALID]}};
    end
  end

  // Output skid buffer
  fmu_skid #(
    .WIDTH(LANES * RECORD_BITS)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(stage_valid),
    .in_ready(buffer_ready),
    .in_data(beat),
    .out_valid(disp_valid),
    .out_ready(disp_ready),
    .out_data(buffer_data)
  );

  // Zero the port between beats
  // The skid buffer keeps its last word after it empties. Record positions
  // above the lanes are tied to zero.
  assign disp_data = PORT_BITS'(buffer_data & {(LANES * RECORD_BITS){disp_valid}});

  assign beat_dispatched = disp_valid & disp_ready;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      disp_records[index] = disp_data[index * RECORD_BITS + RECORD_VALID];
    end
  end

endmodule
