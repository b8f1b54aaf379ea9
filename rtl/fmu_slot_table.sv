// Pending slot table

module fmu_slot_table
  import fmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [SLOT_BITS-1:0]                ring_head,
  input  logic                                retire_busy,
  input  logic                                queue_nearly_full,
  input  logic [15:0]                         idle_timeout,
  input  logic                                group_live,
  input  logic [2:0]                          live_count,
  input  logic [LANES-1:0][SLOT_BITS-1:0]     owner,
  input  logic [LANES-1:0]                    owner_close,
  input  logic [LANES-1:0]                    allocate,
  input  logic [LANES-1:0]                    allocate_close,
  input  logic [LANES-1:0][1:0]               allocate_age,
  input  logic [LANES-1:0][POSITION_BITS-1:0] position,
  input  logic [1:0]                          age_step,
  input  logic [TILES-1:0]                    tile_close,
  input  logic                                flush_take,
  output logic                                stall,
  output logic [LANES-1:0]                    owner_open,
  output logic [LANES-1:0]                    owner_behind,
  output logic [LANES-1:0][POSITION_BITS-1:0] owner_position,
  output logic [LANES-1:0][SLOT_BITS-1:0]     new_slot,
  output logic [SLOTS-1:0]                    pq_close,
  output logic [8:0]                          ring_count,
  output logic                                flush_waiting
);

  // New slots spread over the words of their low slot bits
  localparam int SPREAD_BITS = $clog2(LANES);
  localparam int SPREAD = 1 << SPREAD_BITS;

  // Slots at the ring head that close under pressure
  localparam int HEAD_WINDOW = 4 * LANES;

  // An open slot is at most one primitive behind the merge stage, because it closes
  // when it falls two behind.
  logic [SLOTS-1:0]                 open;
  logic [SLOTS-1:0]                 behind;
  logic [POSITION_BITS-1:0]         slot_position [SLOTS];
  logic [SLOT_BITS-1:0]             tail;
  logic [8:0]                       used;
  logic [SLOT_BITS-1:0]             head_seen;
  logic [15:0]                      idle_count;

  logic [SLOT_BITS-1:0]             retired;
  logic [8:0]                       occupied;
  logic                             ring_low;
  logic                             ring_short;
  logic                             ring_empty;
  logic                             pass;
  logic                             idle_due;
  logic                             idle_close;
  logic [SLOTS-1:0]                 ended;
  logic [SLOTS-1:0]                 head_hot;
  logic [SLOTS-1:0]                 head_close;
  logic [SLOTS-1:0]                 tail_hot;
  logic [LANES-1:0][SLOTS-1:0]      offset_hot;
  logic [LANES-1:0][1:0]            order;
  logic [2:0]                       allocate_count;
  logic [LANES-1:0]                 taken;
  logic [LANES-1:0]                 reserved;
  logic [SPREAD-1:0][POSITION_BITS-1:0] rotated_position;
  logic [SPREAD-1:0]                rotated_close;
  logic [SPREAD-1:0]                rotated_behind;
  logic [SLOTS-1:0]                 window;
  logic [SLOTS-1:0]                 fresh;
  logic [LANES-1:0][SLOTS-1:0]      owner_hot;
  logic [SLOTS-1:0]                 owner_hit;
  logic [SLOTS-1:0]                 expire;
  logic [SLOTS-1:0]                 close;
  logic [SLOTS/GATE_BITS-1:0]       open_load;
  logic [SLOTS-1:0]                 open_next;
  logic [SLOTS/GATE_BITS-1:0]       close_load;
  logic [SLOTS/GATE_BITS-1:0]       behind_load;

  // Count the ring
  // The count has nine bits because tail and head are equal both for an empty and
  // for a full ring.
  always_comb begin
    retired = ring_head - head_seen;
    occupied = used - {1'b0, retired};
    ring_low = occupied > 9'd240;
    ring_short = ({1'b0, occupied} + {7'd0, live_count}) > 10'd256;
    ring_empty = (occupied == '0) && !retire_busy;
  end

  // Hold the run while it does not fit
  assign stall = group_live && (ring_short || queue_nearly_full);
  assign pass = !stall;

  // Decode the slot numbers
  always_comb begin
    head_hot = decode_slot(ring_head);
    tail_hot = decode_slot(tail);
    for (int i = 0; i < LANES; i++) begin
      owner_hot[i] = decode_slot(owner[i]);
    end
    for (int c = 0; c < LANES; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        offset_hot[c][s] = tail_hot[(s - c + SLOTS) % SLOTS];
      end
    end
  end

  // Look up the owner slots
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      owner_open[i] = open[owner[i]];
      owner_behind[i] = behind[owner[i]];
      owner_position[i] = slot_position[owner[i]];
    end
  end

  // Number the new slots in lane order
  always_comb begin
    allocate_count = '0;
    for (int i = 0; i < LANES; i++) begin
      order[i] = allocate_count[1:0];
      new_slot[i] = tail + {6'd0, allocate_count[1:0]};
      allocate_count = allocate_count + {2'b00, allocate[i]};
    end
    for (int c = 0; c < LANES; c++) begin
      taken[c] = allocate_count > c[2:0];
      reserved[c] = live_count > c[2:0];
    end
  end

  // Steer lane data to the slots by their low bits
  // Slot tail+c takes the lane with order c, so each slot only needs the word of its
  // own low slot bits.
  always_comb begin
    for (int k = 0; k < SPREAD; k++) begin
      rotated_position[k] = '0;
      rotated_close[k] = 1'b0;
      rotated_behind[k] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (allocate[i] && (SPREAD_BITS'(tail + SLOT_BITS'(order[i])) == SPREAD_BITS'(k))) begin
          rotated_position[k] = position[i];
          rotated_close[k] = allocate_close[i] || (allocate_age[i] == 2'd2) || ((order[i] == 2'd0) && ring_empty);
          rotated_behind[k] = allocate_age[i] == 2'd1;
        end
      end
    end
  end

  // Mark the slots taken by this run
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      window[s] = 1'b0;
      fresh[s] = 1'b0;
      for (int c = 0; c < LANES; c++) begin
        if (offset_hot[c][s] && reserved[c]) begin
          window[s] = 1'b1;
        end
        if (offset_hot[c][s] && taken[c]) begin
          fresh[s] = 1'b1;
        end
      end
    end
  end

  // Close at the ring head under pressure
  // A slot closed in cycle t can be taken by R0 at t+1, and the ring head passes the slots of a
  // beat in the cycle after their read. In cycle t the head lags R0's next slot by at most the
  // LANES slots issued at t-1 and not yet read, so the slots that R0 takes at t+1 lie within
  // 3*LANES of the head of cycle t. The window covers them with LANES to spare, so while the
  // pressure lasts R0 can take LANES slots in every cycle, as fast as the lanes allocate.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_close[s] = 1'b0;
      for (int c = 0; c < HEAD_WINDOW; c++) begin
        if (head_hot[(s - c + SLOTS) % SLOTS]) begin
          head_close[s] = ring_low || ring_short;
        end
      end
    end
  end

  // Close on the idle time-out
  assign idle_due = ({1'b0, idle_count} + 17'd1) >= {1'b0, idle_timeout};
  assign idle_close = !group_live && (idle_timeout != '0) && idle_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= '0;
    end else if (group_live || idle_close) begin
      idle_count <= '0;
    end else if (idle_count != 16'hFFFF) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // Keep a flush request until the merge stage passes
  // A run that waits applies only the ring-head close, so a request that arrives
  // then is held for the first cycle in which the stage passes or is idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_waiting <= 1'b0;
    end else begin
      flush_waiting <= flush_take || (flush_waiting && !pass);
    end
  end

  // Gather the closes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      owner_hit[s] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (owner_close[i] && owner_hot[i][s]) begin
          owner_hit[s] = 1'b1;
        end
      end
      expire[s] = (age_step == 2'd2) || ((age_step == 2'd1) && behind[s]);
      ended[s] = tile_close[slot_position[s][POSITION_BITS-1]];
      if (pass) begin
        close[s] = (open[s] && (ended[s] || expire[s] || head_close[s] || idle_close || flush_waiting || owner_hit[s])) || (fresh[s] && (rotated_close[s % SPREAD] || flush_waiting));
      end else begin
        close[s] = open[s] && head_close[s];
      end
    end
  end

  // Update the slots
  // Load the slot flags a group of GATE_BITS slots at a time
  // A group loads only in a cycle where one of its flags can change; the other groups
  // would load the values that they hold. The open and close flags of a group share a
  // clock gate; the behind flags' load is one enable, which synthesis gates.
  always_comb begin
    for (int g = 0; g < SLOTS/GATE_BITS; g++) begin
      open_load[g] = 1'b0;
      close_load[g] = 1'b0;
      behind_load[g] = pass && (age_step != 2'd0);
      for (int s = g*GATE_BITS; s < (g+1)*GATE_BITS; s++) begin
        open_load[g] = open_load[g] || (pass && fresh[s]) || close[s];
        close_load[g] = close_load[g] || close[s] || pq_close[s];
        behind_load[g] = behind_load[g] || (pass && window[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      open_next[s] = (open[s] || (pass && fresh[s])) && !close[s];
    end
  end

  // Each group's open and close flags take one clock gate, which the reset opens; a
  // flag that its own load leaves alone would load the value that it holds
  for (genvar g = 0; g < SLOTS/GATE_BITS; g++) begin : g_flags
    logic                 flags_clk;
    logic [GATE_BITS-1:0] open_word;
    logic [GATE_BITS-1:0] close_word;

    fmu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || open_load[g] || close_load[g]),
      .scan_enable(scan_en),
      .gated_clk(flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (rst) begin
        open_word <= '0;
        close_word <= '0;
      end else begin
        open_word <= open_next[g*GATE_BITS +: GATE_BITS];
        close_word <= close[g*GATE_BITS +: GATE_BITS];
      end
    end

    assign open[g*GATE_BITS +: GATE_BITS] = open_word;
    assign pq_close[g*GATE_BITS +: GATE_BITS] = close_word;
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (window[s]) begin
          slot_position[s] <= rotated_position[s % SPREAD];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < SLOTS/GATE_BITS; g++) begin
      if (behind_load[g]) begin
        for (int s = g*GATE_BITS; s < (g+1)*GATE_BITS; s++) begin
          behind[s] <= window[s] ? rotated_behind[s % SPREAD] : (behind[s] || (age_step != 2'd0));
        end
      end
    end
  end

  // Advance the tail
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      used <= '0;
      head_seen <= '0;
      ring_count <= '0;
    end else begin
      head_seen <= ring_head;
      ring_count <= occupied;
      if (pass) begin
        tail <= tail + {5'd0, allocate_count};
        used <= occupied + {6'd0, allocate_count};
      end else begin
        used <= occupied;
      end
    end
  end

  function automatic logic [SLOTS-1:0] decode_slot(input logic [SLOT_BITS-1:0] slot);
    logic [15:0] high;
    logic [15:0] low;
    for (int n = 0; n < 16; n++) begin
      high[n] = slot[7:4] == 4'(n);
      low[n] = slot[3:0] == 4'(n);
    end
    for (int s = 0; s < SLOTS; s++) begin
      decode_slot[s] = high[s / 16] && low[s % 16];
    end
  endfunction

endmodule
