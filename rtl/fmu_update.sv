// Scoreboard write-back stage

module fmu_update
  import fmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  stall,
  input  logic [BANKS-1:0]                      write_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0]      write_index,
  input  entry_t [BANKS-1:0]                    write_entry,
  input  logic [LANES-1:0][1:0]                 lane_op,
  input  logic [LANES-1:0][SLOT_BITS-1:0]       lane_slot,
  input  logic [LANES-1:0][RECORD_BITS-1:1]     lane_record,
  input  logic [2:0]                            merge_count,
  input  logic [2:0]                            split_count,
  output logic [1:0][BANKS-1:0]                 history_valid,
  output logic [1:0][BANKS-1:0][INDEX_BITS-1:0] history_index,
  output entry_t [2:0][BANKS-1:0]               history_entry,
  output logic [BANKS-1:0]                      bank_write_enable,
  output logic [PQ_PAIRS-1:0][LANES-1:0][1:0]   pq_op,
  output logic [PQ_PAIRS-1:0][LANES-1:0][7:0]   pq_slot,
  output logic [PQ_PAIRS-1:0][LANES-1:0][15:0]  pq_coverage,
  output logic [LANES-1:0][RECORD_BITS-1:1]     pq_record,
  output logic [2:0]                            ev_merges,
  output logic [2:0]                            ev_splits,
  output logic                                  ev_ring_stall
);

  // Shift the write history with each run
  // A held run keeps seeing the same three writes, so the history moves only when
  // the merge stage passes a run on.
  // The oldest write needs no address, because its match is found a stage earlier.
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else if (!stall) begin
      history_valid <= {history_valid[0], write_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      history_index <= {history_index[0], write_index};
    end
  end

  // Each bank's entries load only with a write into that bank: the merge stage and the
  // read return take an entry of the history only where its write was valid, and the
  // banks only with their write enable, so an entry without a write is never read.
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_valid[b]) begin
          history_entry[0][b] <= write_entry[b];
        end
        if (history_valid[0][b]) begin
          history_entry[1][b] <= history_entry[0][b];
        end
        if (history_valid[1][b]) begin
          history_entry[2][b] <= history_entry[1][b];
        end
      end
    end
  end

  // Write each bank once
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_enable <= '0;
    end else if (!stall) begin
      bank_write_enable <= write_valid;
    end else begin
      bank_write_enable <= '0;
    end
  end

  // Register the merge events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_merges <= '0;
      ev_splits <= '0;
      ev_ring_stall <= 1'b0;
    end else begin
      ev_merges <= merge_count;
      ev_splits <= split_count;
      ev_ring_stall <= stall;
    end
  end

  // Copy the pending-buffer requests for each macro pair
  // Each copy is placed beside its pair and feeds only that pair's write
  // selection and queues, to keep the loads and wires of these flops short.
  always_ff @(posedge clk) begin
    if (rst) begin
      pq_op <= '0;
    end else begin
      pq_op <= {PQ_PAIRS{lane_op}};
    end
  end

  // Register the request words
  // Every reader gates them with pq_op, so idle lanes are not cleared.
  always_ff @(posedge clk) begin
    pq_slot <= {PQ_PAIRS{lane_slot}};
    for (int pair = 0; pair < PQ_PAIRS; pair++) begin
      for (int i = 0; i < LANES; i++) begin
        pq_coverage[pair][i] <= lane_record[i][RECORD_COVERAGE_MSB:RECORD_COVERAGE_LSB];
      end
    end
    pq_record <= lane_record;
  end

endmodule
