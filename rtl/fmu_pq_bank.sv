// Pending buffer macro write port

module fmu_pq_bank
  import fmu_pkg::*;
  import fmu_pq_pkg::*;
#(
  parameter int PAIR = 0,
  parameter int SIDE = 0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [LANES-1:0]                       lane_allocate,
  input  logic [LANES-1:0]                       lane_merge,
  input  logic [LANES-1:0]                       lane_direct,
  input  logic [LANES-1:0][SLOT_BITS-1:0]        lane_slot,
  input  logic [LANES-1:0][HALF_BITS-1:0]        lane_mutable,
  input  logic [LANES-1:0][HALF_BITS-1:0]        lane_fixed,
  input  logic [LANES-1:0][COVERAGE_BITS-1:0]    lane_coverage,
  input  logic                                   read_enable,
  input  logic [PQ_WORD_BITS-1:0]                read_address,
  output logic [HALF_BITS-1:0]                   read_data,
  output logic                                   queue_empty,
  output logic                                   drain,
  output logic [PQ_WORD_BITS-1:0]                drain_word,
  output logic                                   nearly_full_next
);

  localparam int POINTER_BITS = $clog2(PQ_QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // Two groups can still push after S3 has seen the flag: the one in S4 and
  // the one that S3 releases in the same cycle. Each adds at most three
  // entries net, so the flag is raised above depth minus six.
  localparam int NEARLY_FULL_LEVEL = PQ_QUEUE_DEPTH - 6;

  logic [LANES-1:0] allocate_hit;
  logic [LANES-1:0] merge_hit;
  logic [LANES-1:0] direct_hit;
  logic [LANES-1:0] push_hit;
  logic             allocate_any;
  logic             direct_any;

  logic [PQ_QUEUE_DEPTH-1:0][PQ_WORD_BITS-1:0]  entry_word;
  logic [PQ_QUEUE_DEPTH-1:0][COVERAGE_BITS-1:0] entry_coverage;
  logic [POINTER_BITS-1:0]                      write_pointer;
  logic [POINTER_BITS-1:0]                      read_pointer;
  logic [COUNT_BITS-1:0]                        queue_count;
  logic [COUNT_BITS-1:0]                        queue_count_next;
  logic [LANES-1:0][PQ_QUEUE_DEPTH-1:0]         free_place;
  logic [LANES-1:0][PQ_QUEUE_DEPTH-1:0]         push_place;
  logic [COUNT_BITS-1:0]                        push_count;
  logic [COVERAGE_BITS-1:0]                     drain_coverage;

  logic                    write_enable;
  logic [PQ_WORD_BITS-1:0] write_address;
  logic [HALF_BITS-1:0]    write_data;
  logic [HALF_BITS-1:0]    write_mask;

  // Match lanes to this macro
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      allocate_hit[lane] = lane_allocate[lane] & (lane_slot[lane][1:0] == 2'(PAIR));
      merge_hit[lane] = lane_merge[lane] & (lane_slot[lane][1:0] == 2'(PAIR)) & (lane_slot[lane][2] == 1'(SIDE));
    end
  end

  assign allocate_any = |allocate_hit;

  // Split merges into direct writes and queue entries
  assign direct_hit = merge_hit & lane_direct;
  assign direct_any = |direct_hit;
  assign push_hit = merge_hit & ~lane_direct;

  // Drain the queue when the port is idle
  assign drain = ~allocate_any & ~direct_any & ~queue_empty;
  assign drain_word = entry_word[read_pointer];
  assign drain_coverage = entry_coverage[read_pointer];

  // Select the write
  always_comb begin
    write_enable = allocate_any | direct_any | drain;
    write_address = {PQ_WORD_BITS{drain}} & drain_word;
    write_mask = {HALF_BITS{drain}} & merge_word(drain_coverage);
    write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_address = write_address | ({PQ_WORD_BITS{allocate_hit[lane] | direct_hit[lane]}} & lane_slot[lane][SLOT_BITS-1:2]);
      write_mask = write_mask | {HALF_BITS{allocate_hit[lane]}};
      write_mask = write_mask | ({HALF_BITS{direct_hit[lane]}} & merge_word(lane_coverage[lane]));
      if (lane_slot[lane][2] == 1'(SIDE)) begin
        write_data = write_data | ({HALF_BITS{allocate_hit[lane]}} & lane_mutable[lane]);
      end else begin
        write_data = write_data | ({HALF_BITS{allocate_hit[lane]}} & lane_fixed[lane]);
      end
    end
    write_data = allocate_any ? write_data : write_mask;
  end

  // Offer the next free entries
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      for (int entry = 0; entry < PQ_QUEUE_DEPTH; entry++) begin
        free_place[index][entry] = (POINTER_BITS'(write_pointer + POINTER_BITS'(index)) == POINTER_BITS'(entry));
      end
    end
  end

  // Give queued merges free entries in lane order
  always_comb begin
    logic [LANES-1:0] rank;
    rank = LANES'(1);
    for (int lane = 0; lane < LANES; lane++) begin
      push_place[lane] = '0;
      for (int index = 0; index < LANES; index++) begin
        push_place[lane] = push_place[lane] | ({PQ_QUEUE_DEPTH{rank[index] & push_hit[lane]}} & free_place[index]);
      end
      if (push_hit[lane]) begin
        rank = rank << 1;
      end
    end
  end

  assign push_count = COUNT_BITS'(push_hit[0]) + COUNT_BITS'(push_hit[1]) + COUNT_BITS'(push_hit[2]) + COUNT_BITS'(push_hit[3]);
  assign queue_count_next = queue_count + push_count - COUNT_BITS'(drain);
  assign nearly_full_next = (queue_count_next > COUNT_BITS'(NEARLY_FULL_LEVEL));

  // Store queued merges
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PQ_QUEUE_DEPTH; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (push_place[lane][entry]) begin
          entry_word[entry] <= lane_slot[lane][SLOT_BITS-1:2];
          entry_coverage[entry] <= lane_coverage[lane];
        end
      end
    end
  end

  // Advance queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + push_count[POINTER_BITS-1:0];
      read_pointer <= read_pointer + POINTER_BITS'(drain);
      queue_count <= queue_count_next;
      queue_empty <= (queue_count_next == '0);
    end
  end

  fmu_pq_ram u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

endmodule
