// Ordered retirement

module fmu_retire
  import fmu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [SLOTS-1:0]                       pq_close,
  input  logic                                   stage_free,
  input  logic                                   beat_dispatched,
  output logic [PQ_PAIRS-1:0]                    read_enable,
  output logic [PQ_PAIRS-1:0][PQ_WORD_BITS-1:0]  read_address,
  output logic                                   read_valid,
  output logic [LANES-1:0]                       read_mask,
  output logic [1:0]                             read_rotate,
  output logic [LANES-1:0]                       read_side,
  output logic [SLOT_BITS-1:0]                   ring_head,
  output logic                                   retire_busy
);

  // One beat can wait in each of R0, the macro outputs and R1, and two in
  // the dispatch skid buffer. Five credits cover the five-cycle loop from
  // issue to the returned credit, so one beat per cycle is kept up.
  localparam int CREDITS = 5;

  logic [SLOTS-1:0]                   closed;
  logic [SLOTS-1:0]                   closing;
  logic [SLOTS-1:0]                   closed_clear;
  logic [SLOTS/GATE_BITS-1:0]         closed_load;
  logic [LANES-1:0][SLOT_BITS-1:0]    candidate;
  logic [LANES-1:0]                   candidate_ready;
  logic [LANES-1:0]                   take;
  logic [2:0]                         take_count;
  logic                               issue;
  logic [2:0]                         credits;
  logic [LANES-1:0]                   taken_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]    taken_slot;

  logic                               issue_valid;
  logic [LANES-1:0]                   issue_mask;
  logic [2:0]                         issue_count;
  logic [1:0]                         issue_rotate;
  logic [LANES-1:0]                   issue_side;
  logic [PQ_PAIRS-1:0]                issue_pair_enable;
  logic                               macro_free;
  logic                               read_fire;
  logic [2:0]                         busy_count;
  logic [2:0]                         busy_count_next;

  // Find closed head slots
  // A merge into a slot lands no later than the read, either in the macro or
  // in its write queue, where the read claims it.
  assign closing = closed | pq_close;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      candidate_ready[index] = closing[candidate[index]];
    end
  end

  // Take the ready prefix
  always_comb begin
    logic prefix;
    prefix = 1'b1;
    for (int index = 0; index < LANES; index++) begin
      prefix = prefix & candidate_ready[index];
      take[index] = prefix;
    end
  end

  always_comb begin
    take_count = '0;
    for (int index = 0; index < LANES; index++) begin
      take_count = take_count + 3'(take[index]);
    end
  end

  assign issue = take[0] & (credits != 3'd0);

  // Advance the issue pointers
  // The take mask is a prefix, so each pointer moves to one of LANES sums
  // prepared from the flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < LANES; index++) begin
        candidate[index] <= SLOT_BITS'(index);
      end
    end else if (issue) begin
      for (int index = 0; index < LANES; index++) begin
        candidate[index] <= candidate[index] + SLOT_BITS'(1);
        for (int step = 1; step < LANES; step++) begin
          if (take[step]) begin
            candidate[index] <= candidate[index] + SLOT_BITS'(step + 1);
          end
        end
      end
    end
  end

  // Clear taken flags one cycle later
  // The pointers have moved past these slots, and they cannot be closed
  // again before they are read and allocated anew.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= '0;
    end else begin
      taken_valid <= take & {LANES{issue}};
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= candidate;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      closed_clear[slot] = 1'b0;
      for (int index = 0; index < LANES; index++) begin
        closed_clear[slot] = closed_clear[slot] | (taken_valid[index] & (taken_slot[index] == SLOT_BITS'(slot)));
      end
    end
  end

  // A group of GATE_BITS flags loads only where a slot of it closes or is taken; in any
  // other cycle it would load the value that it holds.
  always_comb begin
    for (int g = 0; g < SLOTS/GATE_BITS; g++) begin
      closed_load[g] = (|pq_close[g*GATE_BITS +: GATE_BITS]) || (|closed_clear[g*GATE_BITS +: GATE_BITS]);
    end
  end

  // Each group takes one clock gate, which the reset opens
  for (genvar g = 0; g < SLOTS/GATE_BITS; g++) begin : g_closed
    logic                 closed_clk;
    logic [GATE_BITS-1:0] closed_word;

    fmu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || closed_load[g]),
      .scan_enable(scan_en),
      .gated_clk(closed_clk)
    );

    always_ff @(posedge closed_clk) begin
      if (rst) begin
        closed_word <= '0;
      end else begin
        closed_word <= (closed_word | pq_close[g*GATE_BITS +: GATE_BITS]) & ~closed_clear[g*GATE_BITS +: GATE_BITS];
      end
    end

    assign closed[g*GATE_BITS +: GATE_BITS] = closed_word;
  end

  // Count free places downstream
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(issue) + 3'(beat_dispatched);
    end
  end

  // R0 read request
  assign macro_free = ~read_valid | stage_free;
  assign read_fire = issue_valid & macro_free;
  assign read_enable = issue_pair_enable & {PQ_PAIRS{macro_free}};

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_pair_enable <= '0;
    end else if (issue) begin
      issue_valid <= 1'b1;
      for (int pair = 0; pair < PQ_PAIRS; pair++) begin
        issue_pair_enable[pair] <= 1'b0;
        for (int index = 0; index < LANES; index++) begin
          if (candidate[index][1:0] == 2'(pair)) begin
            issue_pair_enable[pair] <= take[index];
          end
        end
      end
    end else if (read_fire) begin
      issue_valid <= 1'b0;
      issue_pair_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_mask <= take;
      issue_count <= take_count;
      issue_rotate <= candidate[0][1:0];
      for (int index = 0; index < LANES; index++) begin
        issue_side[index] <= candidate[index][2];
      end
      for (int pair = 0; pair < PQ_PAIRS; pair++) begin
        for (int index = 0; index < LANES; index++) begin
          if (candidate[index][1:0] == 2'(pair)) begin
            read_address[pair] <= candidate[index][SLOT_BITS-1:2];
          end
        end
      end
    end
  end

  // Track the beat at the macro outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_fire | (read_valid & ~stage_free);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_mask <= issue_mask;
      read_rotate <= issue_rotate;
      read_side <= issue_side;
    end
  end

  // Move the ring head when slots are read
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head <= '0;
    end else if (read_fire) begin
      ring_head <= ring_head + SLOT_BITS'(issue_count);
    end
  end

  // Flag beats read and not yet dispatched
  assign busy_count_next = busy_count + 3'(read_fire) - 3'(beat_dispatched);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= 3'd0;
      retire_busy <= 1'b0;
    end else begin
      busy_count <= busy_count_next;
      retire_busy <= (busy_count_next != 3'd0);
    end
  end

endmodule
