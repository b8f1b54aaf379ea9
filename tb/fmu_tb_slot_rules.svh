// Slot closing runs

  class fmu_tb_slot_runs extends fmu_tb_runs;

    // Occupancy that the pressure walk keeps between its groups
    // Slots at the ring head that close under pressure (interface, section
    // Slot closing), and the open slots that a pressure walk keeps in the ring
    localparam int HEAD_WINDOW = 8;
    localparam int PRESSURE_BASE = RING_SLOTS - 15 - HEAD_WINDOW;

    // Ring occupancy that holds a run of LANES quads at the merge stage
    localparam int RING_HOLD = RING_SLOTS - 1;

    // Keep the primitive across the cases of one run, so that it never goes back
    static bit [23:0] slot_prim = 24'h600000;

    function new();
      super.new();
    endfunction

    // Quad at a position {tile, qy, qx}
    function automatic quad_t quad_at(int position, bit [15:0] coverage, bit [23:0] prim, bit [60:0] key);
      int wrapped;
      wrapped = position % POSITIONS;
      return make_quad(wrapped[8], wrapped[3:0], wrapped[7:4], coverage, 24'h200000, 24'h200000, prim, key);
    endfunction

    function automatic bit [32:0] key_at(bit [23:0] prim, int position);
      return record_key(prim, position[8], position[3:0], position[7:4]);
    endfunction

    function automatic int bank_at(int position);
      return {position[4], position[0]};
    endfunction

    // Random position of a tile slot on a bank
    function automatic int place(bit tile, int bank);
      return {tile, 8'(random_position(bank))};
    endfunction

    task start_case(string name);
      wait_model_idle();
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 0;
      $display("[%0d] %s: starts at slot %0d, primitive %06h", cycle, name, model.slots.size() % RING_SLOTS, slot_prim);
    endtask

    // Push full quads of one primitive until STATUS shows target slots in the
    // ring. Dispatch must be stopped, so that the ring only grows.
    task fill_closed(int target, bit [23:0] prim, bit [60:0] key, inout int next);
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      wait_cycles(12);
      read_status(occupancy, intake_held, merge_waiting);
      for (int attempt = 0; attempt < 8 && occupancy < target; attempt++) begin
        for (int count = 0; count < target - occupancy; count++) begin
          clear_stage();
          stage[0] = quad_at(next, 16'hFFFF, prim, key);
          next++;
          push_group(0);
        end
        wait_intake_done();
        wait_cycles(12);
        read_status(occupancy, intake_held, merge_waiting);
      end
      if (occupancy != target)
        fail($sformatf("ring holds %0d slots, could not set up %0d", occupancy, target));
    endtask

    // Wait until every slot but the newest open ones has left
    task wait_model_idle_open(int open_count);
      int waited;
      waited = 0;
      while ((lane_q.size() > 0 || attached + open_count < model.slots.size() || intake_q.size() > 0 || offering) && waited < 6000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 6000)
        fail($sformatf("records still pending: %0d of %0d slots dispatched", attached, model.slots.size()));
    endtask

    // Two past (interface, section Slot closing): a slot closes when a quad two
    // or more past its primitive reaches the merge stage. The next quad at its
    // position, of the newer primitive, follows a primitive one below it with
    // the same key, so only the close stops a merge (section Merging, rule 4).
    // Five slots a lap, so that the open slot takes every slot number.
    task two_past_laps();
      bit [60:0] key;
      bit [23:0] prim;
      int filler;
      int owner;
      int older;
      int newer;
      for (int lap = 0; lap < RING_SLOTS; lap++) begin
        prim = slot_prim;
        key = rand_key();
        filler = place(1'b0, 0);
        owner = place(1'b0, 1);
        older = place(1'b0, 2);
        newer = place(1'b0, 3);

        // Open the owner behind a full quad
        clear_stage();
        stage[0] = quad_at(filler, 16'hFFFF, prim, key);
        stage[1] = quad_at(owner, 16'h0F0F, prim, key);
        push_group(0);

        // Step two primitives in one run
        clear_stage();
        stage[0] = quad_at(older, 16'hFFFF, prim + 24'd1, key);
        stage[1] = quad_at(newer, 16'hFFFF, prim + 24'd2, key);
        push_group(0);

        // Meet the closed owner
        clear_stage();
        stage[0] = quad_at(owner, 16'hF0F0, prim + 24'd2, key);
        push_group(0);
        expect_merged[key_at(prim, owner)] = 0;
        slot_prim = prim + 24'd3;
        if (intake_q.size() > 12)
          wait_intake_done();
      end
      wait_intake_done();
      wait_model_idle_open(1);
      $display("[%0d] two past: %0d owners closed by a run two primitives on, every slot number", cycle, RING_SLOTS);
    endtask

    // Open head (interface, section Slot closing): the four slots at the ring
    // head close only while fewer than 16 slots are free or the run does not
    // fit. Four partial slots wait at the head with no pressure, then the next
    // primitive merges into all of them. Five slots a lap, so that every slot
    // number waits at each of the four places at the head.
    task head_open_laps();
      bit [60:0] key;
      bit [23:0] prim;
      int filler;
      int open_at[4];
      for (int lap = 0; lap < RING_SLOTS; lap++) begin
        prim = slot_prim;
        key = rand_key();
        filler = place(1'b0, 0);
        for (int k = 0; k < 4; k++)
          open_at[k] = place(1'b1, (k + 1) % 4);

        // Open four slots behind a full quad
        clear_stage();
        stage[0] = quad_at(filler, 16'hFFFF, prim, key);
        for (int k = 0; k < 3; k++)
          stage[k + 1] = quad_at(open_at[k], 16'h0F0F, prim, key);
        push_group(0);
        clear_stage();
        stage[0] = quad_at(open_at[3], 16'h0F0F, prim, key);
        push_group(0);

        // Merge once the full quad has left and the first open slot is at the head
        clear_stage();
        for (int k = 0; k < 4; k++) begin
          stage[k] = quad_at(open_at[k], 16'hF0F0, prim + 24'd1, key);
          expect_merged[key_at(prim, open_at[k])] = 1;
        end
        push_group(10);
        slot_prim = prim + 24'd2;
        wait_intake_done();
      end
      wait_model_idle();
      $display("[%0d] open head: %0d laps of four open slots at the ring head merged", cycle, RING_SLOTS);
    endtask

    // Pressure walk (interface, section Slot closing): the eight slots at the
    // ring head close while fewer than 16 slots are free. The ring holds
    // PRESSURE_BASE open slots, and each lap of two groups of four more brings
    // it to 241, so exactly the eight slots at the head close and leave. The
    // walk goes once round the ring, with the first open slot on the given
    // residue modulo 8.
    task pressure_walk(int residue);
      bit [60:0] key;
      bit [23:0] prim;
      int next;
      int lane;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      int laps;
      align_ring((residue + HEAD_WINDOW - 1) % HEAD_WINDOW, slot_prim, HEAD_WINDOW);
      prim = slot_prim;
      key = rand_key();

      // Open the base behind a full quad that meets the empty ring
      clear_stage();
      stage[0] = quad_at(0, 16'hFFFF, prim, key);
      next = 1;
      lane = 1;
      while (next <= PRESSURE_BASE) begin
        stage[lane] = quad_at(next, 16'h0F0F, prim, key);
        next++;
        lane++;
        if (lane == GROUP_LANES) begin
          push_group(0);
          lane = 0;
        end
      end
      if (lane > 0)
        push_group(0);
      wait_intake_done();
      wait_cycles(16);
      read_status(occupancy, intake_held, merge_waiting);
      if (occupancy != PRESSURE_BASE)
        fail($sformatf("pressure walk: ring holds %0d open slots, expected %0d", occupancy, PRESSURE_BASE));

      // Push the ring over 240 eight slots at a time
      laps = 0;
      for (int lap = 0; lap < RING_SLOTS / HEAD_WINDOW; lap++) begin
        for (int g = 0; g < HEAD_WINDOW / GROUP_LANES; g++) begin
          clear_stage();
          for (int k = 0; k < GROUP_LANES; k++) begin
            stage[k] = quad_at(next, 16'h0F0F, prim, key);
            next++;
          end
          push_group(0);
        end
        wait_intake_done();
        wait_cycles(12);
        read_status(occupancy, intake_held, merge_waiting);
        if (occupancy != PRESSURE_BASE) begin
          fail($sformatf("pressure walk: ring holds %0d slots after %0d more reached %0d, expected the %0d head slots to close under pressure and leave (Slot closing; head at slot %0d)",
                         occupancy, HEAD_WINDOW, PRESSURE_BASE + HEAD_WINDOW, HEAD_WINDOW, attached % RING_SLOTS));
          break;
        end
        laps++;
      end
      slot_prim = prim + 24'd2;
      drain();
      $display("[%0d] pressure walk: first open slot on residue %0d, %0d laps of head closes", cycle, residue, laps);
    endtask

    // Pressure edge (interface, section Slot closing): the slots at the ring
    // head close while fewer than 16 slots are free, so with exactly 16 free
    // they stay open. The ring is filled with 240 partial slots of one
    // primitive behind a full quad that meets the empty ring. STATUS must show
    // all 240 once the intake is done, and the next primitive must then merge
    // into each of the eight slots at the head.
    task pressure_edge();
      bit [60:0] key;
      bit [23:0] prim;
      int next;
      int lane;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      prim = slot_prim;
      key = rand_key();

      // Sixteen free: the full quad leaves, the 240 partial slots stay
      clear_stage();
      stage[0] = quad_at(0, 16'hFFFF, prim, key);
      next = 1;
      lane = 1;
      while (next <= RING_SLOTS - 16) begin
        stage[lane] = quad_at(next, 16'h0F0F, prim, key);
        next++;
        lane++;
        if (lane == GROUP_LANES) begin
          push_group(0);
          clear_stage();
          lane = 0;
        end
      end
      if (lane > 0)
        push_group(0);
      wait_intake_done();
      wait_cycles(16);
      read_status(occupancy, intake_held, merge_waiting);
      if (occupancy != RING_SLOTS - 16)
        fail($sformatf("pressure edge: ring holds %0d slots, expected all %0d open slots to stay with 16 free (Slot closing: the head slots close only while fewer than 16 are free)",
                       occupancy, RING_SLOTS - 16));

      // The next primitive merges into the eight slots at the head
      clear_stage();
      lane = 0;
      for (int k = 1; k <= HEAD_WINDOW; k++) begin
        stage[lane] = quad_at(k, 16'hF0F0, prim + 24'd1, key);
        expect_merged[key_at(prim, k)] = 1;
        lane++;
        if (lane == GROUP_LANES) begin
          push_group(0);
          clear_stage();
          lane = 0;
        end
      end
      wait_intake_done();
      slot_prim = prim + 24'd2;
      drain();
      $display("[%0d] pressure edge: %0d slots in the ring with 16 free, merges sent to the eight head slots", cycle, occupancy);
    endtask

    // Lone slot (interface, section Merging, rules 3 and 4): a slot opened by a
    // run of one quad of the stage's own primitive holds that primitive, so the
    // next primitive merges into it. Three slots a lap, so that the lone slot
    // takes every slot number.
    task single_laps();
      bit [60:0] key;
      bit [23:0] prim;
      int owner;
      for (int lap = 0; lap < RING_SLOTS; lap++) begin
        prim = slot_prim;
        key = rand_key();
        owner = place(1'b1, 2);

        // Step the primitive with two full quads
        clear_stage();
        stage[0] = quad_at(place(1'b0, 0), 16'hFFFF, prim, key);
        stage[1] = quad_at(place(1'b0, 1), 16'hFFFF, prim, key);
        push_group(0);

        // Open the owner alone, then merge into it
        clear_stage();
        stage[0] = quad_at(owner, 16'h0F0F, prim, key);
        push_group(0);
        clear_stage();
        stage[0] = quad_at(owner, 16'hF0F0, prim + 24'd1, key);
        push_group(0);
        expect_merged[key_at(prim, owner)] = 1;
        slot_prim = prim + 24'd2;
        if (intake_q.size() > 12)
          wait_intake_done();
      end
      wait_intake_done();
      wait_model_idle();
      $display("[%0d] lone slot: %0d slots opened by a run of one quad and merged", cycle, RING_SLOTS);
    endtask

    // Held step (interface, sections Merging and Slot closing): a run held at
    // the merge stage changes nothing until it passes, and a slot one primitive
    // behind stays open. Open slots lie in every group of 16 slot numbers, a run
    // of the next primitive is held by a full ring, then every open slot must
    // take its merge.
    task held_step();
      bit [60:0] key;
      bit [23:0] prim;
      int first;
      int next;
      int group;
      int last_in_group[16];
      int open_at[$];
      int held[$];
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      align_ring(8, slot_prim, 16);
      prim = slot_prim;
      key = rand_key();
      first = model.slots.size() % RING_SLOTS;
      disp_percent = 0;

      // Open the last slot that each group takes, far from the ring head
      for (int j = 0; j <= RING_SLOTS - 6; j++)
        last_in_group[((first + j) % RING_SLOTS) / 16] = j;
      next = 0;
      for (int j = 0; j <= RING_SLOTS - 6; j++) begin
        clear_stage();
        group = ((first + j) % RING_SLOTS) / 16;
        if (last_in_group[group] == j) begin
          stage[0] = quad_at(next, 16'h0F0F, prim, key);
          open_at.push_back(next);
        end else begin
          stage[0] = quad_at(next, 16'hFFFF, prim, key);
        end
        next++;
        push_group(0);
        if (intake_q.size() > 16)
          wait_intake_done();
      end
      wait_intake_done();
      fill_closed(RING_HOLD, prim, key, next);

      // Hold a run of two merges at the merge stage
      for (int k = 1; k < open_at.size() && held.size() == 0; k++)
        if (bank_at(open_at[k]) != bank_at(open_at[0])) begin
          held.push_back(open_at[0]);
          held.push_back(open_at[k]);
          open_at.delete(k);
          open_at.delete(0);
        end
      clear_stage();
      for (int k = 0; k < LANES; k++) begin
        stage[k] = quad_at(held[k], 16'hF0F0, prim + 24'd1, key);
        expect_merged[key_at(prim, held[k])] = 1;
      end
      push_group(0);
      wait_intake_done();
      wait_cycles(8);
      read_status(occupancy, intake_held, merge_waiting);
      if (!merge_waiting)
        fail($sformatf("held step: merge stage not waiting with %0d slots in the ring", occupancy));

      // Let one beat out, then merge into every other open slot
      disp_percent = 100;
      @(posedge clk);
      disp_percent = 0;
      foreach (open_at[k]) begin
        clear_stage();
        stage[0] = quad_at(open_at[k], 16'hF0F0, prim + 24'd1, key);
        expect_merged[key_at(prim, open_at[k])] = 1;
        push_group(0);
      end
      wait_cycles(60);
      disp_percent = 100;
      wait_intake_done();
      wait_model_idle();
      slot_prim = prim + 24'd2;
      $display("[%0d] held step: run held with %0d slots in the ring, %0d open slots merged after it",
               cycle, occupancy, open_at.size() + held.size());
    endtask

    // Folded tile end (interface, sections Group intake and Slot closing): the
    // tile ends of a set without a valid quad take effect before the first lane
    // of the next run, and a tile end closes its tile slot's slots and clears
    // their entries. Here that run waits in the read stage while the merge
    // stage is held, and its quad must still split from the closed owner.
    task held_tile_end();
      bit [60:0] key;
      bit [23:0] prim;
      int next;
      int owner;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      prim = slot_prim;
      key = rand_key();
      owner = 8 * 16 + 1;
      disp_percent = 0;

      // Fill the ring from tile slot 1 on, away from the owner, and open the owner last
      next = 256;
      fill_closed(RING_HOLD - 1, prim, key, next);
      clear_stage();
      stage[0] = quad_at(owner, 16'h0F0F, prim, key);
      push_group(0);
      expect_merged[key_at(prim, owner)] = 0;

      // Hold a run of two, then a tile end alone ahead of a quad, then a plain run
      clear_stage();
      stage[0] = quad_at(next, 16'hFFFF, prim, key);
      stage[1] = quad_at(next + 1, 16'hFFFF, prim, key);
      push_group(0);
      clear_stage();
      stage[0] = tile_end_lane(1'b0);
      stage[2] = quad_at(owner, 16'hF0F0, prim + 24'd1, key);
      push_group(0);
      clear_stage();
      stage[0] = quad_at(next + 2, 16'hFFFF, prim + 24'd1, key);
      push_group(0);
      wait_intake_done();
      wait_cycles(8);
      read_status(occupancy, intake_held, merge_waiting);
      if (!merge_waiting)
        fail($sformatf("held tile end: merge stage not waiting with %0d slots in the ring", occupancy));

      // Let one beat out, so that the held run passes, then restart dispatch
      // The quad of the tile end keeps its slot open, and the run behind it waits
      // for the drain.
      disp_percent = 100;
      @(posedge clk);
      disp_percent = 0;
      wait_cycles(20);
      disp_percent = 100;
      wait_intake_done();
      wait_cycles(40);
      slot_prim = prim + 24'd2;
      $display("[%0d] held tile end: run held with %0d slots in the ring, the owner closed by the folded tile end", cycle, occupancy);
    endtask

    task test_two_past();
      start_case("two past");
      two_past_laps();
      finish_test();
    endtask

    task test_head_open();
      start_case("open head");
      head_open_laps();
      finish_test();
    endtask

    task test_head_pressure();
      start_case("pressure walk");
      expect_merges = 0;
      for (int residue = 0; residue < HEAD_WINDOW; residue++)
        pressure_walk(residue);
      finish_test();
    endtask

    task test_pressure_edge();
      start_case("pressure edge");
      pressure_edge();
      finish_test();
    endtask

    task test_single();
      start_case("lone slot");
      single_laps();
      finish_test();
    endtask

    task test_held_step();
      start_case("held step");
      ring_stall_rule = 2;
      held_step();
      finish_test();
    endtask

    task test_held_tile_end();
      start_case("held tile end");
      expect_merges = 0;
      ring_stall_rule = 2;
      held_tile_end();
      finish_test();
    endtask

  endclass

  fmu_tb_slot_runs slot_runs;

  task start_slot_test(string name);
    slot_runs = new();
    case (name)
      "slot_two_past": slot_runs.test_two_past();
      "slot_head_open": slot_runs.test_head_open();
      "slot_head_pressure": slot_runs.test_head_pressure();
      "slot_pressure_edge": slot_runs.test_pressure_edge();
      "slot_single": slot_runs.test_single();
      "slot_held_step": slot_runs.test_held_step();
      "slot_held_tile_end": slot_runs.test_held_tile_end();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
