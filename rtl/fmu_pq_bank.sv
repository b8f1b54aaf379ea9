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
  input  logic [LANES-1:0][SLOT_BITS-1:0]        lane_slot,
  input  logic [LANES-1:0][HALF_BITS-1:0]        lane_mutable,
  input  logic [LANES-1:0][HALF_BITS-1:0]        lane_fixed,
  input  logic [LANES-1:0][COVERAGE_BITS-1:0]    lane_coverage,
  input  logic                                   read_enable,
  input  logic [PQ_WORD_BITS-1:0]                read_address,
  output logic [HALF_BITS-1:0]                   read_data,
  output logic                                   nearly_full_next
);

  localparam int POINTER_BITS = $clog2(PQ_QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // Two runs can still push after S3 has seen the flag: the one in S4 and
  // the one that S3 releases in the same cycle. Each adds at most one entry
  // net less than its lanes, so the flag is raised that far below the depth.
  localparam int NEARLY_FULL_LEVEL = PQ_QUEUE_DEPTH - 2 * (LANES - 1);

  logic [LANES-1:0] pair_hit;
  logic [LANES-1:0] side_hit;
  logic [LANES-1:0] allocate_hit;
  logic [LANES-1:0] mutable_hit;
  logic [LANES-1:0] fixed_hit;
  logic [LANES-1:0] merge_hit;
  logic [LANES-1:0] first_merge;
  logic [LANES-1:0] direct_hit;
  logic [LANES-1:0] push_hit;
  logic             allocate_any;
  logic             merge_any;
  logic             queue_empty;

  logic [PQ_QUEUE_DEPTH-1:0][PQ_WORD_BITS-1:0]  entry_word;
  logic [PQ_QUEUE_DEPTH-1:0][COVERAGE_BITS-1:0] entry_coverage;
  logic [PQ_QUEUE_DEPTH-1:0]                    entry_live;
  logic [PQ_QUEUE_DEPTH-1:0]                    entry_claimed;
  logic [POINTER_BITS-1:0]                      write_pointer;
  logic [POINTER_BITS-1:0]                      read_pointer;
  logic [COUNT_BITS-1:0]                        queue_count;
  logic [COUNT_BITS-1:0]                        queue_count_next;
  logic [LANES-1:0][PQ_QUEUE_DEPTH-1:0]         free_place;
  logic [LANES-1:0][PQ_QUEUE_DEPTH-1:0]         push_place;
  logic [COUNT_BITS-1:0]                        push_count;
  logic                                         head_live;
  logic                                         pop;
  logic [PQ_WORD_BITS-1:0]                      drain_word;
  logic [COVERAGE_BITS-1:0]                     drain_coverage;
  logic                                         claim;
  logic                                         claim_hit;
  logic [COVERAGE_BITS-1:0]                     claim_coverage;
  logic                                         overlay_hit;
  logic [COVERAGE_BITS-1:0]                     overlay_coverage;
  logic [HALF_BITS-1:0]                         ram_read_data;

  logic [PQ_WORD_BITS-1:0]  allocate_address;
  logic [HALF_BITS-1:0]     allocate_data;
  logic [PQ_WORD_BITS-1:0]  merge_address;
  logic [COVERAGE_BITS-1:0] merge_coverage;
  logic [COVERAGE_BITS-1:0] update_coverage;

  logic                    write_enable;
  logic [PQ_WORD_BITS-1:0] write_address;
  logic [HALF_BITS-1:0]    write_data;
  logic [HALF_BITS-1:0]    write_mask;

  // Match lanes to this macro
  // The operation codes are one-hot, so each lane flag is a single bit.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pair_hit[lane] = lane_slot[lane][1:0] == 2'(PAIR);
      side_hit[lane] = lane_slot[lane][2] == 1'(SIDE);
      allocate_hit[lane] = lane_allocate[lane] & pair_hit[lane];
      mutable_hit[lane] = allocate_hit[lane] & side_hit[lane];
      fixed_hit[lane] = allocate_hit[lane] & ~side_hit[lane];
      merge_hit[lane] = lane_merge[lane] & pair_hit[lane] & side_hit[lane];
    end
  end

  assign allocate_any = |allocate_hit;
  assign merge_any = |merge_hit;

  // Pick the first merge into this macro
  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_merge[lane] = merge_hit[lane] & ~earlier;
      earlier = earlier | merge_hit[lane];
    end
  end

  // Split merges into direct writes and queue entries
  // A merge goes straight to the macro when its pair has no allocation and
  // the queue is empty. Every other merge waits in the queue.
  assign direct_hit = first_merge & {LANES{~allocate_any & queue_empty}};
  assign push_hit = merge_hit & ~direct_hit;

  // Drain the queue when the port is idle
  // An entry already claimed by a read needs no write, so it leaves without
  // the port.
  assign head_live = entry_live[read_pointer];
  assign pop = ~queue_empty & (~allocate_any | ~head_live);
  assign drain_word = entry_word[read_pointer];
  assign drain_coverage = entry_coverage[read_pointer];

  // Gather the allocation and the first merge
  // Allocations of one run take consecutive slots, so at most one lane
  // allocates in this pair.
  always_comb begin
    allocate_address = '0;
    allocate_data = '0;
    merge_address = '0;
    merge_coverage = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      allocate_address = allocate_address | ({PQ_WORD_BITS{allocate_hit[lane]}} & lane_slot[lane][SLOT_BITS-1:2]);
      allocate_data = allocate_data | ({HALF_BITS{mutable_hit[lane]}} & lane_mutable[lane]);
      allocate_data = allocate_data | ({HALF_BITS{fixed_hit[lane]}} & lane_fixed[lane]);
      merge_address = merge_address | ({PQ_WORD_BITS{first_merge[lane]}} & lane_slot[lane][SLOT_BITS-1:2]);
      merge_coverage = merge_coverage | ({COVERAGE_BITS{first_merge[lane]}} & lane_coverage[lane]);
    end
  end

  // Select the write
  // A direct merge needs an empty queue, so it never meets a drain.
  assign update_coverage = queue_empty ? merge_coverage : ({COVERAGE_BITS{head_live}} & drain_coverage);
  assign write_enable = allocate_any | (queue_empty ? merge_any : head_live);
  assign write_mask = {HALF_BITS{allocate_any}} | merge_word(update_coverage);
  assign write_data = allocate_data | ({HALF_BITS{~allocate_any}} & merge_word(update_coverage));

  always_comb begin
    if (allocate_any) begin
      write_address = allocate_address;
    end else if (queue_empty) begin
      write_address = merge_address;
    end else begin
      write_address = drain_word;
    end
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

  // Count the queued merges
  always_comb begin
    push_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      push_count = push_count + COUNT_BITS'(push_hit[lane]);
    end
  end

  assign queue_count_next = queue_count + push_count - COUNT_BITS'(pop);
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

  // Claim queued merges for the slot being read
  // While every lane allocates, the port is never idle and the queue cannot
  // drain, so retirement does not wait for it. The read takes the merge from
  // the queue, and the entry is dropped so it never lands on a reused slot.
  assign claim = read_enable & (read_address[0] == 1'(SIDE));

  always_comb begin
    claim_hit = 1'b0;
    claim_coverage = '0;
    for (int entry = 0; entry < PQ_QUEUE_DEPTH; entry++) begin
      entry_claimed[entry] = claim & entry_live[entry] & (entry_word[entry] == read_address);
      claim_hit = claim_hit | entry_claimed[entry];
      claim_coverage = claim_coverage | ({COVERAGE_BITS{entry_claimed[entry]}} & entry_coverage[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_live <= '0;
    end else begin
      for (int entry = 0; entry < PQ_QUEUE_DEPTH; entry++) begin
        if (entry_claimed[entry] || (pop && (POINTER_BITS'(entry) == read_pointer))) begin
          entry_live[entry] <= 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (push_place[lane][entry]) begin
            entry_live[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Keep the claimed merge beside the read word
  always_ff @(posedge clk) begin
    if (read_enable) begin
      overlay_hit <= claim_hit;
      overlay_coverage <= claim_coverage;
    end
  end

  assign read_data = ram_read_data | ({HALF_BITS{overlay_hit}} & merge_word(overlay_coverage));

  // Advance queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + push_count[POINTER_BITS-1:0];
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      queue_count <= queue_count_next;
      queue_empty <= (queue_count_next == '0);
    end
  end

  fmu_pq_ram u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(ram_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

endmodule
