// Route, data path and register runs

  class fmu_tb_route_runs extends fmu_tb_runs;

    // Idle cycles that saturate the time-out count, with margin
    localparam int IDLE_LIMIT_WAIT = 65_535 + 40;

    function new();
      super.new();
    endfunction

    // Position on a bank as qy * 16 + qx, index 0 to 63 within the tile slot
    function automatic int bank_position(int bank, int index);
      int qx;
      int qy;
      qx = 2 * (index % 8) + bank % 2;
      qy = 2 * ((index / 8) % 8) + bank / 2;
      return qy * 16 + qx;
    endfunction

    // Tile ends in a lane set without a valid quad, in every lane and for
    // both tile slots. The set's tile ends travel as a flag ahead of the next
    // run, or as a run of their own when no later set holds a quad, and must
    // act as a tile end in stream order (Fragment merging unit interface,
    // section Group intake, and section Slot closing, the tile end rule).
    task folded_tile_ends(inout bit [23:0] prim);
      bit [60:0] key;
      int ending;
      int other;
      int mixed;
      int trials;
      trials = 0;
      for (int tile = 0; tile < 2; tile++) begin
        for (int lane = 0; lane < GROUP_LANES; lane++) begin
          for (int variant = 0; variant < 2; variant++) begin
            key = rand_key();
            ending = bank_position(1, lane + 8 * variant);
            other = bank_position(2, lane + 8 * variant);

            // Open an owner in the ending tile slot and one in the other
            clear_stage();
            stage[0] = make_quad(!tile[0], 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
            stage[1] = make_quad(tile[0], ending % 16, ending / 16, 16'h00FF, 24'h200000, 24'h200000, prim, key);
            stage[2] = make_quad(!tile[0], other % 16, other / 16, 16'h0F0F, 24'h200000, 24'h200000, prim, key);
            push_group(0);

            // End the tile slot in a set without a valid quad, with or
            // without a valid quad in the other set
            clear_stage();
            stage[lane] = tile_end_lane(tile[0]);
            if (variant == 1) begin
              mixed = lane < LANES ? LANES + (lane + 1) % LANES : 0;
              stage[mixed] = make_quad(!tile[0], 15, 14, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
            end
            push_group(0);

            // The next primitive splits in the ended tile slot and merges in the other
            clear_stage();
            stage[0] = make_quad(tile[0], ending % 16, ending / 16, 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
            stage[1] = make_quad(!tile[0], other % 16, other / 16, 16'hF0F0, 24'h200000, 24'h200000, prim + 24'd1, key);
            push_group(0);
            expect_merged[record_key(prim, tile[0], ending % 16, ending / 16)] = 0;
            expect_merged[record_key(prim, !tile[0], other % 16, other / 16)] = 1;
            prim = prim + 24'd2;
            trials++;
          end
        end
        wait_intake_done();
        wait_cycles(20);
      end
      $display("[%0d] folded tile ends: %0d trials, each lane and tile slot, with and without a quad in the other set",
               cycle, trials);
    endtask

    task test_folded_ends();
      bit [23:0] prim;
      expect_merges = 1;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      prim = 24'h610000;
      folded_tile_ends(prim);
      finish_test();
    endtask

    // Open every position of a row, then merge the next primitive into each.
    // Allocations at the other positions of the row come between each
    // allocation and its merge, and must leave its entry written (Fragment
    // merging unit interface, section Merging, rule 2). The row is walked
    // left to right and right to left, so that every position has a later
    // allocation in its row.
    task row_validity(inout bit [23:0] prim);
      bit [60:0] key;
      int qx;
      int lane;
      int rows;
      rows = 0;
      for (int tile = 0; tile < 2; tile++) begin
        for (int qy = 0; qy < 16; qy++) begin
          for (int pass = 0; pass < 2; pass++) begin
            key = rand_key();

            // Open the row behind a full quad in another row
            clear_stage();
            stage[0] = make_quad(tile[0], 1, (qy + 8) % 16, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
            lane = 1;
            for (int step = 0; step < 16; step++) begin
              qx = pass == 0 ? step : 15 - step;
              stage[lane] = make_quad(tile[0], qx, qy, 16'h0F0F, 24'h200000, 24'h200000, prim, key);
              lane++;
              if (lane == GROUP_LANES) begin
                push_group(0);
                lane = 0;
              end
            end
            if (lane > 0)
              push_group(0);

            // Merge the next primitive into every position
            for (int first = 0; first < 16; first += GROUP_LANES) begin
              clear_stage();
              for (lane = 0; lane < GROUP_LANES; lane++) begin
                qx = pass == 0 ? first + lane : 15 - first - lane;
                stage[lane] = make_quad(tile[0], qx, qy, 16'hF0F0, 24'h200000, 24'h200000, prim + 24'd1, key);
                expect_merged[record_key(prim, tile[0], qx, qy)] = 1;
              end
              push_group(0);
            end
            prim = prim + 24'd2;
          end
          rows++;
          if (intake_q.size() > 32)
            wait_intake_done();
        end
      end
      wait_intake_done();
      wait_model_idle();
      $display("[%0d] row validity: %0d rows opened and merged in both directions, %0d merged records",
               cycle, rows, total_merges);
    endtask

    task test_row_validity();
      bit [23:0] prim;
      expect_merges = 1;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      prim = 24'h620000;
      row_validity(prim);
      finish_test();
    endtask

    // Write one coverage bit at a position, then send the next primitive with
    // that bit set 1 to 4 runs later, with single-run groups between them.
    // The later quad reads the write from the run ahead, from each place of
    // the write history or from the bank, and must see the overlap and split
    // (Fragment merging unit interface, section Merging, rule 5, and section
    // Where requests meet, two groups in a row on one position).
    task forwarded_coverage(inout bit [23:0] prim);
      bit [60:0] key;
      int position;
      int filler;
      bit [15:0] overlap;
      int trials;
      trials = 0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          for (int distance = 1; distance <= 4; distance++) begin
            key = rand_key();
            position = bank_position(bank, (bit_index + 16 * (distance - 1)) % 64);

            // Write the single bit behind a full quad
            clear_stage();
            stage[0] = make_quad(1'b0, bank_position((bank + 1) % 4, 63) % 16, bank_position((bank + 1) % 4, 63) / 16,
                                 16'hFFFF, 24'h200000, 24'h200000, prim, key);
            stage[1] = make_quad(1'b0, position % 16, position / 16, 16'(1) << bit_index,
                                 24'h200000, 24'h200000, prim, key);
            push_group(0);

            // Keep the runs between on other banks
            for (int gap = 1; gap < distance; gap++) begin
              clear_stage();
              filler = bank_position((bank + 2) % 4, 60 + gap);
              stage[0] = make_quad(1'b0, filler % 16, filler / 16, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
              push_group(0);
            end

            // Overlap on the one bit only
            overlap = (16'(1) << bit_index) | (16'(1) << ((bit_index + 8) % 16));
            clear_stage();
            stage[0] = make_quad(1'b0, position % 16, position / 16, overlap, 24'h200000, 24'h200000, prim + 24'd1, key);
            push_group(0);
            expect_merged[record_key(prim, 1'b0, position % 16, position / 16)] = 0;
            prim = prim + 24'd2;
            trials++;
          end
        end
        wait_intake_done();
      end
      wait_cycles(20);
      $display("[%0d] forwarded coverage: %0d trials over 4 banks, 16 bits and 1 to 4 runs", cycle, trials);
    endtask

    task test_forwarding();
      bit [23:0] prim;
      expect_merges = 0;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      prim = 24'h630000;
      forwarded_coverage(prim);
      finish_test();
    endtask

    // Hold a run at the merge stage while the run behind it waits in the
    // read stage, with the quad that must merge in port lane 2 or 3. The
    // ring is one slot short of full with dispatch stopped, so that the run
    // of two quads ahead cannot fit. One beat then leaves, both runs pass,
    // and the quad must merge with the entry read before the wait (Fragment
    // merging unit interface, section Where requests meet, two groups in a
    // row on one position).
    task held_read(inout bit [23:0] prim);
      bit [60:0] key;
      int position;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      for (int lane = LANES; lane < GROUP_LANES; lane++) begin
        disp_percent = 0;
        filler_start(prim, 1'b1, rand_key());
        fill_ring(RING_SLOTS - 2);
        prim = filler_prim + 24'd2;
        key = rand_key();
        position = bank_position(lane, 20 + lane);

        // Open the owner with the largest depth, then let its write settle
        clear_stage();
        stage[0] = make_quad(1'b0, position % 16, position / 16, 16'h0F0F, 24'hFFFF80, 24'hFFFF80, prim, key);
        push_group(0);
        wait_intake_done();
        wait_cycles(10);

        // Send a run that cannot fit, and the merge behind it
        clear_stage();
        stage[0] = make_quad(1'b0, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[1] = make_quad(1'b0, 1, 0, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[lane] = make_quad(1'b0, position % 16, position / 16, 16'hF0F0, 24'hFFFF80, 24'hFFFF80, prim + 24'd1, key);
        push_group(0);
        expect_merged[record_key(prim, 1'b0, position % 16, position / 16)] = 1;
        wait_intake_done();
        wait_cycles(8);
        read_status(occupancy, intake_held, merge_waiting);
        if (!merge_waiting || occupancy != RING_SLOTS - 1)
          fail($sformatf("held read in port lane %0d: STATUS occupancy %0d merge waiting %0d, expected %0d slots and a wait",
                         lane, occupancy, merge_waiting, RING_SLOTS - 1));

        // Let one beat out so that both runs pass
        disp_percent = 100;
        @(posedge clk);
        disp_percent = 0;
        wait_cycles(12);
        read_status(occupancy, intake_held, merge_waiting);
        if (merge_waiting)
          fail($sformatf("held read in port lane %0d: merge stage still waiting after one beat", lane));
        disp_percent = 100;
        wait_model_idle();
        $display("[%0d] held read in port lane %0d done", cycle, lane);
        prim = prim + 24'd4;
      end
    endtask

    task test_held_read();
      bit [23:0] prim;
      expect_merges = 1;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      prim = 24'h640000;
      held_read(prim);
      finish_test();
    endtask

    // Write each writable register with every strobe pattern over all zeros
    // and all ones, and read it back. Only the strobed bytes change
    // (Fragment merging unit interface, section Registers).
    task register_strobes();
      bit [11:0] addresses[3];
      bit [31:0] masks[3];
      bit [31:0] old_value;
      bit [31:0] data;
      bit [31:0] expected;
      bit [31:0] value;
      int checks;
      addresses = '{REG_CTRL, REG_DEPTH_TOL, REG_IDLE_TIMEOUT};
      masks = '{32'h0000_0001, 32'h0000_FFFF, 32'h0000_FFFF};
      checks = 0;
      for (int r = 0; r < 3; r++) begin
        for (int fill = 0; fill < 2; fill++) begin
          for (int strobe = 0; strobe < 16; strobe++) begin
            old_value = fill == 0 ? 32'h0 : masks[r];
            axi_write(addresses[r], old_value);

            // Keep CTRL bit 1 low, which would request a flush
            data = fill == 0 ? rand32() | masks[r] : rand32() & ~masks[r];
            if (addresses[r] == REG_CTRL)
              data[1] = 1'b0;
            axi_write(addresses[r], data, 4'(strobe));
            axi_read(addresses[r], value);
            expected = apply_strobe(old_value, data, 4'(strobe)) & masks[r];
            if (value != expected)
              fail($sformatf("register %03h over %08h written %08h with wstrb %04b reads %08h, expected %08h (only strobed bytes change)",
                             addresses[r], old_value, data, 4'(strobe), value, expected));
            checks++;
          end
        end
      end
      set_config(1'b1, 16'd0, 16'd0);
      $display("[%0d] register strobes: %0d writes read back", cycle, checks);
    endtask

    task test_strobes();
      expect_merges = 0;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 100;
      register_strobes();
      finish_test();
    endtask

    // Keep a slot open through more idle cycles than the time-out can
    // count, with the time-out off, then turn it on at its largest value.
    // The merge stage has then seen no valid quad for more than IDLE_TIMEOUT
    // cycles, so the slot closes in the first cycle that sees the new value
    // and is dispatched 5 cycles later (Fragment merging unit interface,
    // section Slot closing, the idle time-out rule, and section Where
    // requests meet, a write while a group is in the pipeline).
    task idle_limit(inout bit [23:0] prim);
      bit [60:0] key;
      int id;
      int write_id;
      int records_before;
      int write_cycle;
      bit [1:0] resp;
      key = rand_key();
      set_config(1'b1, 16'd0, 16'd0);

      // Open one slot behind a full quad
      clear_stage();
      stage[0] = make_quad(1'b0, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b0, 5, 4, 16'h000F, 24'h200000, 24'h200000, prim, key);
      push_group(0);
      wait_intake_done();
      wait_cycles(30);
      id = model.slots.size() - 1;
      if (attached != id)
        fail($sformatf("idle limit: %0d of %0d slots dispatched before the wait, expected all but the open one", attached, model.slots.size()));

      // Wait past the count's limit. The open slot is expected to stay, so
      // the progress watchdog is held off.
      records_before = records_total;
      $display("[%0d] idle limit: waiting %0d idle cycles with the time-out off", cycle, IDLE_LIMIT_WAIT);
      for (int waited = 0; waited < IDLE_LIMIT_WAIT; waited += 1000) begin
        wait_cycles(1000);
        last_progress = cycle;
      end
      if (records_total != records_before)
        fail($sformatf("idle limit: %0d records dispatched with the time-out off", records_total - records_before));

      // Turn the time-out on and expect the close at once
      write_id = axi_queue_write(REG_IDLE_TIMEOUT, 32'h0000_FFFF);
      axi_wait_write(write_id, resp);
      write_cycle = write_edge[write_id];
      rec_timeout[id] = 16'hFFFF;
      wait_cycles(20);
      if (!rec_observed[id])
        fail($sformatf("idle limit: the open slot was not dispatched within 20 cycles of IDLE_TIMEOUT 0xFFFF written on the edge of cycle %0d",
                       write_cycle));
      else if (rec_dispatch[id] != write_cycle + 6)
        fail($sformatf("idle limit: the open slot was dispatched in cycle %0d, expected %0d (closed in the cycle after the write's edge %0d)",
                       rec_dispatch[id], write_cycle + 6, write_cycle));
      else
        $display("[%0d] idle limit: slot dispatched in cycle %0d after the write on the edge of cycle %0d",
                 cycle, rec_dispatch[id], write_cycle);
      set_config(1'b1, 16'd0, 16'd0);
      prim = prim + 24'd2;
    endtask

    task test_idle_limit();
      bit [23:0] prim;
      expect_merges = 0;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 100;
      prim = 24'h650000;

      // Skip the long wait once the run has failed
      if (errors == 0)
        idle_limit(prim);
      else
        $display("[%0d] idle limit skipped after %0d errors", cycle, errors);
      finish_test();
    endtask

  endclass

  fmu_tb_route_runs route_runs;

  task start_route_test(string name);
    route_runs = new();
    case (name)
      "route_folded_ends": route_runs.test_folded_ends();
      "route_row_validity": route_runs.test_row_validity();
      "route_forwarding": route_runs.test_forwarding();
      "route_held_read": route_runs.test_held_read();
      "route_strobes": route_runs.test_strobes();
      "route_idle_limit": route_runs.test_idle_limit();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
