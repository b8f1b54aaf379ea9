// Flush checks and runs

  // Core cycles from the flush's close to the dispatch of the first record
  // that it closes, with dispatch ready and nothing ahead in the ring
  localparam int FLUSH_TO_DISPATCH = 5;

  // First slot that no flush may close in the model, or -1. A case that
  // decides such slots from the records sets it.
  int flush_late_from = -1;

  // Follow a CTRL write: give the new merge_enable to the runs that leave the
  // merge stage after this edge, and put a flush in stream order. A run whose
  // group was taken at cycle c as run o reaches the merge stage at cycle
  // c + o + 4 or later, and the flush acts in cycle W + 2 of the write edge W
  // or later, so every lane with c + o >= W - 1 is after the flush.
  function void note_ctrl_write(bit flush);
    lane_item_t marker;
    int place;
    if (flush_order)
      foreach (lane_q[i])
        if (!lane_q[i].flush && lane_q[i].cycle + lane_q[i].offset + 4 > cycle)
          lane_q[i].merge_enable = reg_ctrl[0];
    if (!flush)
      return;
    marker.quad.valid = 0;
    marker.quad.tile_end = 0;
    marker.quad.coverage = '0;
    marker.flush = 1;
    marker.cycle = cycle;
    marker.offset = -2;
    marker.index = flush_cycles.size();
    flush_cycles.push_back(cycle);
    flush_dispatched.push_back(records_total - record_base);
    place = lane_q.size();
    if (flush_order)
      for (int i = lane_q.size() - 1; i >= 0; i--)
        if (!lane_q[i].flush && lane_q[i].cycle + lane_q[i].offset >= cycle - 1)
          place = i;
    lane_q.insert(place, marker);
  endfunction

  // Cycles that a group taken in cycle taken waited in the skid buffer: it
  // holds rast_ready low from the next cycle until it moves on
  function automatic int skid_cycles(int taken);
    int t;
    t = taken + 1;
    while (t <= cycle && hist_hold[t] != hist_hold[t - 1])
      t++;
    return t - taken - 1;
  endfunction

  // Close in the model what the flush must close. A run that nothing holds
  // reaches the merge stage in cycle c + o + 4, later by the cycles that its
  // group waited in the skid buffer. A slot whose run gets there by cycle
  // W + 2 is ahead of the flush. Runs that a waiting merge stage could have
  // held near the flush are not told apart, so the runs never do that.
  function void apply_flush(int index);
    int write_at;
    int first_late;
    int closed[$];
    write_at = flush_cycles[index];
    first_late = 0;
    for (int id = 0; id < rec_enter.size(); id++)
      if (rec_enter[id] + skid_cycles(rec_intake[id]) <= write_at - 2)
        first_late = id + 1;
    if (flush_late_from >= 0 && first_late > flush_late_from)
      first_late = flush_late_from;
    model.flush(first_late, closed);
    foreach (closed[i])
      flush_closed_by[closed[i]] = index;
    $display("[%0d] flush written at cycle %0d closes %0d slots in the model, %0d allocated so far",
             cycle, flush_cycles[index], closed.size(), model.slots.size());
    handle_closes();
  endfunction

  // A flush can have closed a slot whose run did not come after it
  function automatic bit flush_could_close(int id, int window_end);
    foreach (flush_cycles[f])
      if (rec_enter[id] <= flush_cycles[f] - 2 && flush_cycles[f] <= window_end)
        return 1;
    return 0;
  endfunction

  // A slot that the flush closed leaves behind the records ahead of it
  function void check_flush_dispatch(int id);
    int index;
    int limit;
    if (!flush_closed_by.exists(id))
      return;
    index = flush_closed_by[id];
    limit = flush_cycles[index] + 2 + FLUSH_TO_DISPATCH + (id - flush_dispatched[index])
          + count_range(0, flush_cycles[index], rec_dispatch[id]);
    if (rec_dispatch[id] > limit)
      fail($sformatf("slot %0d, closed by the flush written at cycle %0d, dispatched at %0d, after cycle %0d",
                     id % RING_SLOTS, flush_cycles[index], rec_dispatch[id], limit));
  endfunction

  class fmu_tb_flush_runs extends fmu_tb_runs;

    bit [23:0]  case_prim;
    bit [639:0] plan_data[$];
    int         plan_rel[$];
    int         fill_next;

    function new();
      super.new();
      case_prim = 24'h300000;
      fill_next = 0;
    endfunction

    function bit [31:0] flush_value(bit merge_enable);
      return {30'b0, 1'b1, merge_enable};
    endfunction

    // Start a case with a fresh block of primitive IDs
    function bit [23:0] begin_case(string name);
      case_prim = case_prim + 24'h100;
      $display("[%0d] flush: %s", cycle, name);
      return case_prim;
    endfunction

    // Run of a lane of the staged group
    function int staged_run(int lane);
      bit [639:0] data;
      int lane_run[GROUP_LANES];
      int bank_extra;
      for (int l = 0; l < GROUP_LANES; l++)
        data[160 * l +: 160] = pack_lane(stage[l]);
      void'(plan_group(data, 1, lane_run, bank_extra));
      return lane_run[lane];
    endfunction

    // Intake cycle, counted from the write edge W, of a group whose run
    // run_offset reaches the merge stage arrival cycles after cycle W + 2,
    // the cycle in which a flush written on W acts
    function int rel_for(int run_offset, int arrival);
      return arrival - 2 - run_offset;
    endfunction

    // Keep the staged group for intake rel cycles after the write edge
    function void plan_staged(int rel);
      bit [639:0] data;
      for (int lane = 0; lane < GROUP_LANES; lane++)
        data[160 * lane +: 160] = pack_lane(stage[lane]);
      plan_data.push_back(data);
      plan_rel.push_back(rel);
      clear_stage();
    endfunction

    // Wait for a cycle that ends on a clk_axi edge with both channels idle
    task wait_axi_idle_edge();
      @(posedge clk);
      while (!(s_axi_phase === 1'b1 && write_state == 0 && read_state == 0 && !b_waiting
               && write_q.size() == 0 && read_q.size() == 0))
        @(posedge clk);
    endtask

    // Queue CTRL writes, and a STATUS read if read_delay is not negative, on
    // one clk_axi edge, and offer the planned groups in their cycles. The
    // first write is taken four cycles after that edge and a second one four
    // cycles later, overlapped with the first one's response. The read is
    // taken 4 + 2 * read_delay cycles after that edge.
    task schedule(bit [31:0] values[$], int read_delay, output int edges[$], output int read_at,
                  output bit [31:0] status);
      int lead;
      int start;
      int first_write;
      int last_offer;
      int first_group;
      int ids[$];
      int read_id;
      bit [1:0] resp;
      lead = 0;
      last_offer = -1000;
      foreach (plan_rel[i]) begin
        if (-plan_rel[i] > lead)
          lead = -plan_rel[i];
        if (plan_rel[i] > last_offer)
          last_offer = plan_rel[i];
      end
      edges.delete();
      wait_axi_idle_edge();
      if (intake_q.size() > 0 || offering)
        fail("bench fault: a schedule starts while intake is busy");
      start = cycle + 2 + 2 * ((lead + 1) / 2);
      first_write = start + 4;
      first_group = group_count;
      write_overlap = values.size() > 1;
      while (1) begin
        foreach (plan_rel[i])
          if (cycle == first_write + plan_rel[i] - 1) begin
            for (int lane = 0; lane < GROUP_LANES; lane++)
              stage[lane] = unpack_lane(plan_data[i][160 * lane +: 160]);
            push_group(0);
          end
        if (cycle == start) begin
          foreach (values[i])
            ids.push_back(axi_queue_write(REG_CTRL, values[i]));
          if (read_delay >= 0)
            read_id = axi_queue_read(REG_STATUS, read_delay, 0);
        end
        if (cycle >= start && cycle >= first_write + last_offer - 1)
          break;
        @(posedge clk);
      end

      // Check that everything happened in the planned cycle
      foreach (ids[i]) begin
        axi_wait_write(ids[i], resp);
        edges.push_back(write_edge[ids[i]]);
        if (resp != RESP_OKAY)
          fail($sformatf("flush write answered %b", resp));
        if (write_edge[ids[i]] != first_write + 4 * i)
          fail($sformatf("bench fault: write %0d taken at cycle %0d, planned for %0d", i, write_edge[ids[i]], first_write + 4 * i));
      end
      write_overlap = 0;
      read_at = -1;
      status = '0;
      if (read_delay >= 0) begin
        axi_wait_read(read_id, status, resp);
        read_at = read_edge[read_id];
        if (read_at != start + 4 + 2 * read_delay)
          fail($sformatf("bench fault: read taken at cycle %0d, planned for %0d", read_at, start + 4 + 2 * read_delay));
      end
      wait_intake_done();
      foreach (plan_rel[i])
        if (group_cycle[first_group + i] != first_write + plan_rel[i])
          fail($sformatf("bench fault: group %0d taken at cycle %0d, planned for %0d", i, group_cycle[first_group + i],
                         first_write + plan_rel[i]));
      plan_data.delete();
      plan_rel.delete();
    endtask

    // One flush write with the planned groups; returns its edge
    task flush_with_plans(bit [31:0] value, output int write_at);
      int edges[$];
      int read_at;
      bit [31:0] status;
      schedule('{value}, -1, edges, read_at, status);
      write_at = edges[0];
    endtask

    function int slot_at(bit [23:0] prim, bit tile, int qx, int qy);
      for (int id = model.slots.size() - 1; id >= 0; id--)
        if (model.slots[id].prim == prim && model.slots[id].position == {tile, 4'(qy), 4'(qx)})
          return id;
      return -1;
    endfunction

    // Expect a slot closed (its record dispatched) or still open by now
    function void expect_closed(bit [23:0] prim, bit tile, int qx, int qy, bit closed, string what);
      int id;
      id = slot_at(prim, tile, qx, qy);
      if (id < 0)
        fail($sformatf("%s: no slot of primitive %06h at tile %0d q(%0d,%0d)", what, prim, tile, qx, qy));
      else if (rec_observed[id] != closed)
        fail($sformatf("%s: slot %0d of primitive %06h at tile %0d q(%0d,%0d) is %s", what, id % RING_SLOTS, prim, tile, qx, qy,
                       closed ? "still open" : "closed"));
    endfunction

    // Let dispatch run, so that every closed slot leaves
    task release_and_wait(int cycles);
      wait_intake_done();
      disp_percent = 100;
      wait_cycles(cycles);
    endtask

    // STATUS pipe_empty in each cycle around a group and a flush
    task case_pipe_empty();
      bit [23:0] prim;
      int edges[$];
      int read_at;
      bit [31:0] status;
      bit expected;
      int group_at;
      int checked;
      bit [31:0] no_writes[$];
      prim = begin_case("STATUS pipe_empty around a group of one and of two runs, and a flush");
      checked = 0;
      for (int runs = 1; runs <= 2; runs++)
        for (int distance = -1; distance <= 6; distance++) begin
          clear_stage();
          stage[0] = make_quad(1'b0, 2, 2, 16'hFFFF, 24'h200000, 24'h200000, prim, rand_key());
          if (runs == 2)
            stage[1] = make_quad(1'b0, 4, 6, 16'hFFFF, 24'h200000, 24'h200000, prim, stage[0].key);
          plan_staged(-distance);
          schedule(no_writes, 0, edges, read_at, status);
          group_at = group_cycle[group_cycle.size() - 1];
          expected = !(read_at >= group_at + 1 && read_at <= group_at + 3 + runs);
          if (status[26] != expected)
            fail($sformatf("STATUS read on the edge of cycle %0d, group of %0d runs taken at %0d: pipe_empty %0d, expected %0d",
                           read_at, runs, group_at, status[26], expected));
          checked++;
          prim = prim + 24'd2;
          wait_cycles(16);
        end
      for (int delay = 0; delay <= 2; delay++) begin
        schedule('{flush_value(1)}, delay, edges, read_at, status);
        expected = read_at != edges[0] + 2;
        if (status[26] != expected)
          fail($sformatf("STATUS read %0d cycles after a flush write with an empty pipeline: pipe_empty %0d, expected %0d",
                         read_at - edges[0], status[26], expected));
        checked++;
        wait_cycles(8);
      end
      $display("[%0d] flush: %0d STATUS reads checked", cycle, checked);
    endtask

    // A flush with nothing open, then a slot that must stay open
    task case_no_open_slot();
      bit [23:0] prim;
      int records_before;
      int occupancy;
      bit held;
      bit waiting;
      prim = begin_case("flush with no open slot");
      records_before = records_total;
      axi_write(REG_CTRL, flush_value(1));
      wait_cycles(40);
      read_status(occupancy, held, waiting);
      if (records_total != records_before || occupancy != 0 || !status_pipe_empty)
        fail($sformatf("flush of an empty ring: %0d records, STATUS occupancy %0d pipe_empty %0d",
                       records_total - records_before, occupancy, status_pipe_empty));
      hold_dispatch(prim - 24'd2);
      clear_stage();
      stage[1] = make_quad(1'b0, 4, 4, 16'h0F0F, 24'h200000, 24'h200000, prim, rand_key());
      push_group(0);
      wait_intake_done();
      wait_cycles(100);
      release_and_wait(40);
      expect_closed(prim, 1'b0, 4, 4, 0, "slot opened after a flush of an empty ring");
      drain();
    endtask

    // Open slots close while dispatch is held, and leave once it runs
    task case_dispatch_held();
      bit [23:0] prim;
      bit [60:0] key;
      int xs[6] = '{0, 1, 0, 2, 3, 2};
      int ys[6] = '{0, 0, 1, 2, 2, 3};
      int records_before;
      prim = begin_case("flush of open slots with dispatch held off for 100 cycles");
      key = rand_key();
      hold_dispatch(prim - 24'd2);
      for (int g = 0; g < 2; g++) begin
        clear_stage();
        for (int lane = 0; lane < 3; lane++)
          stage[lane] = make_quad(1'b0, xs[3 * g + lane], ys[3 * g + lane], 16'h00F0, 24'h200000, 24'h200000, prim, key);
        push_group(0);
      end
      wait_intake_done();
      wait_cycles(12);
      records_before = records_total;
      axi_write(REG_CTRL, flush_value(1));
      wait_cycles(100);
      if (records_total != records_before)
        fail($sformatf("%0d records dispatched while dispatch was held", records_total - records_before));

      // Send the next primitive, which must find the slots closed
      for (int g = 0; g < 2; g++) begin
        clear_stage();
        for (int lane = 0; lane < 3; lane++) begin
          stage[lane] = make_quad(1'b0, xs[3 * g + lane], ys[3 * g + lane], 16'h0F00, 24'h200000, 24'h200000, prim + 24'd1, key);
          expect_merged[record_key(prim, 1'b0, xs[3 * g + lane], ys[3 * g + lane])] = 0;
        end
        push_group(0);
      end
      wait_intake_done();
      wait_cycles(12);
      release_and_wait(40);
      for (int i = 0; i < 6; i++) begin
        expect_closed(prim, 1'b0, xs[i], ys[i], 1, "slot open at the flush");
        expect_closed(prim + 24'd1, 1'b0, xs[i], ys[i], 0, "slot opened after the flush");
      end
      drain();
    endtask

    // A run that merges and allocates, around the cycle in which the flush acts
    task case_merge_and_allocate();
      bit [23:0] prim;
      bit [60:0] key;
      int run;
      int write_at;
      for (int arrival = -2; arrival <= 2; arrival++) begin
        prim = begin_case($sformatf("run that merges and allocates %0d cycles from the flush, time-out off", arrival));
        key = rand_key();
        hold_dispatch(prim - 24'd2);
        clear_stage();
        stage[0] = make_quad(1'b0, 5, 6, 16'h00FF, 24'h200000, 24'h200000, prim, key);
        push_group(0);
        wait_intake_done();
        wait_cycles(12);
        clear_stage();
        stage[0] = make_quad(1'b0, 5, 6, 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[1] = make_quad(1'b0, 8, 9, 16'h0F0F, 24'h200000, 24'h200000, prim + 24'd1, key);
        run = staged_run(0);
        plan_staged(rel_for(run, arrival));
        expect_merged[record_key(prim, 1'b0, 5, 6)] = arrival <= 0;
        flush_with_plans(flush_value(1), write_at);
        wait_cycles(30);
        release_and_wait(40);
        expect_closed(prim, 1'b0, 5, 6, 1, "slot of the first primitive");
        expect_closed(prim + 24'd1, 1'b0, 8, 9, arrival <= 0, "slot allocated by the run");
        if (arrival > 0)
          expect_closed(prim + 24'd1, 1'b0, 5, 6, 0, "slot of a quad that split after the flush");
        drain();
      end
    endtask

    // The flush in the cycle in which the idle time-out fires, and either side
    task case_timeout();
      bit [23:0] prim;
      bit [60:0] key;
      int limit;
      int write_at;
      limit = 10;
      set_config(1'b1, 16'd0, 16'(limit));
      for (int offset = -1; offset <= 1; offset++) begin
        prim = begin_case($sformatf("flush %0d cycles from the idle time-out", offset));
        key = rand_key();

        // A full quad and an open slot, which the time-out closes limit cycles
        // after their run leaves the merge stage
        clear_stage();
        stage[0] = make_quad(1'b0, 0, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
        stage[1] = make_quad(1'b0, 3, 0, 16'h000F, 24'h200000, 24'h200000, prim, key);
        plan_staged(rel_for(0, -(limit + offset)));
        expect_dispatch_low[record_key(prim, 1'b0, 3, 0)] = limit + 9 + (offset < 0 ? offset : 0);
        expect_dispatch_high[record_key(prim, 1'b0, 3, 0)] = limit + 9 + (offset < 0 ? offset : 0);

        // The next run, right after the flush, waits for its own time-out
        clear_stage();
        stage[0] = make_quad(1'b0, 4, 4, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'd1, key);
        stage[1] = make_quad(1'b0, 7, 4, 16'h00F0, 24'h200000, 24'h200000, prim + 24'd1, key);
        plan_staged(rel_for(0, 1));
        expect_dispatch_low[record_key(prim + 24'd1, 1'b0, 7, 4)] = limit + 9;
        expect_dispatch_high[record_key(prim + 24'd1, 1'b0, 7, 4)] = limit + 9;
        flush_with_plans(flush_value(1), write_at);
        wait_model_idle(200);
        wait_cycles(8);
      end
      set_config(1'b1, 16'd0, 16'd0);
    endtask

    // A tile end without a flush closes the slots of its own tile slot only.
    // Sixteen open slots of each tile slot fill the two halves of an aligned
    // block of 32 ring slots, so that a slot and the one 16 away differ in
    // tile slot. The next primitive must then merge into every slot of tile
    // slot 1, which shows a slot closed too early even behind open ones.
    // Each pass allocates 96 slots, which moves the block to every one of
    // the eight places in the ring.
    task case_tile_end_alone();
      bit [23:0] prim;
      bit [23:0] align_prim;
      bit [60:0] key;
      int filler;
      for (int block = 0; block < RING_SLOTS / 32; block++) begin
        prim = begin_case("tile end with no flush, 16 open slots in each tile slot");
        key = rand_key();
        if (block == 0) begin
          align_prim = prim - 24'h80;
          align_ring(31, align_prim, 32);
        end
        if (model.slots.size() % 32 != 31)
          fail($sformatf("bench fault: %0d slots allocated before the block", model.slots.size()));
        $display("[%0d] flush: block at ring slots %0d to %0d", cycle, (model.slots.size() + 1) % RING_SLOTS,
                 (model.slots.size() + 32) % RING_SLOTS);
        hold_dispatch(prim - 24'd2);
        for (int tile = 0; tile < 2; tile++)
          for (int g = 0; g < 4; g++) begin
            clear_stage();
            for (int lane = 0; lane < GROUP_LANES; lane++)
              stage[lane] = make_quad(tile[0], 2 * g + lane % 2, 4 + lane / 2, 16'h0330, 24'h200000, 24'h200000, prim, key);
            push_group(0);
          end
        clear_stage();
        stage[2] = tile_end_lane(1'b0);
        push_group(0);
        for (int g = 0; g < 4; g++) begin
          clear_stage();
          for (int lane = 0; lane < GROUP_LANES; lane++) begin
            stage[lane] = make_quad(1'b1, 2 * g + lane % 2, 4 + lane / 2, 16'h0CC0, 24'h200000, 24'h200000, prim + 24'd1, key);
            expect_merged[record_key(prim, 1'b1, 2 * g + lane % 2, 4 + lane / 2)] = 1;
          end
          push_group(0);
        end
        wait_intake_done();
        wait_cycles(20);
        for (int x = 0; x < 8; x++)
          for (int y = 4; y < 6; y++)
            expect_closed(prim, 1'b0, x, y, 0, "slot of tile slot 0 behind the held record");
        release_and_wait(60);
        for (int tile = 0; tile < 2; tile++)
          for (int x = 0; x < 8; x++)
            for (int y = 4; y < 6; y++)
              expect_closed(prim, tile[0], x, y, 1, $sformatf("slot of tile slot %0d after a tile end of tile slot 0 and merges into tile slot 1", tile));
        drain();

        // Move the next block on by 96 slots with full quads
        filler = 0;
        while (filler < 63) begin
          clear_stage();
          for (int lane = 0; lane < GROUP_LANES && filler < 63; lane++) begin
            stage[lane] = make_quad(filler[6], 2 * ((filler / 4) % 8) + lane % 2, 8 + 2 * (filler / 32) + lane / 2,
                                    16'hFFFF, 24'h200000, 24'h200000, prim, key);
            filler++;
          end
          push_group(0);
        end
        wait_intake_done();
        wait_model_idle();
      end
    endtask

    // A run with a tile end, around the cycle in which the flush acts
    task case_tile_end();
      bit [23:0] prim;
      bit [60:0] key;
      int run;
      int write_at;
      bit end_first;
      for (int order = 0; order < 2; order++)
        for (int arrival = -1; arrival <= 1; arrival++) begin
          end_first = order == 0;
          prim = begin_case($sformatf("run with a tile end %s its quad, %0d cycles from the flush",
                                      end_first ? "before" : "after", arrival));
          key = rand_key();
          hold_dispatch(prim - 24'd2);
          clear_stage();
          stage[0] = make_quad(1'b0, 5, 6, 16'h00FF, 24'h200000, 24'h200000, prim, key);
          stage[1] = make_quad(1'b1, 2, 2, 16'h000F, 24'h200000, 24'h200000, prim, key);
          push_group(0);
          wait_intake_done();
          wait_cycles(12);

          // End tile slot 0 in the same run as a quad that could merge
          clear_stage();
          stage[end_first ? 1 : 0] = make_quad(1'b0, 5, 6, 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
          stage[end_first ? 0 : 1] = tile_end_lane(1'b0);
          run = staged_run(end_first ? 1 : 0);
          plan_staged(rel_for(run, arrival));
          expect_merged[record_key(prim, 1'b0, 5, 6)] = !end_first && arrival <= 0;
          flush_with_plans(flush_value(1), write_at);
          wait_cycles(30);
          release_and_wait(40);
          expect_closed(prim, 1'b0, 5, 6, 1, "slot of the ended tile slot");
          expect_closed(prim, 1'b1, 2, 2, 1, "slot of the other tile slot");
          if (!(!end_first && arrival <= 0))
            expect_closed(prim + 24'd1, 1'b0, 5, 6, !(end_first && arrival > 0), "slot allocated by the run");
          drain();
        end
    endtask

    // Writes that must not flush, then one with only byte 0 that must
    task case_strobes();
      bit [23:0] prim;
      bit [60:0] key;
      int id;
      bit [1:0] resp;
      prim = begin_case("CTRL writes with bit 1 low or without wstrb[0], to other registers and unaligned");
      key = rand_key();
      hold_dispatch(prim - 24'd2);
      clear_stage();
      stage[0] = make_quad(1'b0, 1, 1, 16'h00F0, 24'h200000, 24'h200000, prim, key);
      stage[1] = make_quad(1'b0, 6, 8, 16'h000F, 24'h200000, 24'h200000, prim, key);
      push_group(0);
      wait_intake_done();
      wait_cycles(12);
      axi_write(REG_CTRL, 32'h0000_0001);
      axi_write(REG_CTRL, 32'hFFFF_FFFD);
      axi_write(REG_CTRL, 32'h0000_0002, 4'b1110);
      expect_read(REG_CTRL, 32'h1);
      axi_write(REG_CTRL, 32'hFFFF_FFFE, 4'b1110);
      expect_read(REG_CTRL, 32'h1);
      for (int offset = 1; offset < 4; offset++) begin
        id = axi_queue_write(REG_CTRL + 12'(offset), 32'h0000_0002, 4'hF);
        axi_wait_write(id, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("unaligned CTRL write answered %b", resp));
      end
      axi_write(REG_STATUS, 32'h0000_0002);
      axi_write(REG_DEPTH_TOL, 32'h0000_0002);
      axi_write(REG_DEPTH_TOL, 32'h0000_0000);
      axi_write(REG_IDLE_TIMEOUT, 32'h0000_0000);
      axi_write(REG_QUADS_IN, 32'h0000_0002);
      expect_read(REG_CTRL, 32'h1);
      wait_cycles(40);

      // The slots are still open and merging is still on
      clear_stage();
      stage[0] = make_quad(1'b0, 1, 1, 16'h0F00, 24'h200000, 24'h200000, prim + 24'd1, key);
      stage[1] = make_quad(1'b0, 6, 8, 16'hF000, 24'h200000, 24'h200000, prim + 24'd1, key);
      stage[2] = make_quad(1'b0, 10, 3, 16'h0003, 24'h200000, 24'h200000, prim + 24'd1, key);
      expect_merged[record_key(prim, 1'b0, 1, 1)] = 1;
      expect_merged[record_key(prim, 1'b0, 6, 8)] = 1;
      push_group(0);
      wait_intake_done();
      wait_cycles(12);

      // Byte 0 alone flushes
      axi_write(REG_CTRL, 32'hFFFF_FF03, 4'b0001);
      expect_read(REG_CTRL, 32'h1);
      wait_cycles(20);
      release_and_wait(40);
      expect_closed(prim + 24'd1, 1'b0, 10, 3, 1, "slot open at a flush written with wstrb 0001");
      drain();
    endtask

    // A flush written together with a new merge_enable
    task case_merge_enable();
      bit [23:0] prim;
      bit [60:0] key;
      int run;
      int write_at;
      bit old_value;
      bit new_value;
      bit uses_new;
      bit merges;
      for (int direction = 0; direction < 2; direction++)
        for (int arrival = -3; arrival <= 1; arrival++) begin
          old_value = direction == 0;
          new_value = !old_value;
          prim = begin_case($sformatf("flush with merge_enable %0d to %0d, run %0d cycles from the flush",
                                      old_value, new_value, arrival));
          key = rand_key();
          axi_write(REG_CTRL, {31'b0, old_value});
          hold_dispatch(prim - 24'd2);
          clear_stage();
          stage[0] = make_quad(1'b0, 5, 6, 16'h00FF, 24'h200000, 24'h200000, prim, key);
          push_group(0);
          wait_intake_done();
          wait_cycles(12);
          clear_stage();
          stage[0] = make_quad(1'b0, 5, 6, 16'hFF00, 24'h200000, 24'h200000, prim + 24'd1, key);
          stage[1] = make_quad(1'b0, 8, 9, 16'h0F0F, 24'h200000, 24'h200000, prim + 24'd1, key);
          run = staged_run(0);
          plan_staged(rel_for(run, arrival));

          // The run leaves the merge stage at the end of cycle W + 2 + arrival
          uses_new = arrival >= -1;
          merges = arrival <= 0 && (uses_new ? new_value : old_value);
          expect_merged[record_key(prim, 1'b0, 5, 6)] = merges;
          flush_with_plans(flush_value(new_value), write_at);
          expect_read(REG_CTRL, {31'b0, new_value});
          wait_cycles(30);
          release_and_wait(40);
          expect_closed(prim, 1'b0, 5, 6, 1, "slot of the first primitive");
          expect_closed(prim + 24'd1, 1'b0, 8, 9, arrival <= 0, "slot allocated by the run");
          if (!merges)
            expect_closed(prim + 24'd1, 1'b0, 5, 6, arrival <= 0, "slot of the quad that did not merge");
          drain();
        end
      axi_write(REG_CTRL, 32'h1);
    endtask

    // Two flush writes four cycles apart, each with runs around it
    task case_two_writes();
      bit [23:0] prim;
      bit [60:0] key;
      int edges[$];
      int read_at;
      bit [31:0] status;
      prim = begin_case("two flush writes as close together as the slave allows");
      key = rand_key();
      hold_dispatch(prim - 24'd2);
      clear_stage();
      stage[1] = make_quad(1'b0, 9, 9, 16'h0F00, 24'h200000, 24'h200000, prim, key);
      push_group(0);
      wait_intake_done();
      wait_cycles(12);

      // Runs at the first flush, between the two, at the second and after it
      for (int k = 0; k < 4; k++) begin
        clear_stage();
        stage[k] = make_quad(1'b0, 2 * k, 12, 16'h0011, 24'h200000, 24'h200000, prim + 24'd1, key);
        plan_staged(rel_for(staged_run(k), 2 * k));
      end
      schedule('{flush_value(1), flush_value(1)}, -1, edges, read_at, status);
      $display("[%0d] flush: writes taken at cycles %0d and %0d", cycle, edges[0], edges[1]);
      wait_cycles(30);
      release_and_wait(40);
      expect_closed(prim, 1'b0, 9, 9, 1, "slot open before both flushes");
      for (int k = 0; k < 4; k++)
        expect_closed(prim + 24'd1, 1'b0, 2 * k, 12, k < 3, $sformatf("slot of the run %0d cycles after the first flush", 2 * k));
      drain();
    endtask

    // Quads at fresh positions for filling the ring, partial coverage
    function quad_t fill_quad(bit [23:0] prim, bit [60:0] key);
      int stamp;
      int lane;
      stamp = fill_next / 4;
      lane = fill_next % 4;
      fill_next = (fill_next + 1) % POSITIONS;
      return make_quad(stamp[6], 2 * (stamp % 8) + lane % 2, 2 * ((stamp / 8) % 8) + lane / 2,
                       16'h0101 << (fill_next % 8), 24'h200000, 24'h200000, prim, key);
    endfunction

    // Fill the ring with open slots to one short of a run of LANES quads,
    // with dispatch stopped
    task fill_ring(bit [23:0] prim, bit [60:0] key);
      int occupancy;
      bit held;
      bit waiting;
      int sent;
      disp_percent = 0;
      fill_next = 0;
      sent = 0;
      while (sent < RING_SLOTS - 24) begin
        clear_stage();
        for (int lane = 0; lane < GROUP_LANES; lane++)
          stage[lane] = fill_quad(prim, key);
        push_group(0);
        sent += GROUP_LANES;
      end
      wait_intake_done();
      wait_cycles(16);
      read_status(occupancy, held, waiting);
      while (occupancy < RING_SLOTS - LANES + 1 && sent < RING_SLOTS + 64) begin
        clear_stage();
        stage[0] = fill_quad(prim, key);
        fill_next = (fill_next + 3) & ~3;
        push_group(0);
        sent++;
        wait_intake_done();
        wait_cycles(12);
        read_status(occupancy, held, waiting);
      end
      if (occupancy != RING_SLOTS - LANES + 1)
        fail($sformatf("ring holds %0d slots, could not set up %0d", occupancy, RING_SLOTS - LANES + 1));
      $display("[%0d] flush: ring filled to %0d slots with %0d quads", cycle, occupancy, sent);
    endtask

    // Send a run of LANES quads that cannot fit, and see it wait
    task offer_waiting_run(bit [23:0] prim, bit [60:0] key, output bit [8:0] positions[$]);
      int occupancy;
      bit held;
      bit waiting;
      clear_stage();
      fill_next = (fill_next + 3) & ~3;
      positions.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        stage[lane] = fill_quad(prim, key);
        positions.push_back(position_of(stage[lane]));
      end
      push_group(0);
      wait_intake_done();
      wait_cycles(20);
      read_status(occupancy, held, waiting);
      if (!waiting || status_pipe_empty)
        fail($sformatf("run of %0d at %0d used slots: STATUS waiting %0d pipe_empty %0d", LANES, occupancy, waiting, status_pipe_empty));
    endtask

    // Expect every slot before first_open dispatched and none from it on
    task expect_closed_before(int first_open, int limit, string what);
      int waited;
      waited = 0;
      while (attached < first_open && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(20);
      if (attached != first_open)
        fail($sformatf("%s: %0d slots dispatched, expected exactly the %0d before the run behind", what, attached, first_open));
      else
        $display("[%0d] flush: %0d slots dispatched after %0d cycles", cycle, attached, waited);
    endtask

    // A full ring with the run at the merge stage waiting, time-out off
    task case_ring_full(bit early_write);
      bit [23:0] prim;
      bit [60:0] key;
      bit [8:0] waiting_positions[$];
      bit [8:0] behind_positions[$];
      int edges[$];
      int read_at;
      bit [31:0] status;
      int occupancy;
      bit held;
      bit waiting;
      int first_behind;
      prim = begin_case(early_write ? "flush before a ring stall and one during it"
                                    : "two flushes while the run at the merge stage waits on a full ring");
      key = rand_key();
      fill_ring(prim, key);
      if (early_write)
        axi_write(REG_CTRL, flush_value(1));
      offer_waiting_run(prim, key, waiting_positions);
      if (early_write)
        schedule('{flush_value(1)}, -1, edges, read_at, status);
      else
        schedule('{flush_value(1), flush_value(1)}, -1, edges, read_at, status);
      read_status(occupancy, held, waiting);
      if (!waiting || status_pipe_empty)
        fail($sformatf("after the flush: STATUS waiting %0d pipe_empty %0d", waiting, status_pipe_empty));

      // A run behind the waiting one must keep its slots open
      wait_cycles(8);
      first_behind = rec_enter.size();
      clear_stage();
      for (int lane = 0; lane < LANES; lane++)
        stage[lane] = fill_quad(prim, key);
      for (int lane = 0; lane < LANES; lane++)
        behind_positions.push_back(position_of(stage[lane]));
      push_group(0);
      wait_intake_done();
      wait_cycles(60);
      release_and_wait(0);
      expect_closed_before(first_behind, 1500, "ring full");
      foreach (waiting_positions[i])
        expect_closed(prim, waiting_positions[i][8], waiting_positions[i][3:0], waiting_positions[i][7:4], 1, "slot of the waiting run");
      foreach (behind_positions[i])
        expect_closed(prim, behind_positions[i][8], behind_positions[i][3:0], behind_positions[i][7:4], 0, "slot of the run behind");
      drain();
    endtask

    // End a pass under back-pressure: wait for pipe_empty, then flush
    task case_end_of_pass();
      bit [23:0] prim;
      int occupancy;
      bit held;
      bit waiting;
      int polls;
      int low_reads;
      int records_before;
      prim = begin_case("pass ended by pipe_empty and a flush, last group held by back-pressure");
      disp_percent = 0;
      gen_constant_depth = 1;
      gen_empty_percent = 0;
      gen_tile_end_percent = 0;
      gen_invalid_percent = 10;
      gen_start(prim);
      for (int g = 0; g < 110; g++) begin
        gen_group();
        push_group_raw(0);
      end

      // The last group opens slots that only a flush can close
      clear_stage();
      stage[0] = make_quad(1'b1, 14, 13, 16'h0006, 24'h200000, 24'h200000, gen_prim + 24'd8, rand_key());
      stage[3] = make_quad(1'b1, 13, 12, 16'h0060, 24'h200000, 24'h200000, gen_prim + 24'd8, stage[0].key);
      push_group(0);
      wait_cycles(500);
      read_status(occupancy, held, waiting);
      if (!(offering || intake_q.size() > 0) || !waiting || status_pipe_empty)
        fail($sformatf("pass under back-pressure: %0d groups not taken, STATUS waiting %0d pipe_empty %0d",
                       intake_q.size() + offering, waiting, status_pipe_empty));

      // Drain slowly, then read STATUS until the pipeline is empty
      disp_percent = 25;
      wait_intake_done();
      $display("[%0d] flush: last group of the pass taken at cycle %0d", cycle, group_cycle[group_cycle.size() - 1]);
      polls = 0;
      low_reads = 0;
      do begin
        read_status(occupancy, held, waiting);
        polls++;
        if (!status_pipe_empty)
          low_reads++;
      end while (!status_pipe_empty && polls < 400);
      if (low_reads == 0)
        fail("pipe_empty high right after the last group was taken under back-pressure");
      records_before = attached;
      axi_write(REG_CTRL, flush_value(1));
      $display("[%0d] flush: pipe_empty after %0d reads, flush written with %0d of %0d slots dispatched",
               cycle, polls, records_before, model.slots.size());
      wait_model_idle(3000);
      if (!model_idle())
        fail("records of the pass still open after the flush");
      disp_percent = 100;
      drain();
    endtask

    // rst_n around a flush write, from before its valid to past its response.
    // A group offered through the reset is taken first, and two more follow
    // whose runs reach the merge stage in the cycle in which a write held by
    // the reset acts, 8 cycles after rst_n rises, and in the cycle after it.
    task case_reset();
      bit [23:0] prim;
      bit [60:0] key;
      int start;
      int id;
      bit [1:0] resp;
      int offers[3];
      int taken[3];
      int first_group;
      int pushed;
      bit written;
      bit closes;
      for (int offset = -7; offset <= 6; offset++) begin
        prim = begin_case($sformatf("rst_n from %0d cycles after a flush write's valid rises", offset));
        key = rand_key();
        wait_axi_idle_edge();
        start = cycle + 8;
        rst_from = start + 1 + offset;
        rst_to = rst_from + 3;
        offers = '{rst_from + 3, rst_to + 6, rst_to + 7};
        pushed = 0;
        written = 0;
        while (!(pushed == 3 && written)) begin
          if (cycle == start) begin
            id = axi_queue_write(REG_CTRL, flush_value(1));
            written = 1;
          end
          if (pushed < 3 && cycle == offers[pushed] - 1) begin
            if (pushed == 0)
              first_group = group_count + (offering ? 1 : 0) + intake_q.size();
            clear_stage();
            stage[0] = make_quad(1'b0, 4 * pushed, 0, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
            stage[1] = make_quad(1'b0, 4 * pushed + 3, 4, 16'h0F0F, 24'h200000, 24'h200000, prim, key);
            push_group(0);
            pushed++;
          end
          @(posedge clk);
        end
        axi_wait_write(id, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("flush write around rst_n answered %b", resp));
        wait_intake_done();
        for (int g = 0; g < 3; g++)
          taken[g] = group_cycle[first_group + g];
        if (taken[1] != offers[1] || taken[2] != offers[2])
          fail($sformatf("bench fault: groups after the reset taken at cycles %0d and %0d, planned for %0d and %0d",
                         taken[1], taken[2], offers[1], offers[2]));

        // Only a write taken after the reset can close the new slots
        $display("[%0d] flush: rst_n in cycles %0d to %0d, write taken at %0d, groups at %0d, %0d and %0d",
                 cycle, rst_from, rst_to, write_edge[id], taken[0], taken[1], taken[2]);
        wait_cycles(60);
        for (int g = 0; g < 3; g++) begin
          closes = write_edge[id] > rst_to + RESET_STAGES && taken[g] + 4 <= write_edge[id] + 2;
          expect_closed(prim, 1'b0, 4 * g + 3, 4, closes, $sformatf("slot of group %0d after the reset", g));
        end
        drain();
      end
    endtask

    // axi_aresetn in each cycle, from the rise of a flush write's valid to
    // past its edge, that can follow a clk_axi edge
    task case_axi_reset();
      bit [23:0] prim;
      bit [60:0] key;
      int start;
      int id;
      bit [1:0] resp;
      bit taken;
      for (int offset = 0; offset <= 6; offset += 2) begin
        prim = begin_case($sformatf("axi_aresetn from %0d cycles after a flush write's valid rises", offset));
        key = rand_key();
        hold_dispatch(prim - 24'd2);
        clear_stage();
        stage[1] = make_quad(1'b0, 6, 6, 16'h0F0F, 24'h200000, 24'h200000, prim, key);
        push_group(0);
        wait_intake_done();
        wait_cycles(12);
        wait_axi_idle_edge();
        start = cycle + 8;
        aresetn_from = start + 1 + offset;
        aresetn_to = aresetn_from + 1;
        while (cycle < start)
          @(posedge clk);
        id = axi_queue_write(REG_CTRL, flush_value(1));
        axi_wait_write(id, resp);
        taken = write_edge.exists(id);
        $display("[%0d] flush: axi_aresetn in cycles %0d and %0d, write %s, response %b",
                 cycle, aresetn_from, aresetn_to, taken ? $sformatf("taken at %0d", write_edge[id]) : "not taken", resp);
        // A reset in the cycle in which valid would rise keeps the master idle
        // until after it, and one after the edge of cycle start + 4 comes late
        if (taken != (offset == 0 || aresetn_from > start + 4))
          fail($sformatf("flush write %s with axi_aresetn from cycle %0d, the edge of cycle %0d would take it",
                         taken ? "taken" : "not taken", aresetn_from, start + 4));
        while (axi_release_edges < 2)
          @(posedge clk);
        wait_cycles(30);
        release_and_wait(40);
        expect_closed(prim, 1'b0, 6, 6, taken, "slot open at a flush write around axi_aresetn");
        drain();
      end
    endtask

    // A second flush request taken in the very cycle in which a waiting flush
    // acts. The ring is full, a run of LANES quads waits at the merge stage
    // with one flush waiting, and runs of one quad wait behind it up to the
    // skid buffer, so that rast_ready is low until the edge at which the
    // stage passes. Dispatch restarts so that the stage passes 1 cycle after,
    // in, and 1 cycle before the cycle in which the second request is taken.
    // The run behind must be closed by the second flush unless its request
    // was taken before the pass.
    task case_take_at_pass();
      bit [23:0] prim;
      bit [60:0] key;
      bit [8:0] waiting_positions[$];
      bit [8:0] behind_position;
      int deltas[$] = '{1, 0, -1};
      int pass_delay;
      int first_id;
      int behind_id;
      int start;
      int restart;
      int ids[2];
      bit [1:0] resp;
      int second_at;
      int pass_at;
      bit closes;
      int trial;
      int behind;
      int reached;
      int request_at;
      pass_delay = 2;
      reached = 0;
      trial = 0;
      while (1) begin
        prim = begin_case($sformatf("waiting run planned to pass %0d cycles after a second flush request is taken",
                                    trial < deltas.size() ? deltas[trial] : 0));
        key = rand_key();
        fill_ring(prim, key);
        wait_model_idle_lanes();
        first_id = model.slots.size();
        behind_id = first_id + LANES;
        flush_late_from = behind_id;

        // Offer the waiting run, then runs of one quad until intake holds one
        clear_stage();
        fill_next = (fill_next + 3) & ~3;
        waiting_positions.delete();
        for (int lane = 0; lane < LANES; lane++) begin
          stage[lane] = fill_quad(prim, key);
          waiting_positions.push_back(position_of(stage[lane]));
        end
        push_group(0);
        clear_stage();
        fill_next = (fill_next + 3) & ~3;
        stage[0] = fill_quad(prim, key);
        behind_position = position_of(stage[0]);
        push_group(0);
        wait_intake_done();
        behind = 1;
        while (s_rast_ready !== 1'b0 && behind < 8) begin
          clear_stage();
          fill_next = (fill_next + 3) & ~3;
          stage[0] = fill_quad(prim, key);
          push_group(0);
          behind++;
          wait_cycles(3);
        end
        wait_cycles(12);
        if (s_rast_ready !== 1'b0)
          fail("bench fault: rast_ready high while the run at the merge stage waits");
        $display("[%0d] flush: %0d runs of one quad behind the waiting run", cycle, behind);

        // Write two flushes 4 cycles apart, the second taken on the edge of
        // cycle start + 8, and restart dispatch so that the stage passes delta
        // cycles after its request is taken
        wait_axi_idle_edge();
        start = cycle + 2;
        while (start + 9 - pass_delay - 1 < cycle + 2)
          start += 2;
        request_at = start + 9;
        restart = request_at - pass_delay + (trial < deltas.size() ? deltas[trial] : 0);
        ready_rule = READY_RANDOM;
        disp_percent = 100;
        ready_hold_until = restart;
        write_overlap = 1;
        while (cycle < start)
          @(posedge clk);
        for (int k = 0; k < 2; k++)
          ids[k] = axi_queue_write(REG_CTRL, flush_value(1));
        for (int k = 0; k < 2; k++) begin
          axi_wait_write(ids[k], resp);
          if (resp != RESP_OKAY || write_edge[ids[k]] != request_at - 5 + 4 * k)
            fail($sformatf("bench fault: flush write %0d answered %b at cycle %0d, planned for %0d", k, resp,
                           write_edge[ids[k]], request_at - 5 + 4 * k));
        end
        write_overlap = 0;
        second_at = write_edge[ids[1]];

        // The stage passes at the edge after which rast_ready is high
        wait_cycles(4);
        pass_at = -1;
        for (int t = restart + 1; t <= cycle && pass_at < 0; t++)
          if (hist_hold[t] == hist_hold[t - 1])
            pass_at = t - 1;
        if (pass_at < restart)
          fail($sformatf("bench fault: merge stage passed at cycle %0d, dispatch restarted at %0d", pass_at, restart));
        pass_delay = pass_at - restart;
        closes = second_at + 1 >= pass_at;
        if (second_at + 1 == pass_at)
          reached++;
        $display("[%0d] flush: dispatch from cycle %0d, merge stage passed in cycle %0d, second request taken in %0d",
                 cycle, restart, pass_at, second_at + 1);

        // Let every record ahead of the run behind leave
        wait_cycles(20);
        while (attached < behind_id && cycle < pass_at + 600)
          @(posedge clk);
        wait_cycles(20);
        foreach (waiting_positions[i])
          expect_closed(prim, waiting_positions[i][8], waiting_positions[i][3:0], waiting_positions[i][7:4], 1,
                        "slot of the waiting run");
        expect_closed(prim, behind_position[8], behind_position[3:0], behind_position[7:4], closes,
                      $sformatf("slot of the run behind, second request taken %0d cycles from the pass", second_at + 1 - pass_at));
        ready_hold_until = 0;
        drain();
        flush_late_from = -1;

        // Repeat at the measured delay until a trial meets the pass
        trial++;
        if (trial >= deltas.size() && reached > 0)
          break;
        if (trial >= deltas.size() + 3) begin
          fail("no trial took the second request in the cycle in which the waiting flush acted");
          break;
        end
      end
    endtask

    // Wait until every accepted lane has reached the model
    task wait_model_idle_lanes();
      while (lane_q.size() > 0)
        @(posedge clk);
    endtask

    // Strips with a flush every few hundred cycles
    task case_workload();
      bit [23:0] prim;
      int edges[$];
      int flushes;
      int closed;
      int first_slot;
      prim = begin_case("sustained workload with a flush every few hundred cycles");
      disp_percent = 100;
      set_config(1'b1, 16'd2, 16'd0);
      gen_start(prim);
      first_slot = model.slots.size();
      for (int t = 0; t < 16; t++) begin
        edges.delete();
        for (int row = 1; row < 8; row++)
          if (chance(35))
            edges.push_back(row);
        if (edges.size() == 0)
          edges.push_back(rand_range(1, 7));
        strip_tile(t[0], edges, t);
      end
      flushes = 0;
      // Write each flush once the model holds open slots, which strip edges
      // keep only for a few groups
      while (intake_q.size() > 0) begin
        wait_cycles(rand_range(150, 400));
        for (int waited = 0; waited < 200 && model.open_count() == 0; waited++)
          @(posedge clk);
        axi_write(REG_CTRL, flush_value(1));
        flushes++;
      end
      wait_intake_done();
      wait_model_idle();
      closed = 0;
      for (int id = first_slot; id < model.slots.size(); id++)
        if (model.slots[id].reason == CLOSE_FLUSH)
          closed++;
      $display("[%0d] flush: workload with %0d flushes, %0d slots closed by them in the model, %0d records, %0d merged",
               cycle, flushes, closed, total_records, total_merges);
      if (flushes < 5 || closed == 0)
        fail($sformatf("workload with %0d flushes that closed %0d slots", flushes, closed));
      set_config(1'b1, 16'd0, 16'd0);
    endtask

    task test_flush();
      expect_merges = 1;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      flush_order = 1;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      case_pipe_empty();
      case_no_open_slot();
      case_dispatch_held();
      case_merge_and_allocate();
      case_timeout();
      case_tile_end_alone();
      case_tile_end();
      case_strobes();
      case_merge_enable();
      case_two_writes();
      case_ring_full(0);
      case_ring_full(1);
      case_end_of_pass();
      case_reset();
      case_axi_reset();
      case_workload();
      case_take_at_pass();
      finish_test();
    endtask

  endclass

  fmu_tb_flush_runs flush_runs;

  task start_flush_test();
    flush_runs = new();
    flush_runs.test_flush();
  endtask

  // Run the tests listed in +then, in order, after the first one's checks
  task start_then_test();
    string name;
    name = then_test;
    then_test = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] == ",") begin
        then_test = name.substr(i + 1, name.len() - 1);
        name = name.substr(0, i - 1);
        break;
      end
    $display("[%0d] run %s follows", cycle, name);
    case (name)
      "write_queue": start_write_queue_test();
      "flush": start_flush_test();
      "dispatch_held": start_held_test();
      "slot_two_past", "slot_head_open", "slot_head_pressure", "slot_pressure_edge", "slot_single",
      "slot_held_step", "slot_held_tile_end": start_slot_test(name);
      "route_folded_ends", "route_row_validity", "route_forwarding", "route_held_read", "route_strobes",
      "route_idle_limit": start_route_test(name);
      "resets_edge", "resets_core_edge", "resets_inside", "resets_late", "resets_minimum": start_reset_test(name);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
