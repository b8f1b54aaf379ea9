// Dispatch-held status runs

  class fmu_tb_held_runs extends fmu_tb_flush_runs;

    bit [23:0] held_prim;
    bit [60:0] held_key;

    function new();
      super.new();
      held_prim = 24'h500000;
      held_key = 61'h0;
    endfunction

    // Start a case with a fresh block of primitive IDs
    function bit [23:0] begin_held(string name);
      held_prim = held_prim + 24'h100;
      held_key = rand_key();
      $display("[%0d] held: %s", cycle, name);
      return held_prim;
    endfunction

    // Bit 27 as the two core cycles of a read's clk_axi period give it
    function bit held_in_period(int read_at);
      return hist_held[read_at - 1] || hist_held[read_at];
    endfunction

    // A beat was offered in both core cycles of the period
    function bit offered_in_period(int read_at);
      return hist_offered[read_at - 1] && hist_offered[read_at];
    endfunction

    // Read STATUS; returns the edge that took the read and bit 27
    task read_held(output int read_at, output bit value, input int delay = 0);
      int id;
      bit [31:0] data;
      bit [1:0] resp;
      id = axi_queue_read(REG_STATUS, delay);
      axi_wait_read(id, data, resp);
      read_at = read_edge.exists(id) ? read_edge[id] : -1;
      value = data[27];
      if (resp != RESP_OKAY)
        fail($sformatf("STATUS read answered %b", resp));
    endtask

    // Queue groups of four full quads on four banks, one primitive a group
    function void push_full_groups(bit [23:0] prim, int count);
      for (int g = 0; g < count; g++) begin
        clear_stage();
        for (int lane = 0; lane < GROUP_LANES; lane++)
          stage[lane] = make_quad(g[0], 2 * (g % 8) + lane % 2, 2 * ((g / 8) % 8) + lane / 2, 16'hFFFF,
                                  24'h200000, 24'h200000, prim + 24'(g), held_key);
        push_group(0);
      end
    endfunction

    // Read STATUS until every queued record has left, and check each read
    // against the held cycles of its period. Returns the reads that found a
    // beat offered in both cycles, and how many reads were high and low. A
    // read waits 0 to max_delay clk_axi cycles before its valid rises, so that
    // reads do not keep one place in a pattern of ready.
    task read_while_busy(string what, bit offered_means_high, int max_delay, output int offered_reads, output int high,
                         output int low);
      int read_at;
      bit value;
      offered_reads = 0;
      high = 0;
      low = 0;
      while (intake_q.size() > 0 || offering || !model_idle()) begin
        read_held(read_at, value, rand_range(0, max_delay));
        if (value)
          high++;
        else
          low++;
        if (value != held_in_period(read_at))
          fail($sformatf("%s: STATUS read on the edge of cycle %0d has bit 27 %0d, held in cycles %0d and %0d: %0d %0d",
                         what, read_at, value, read_at - 1, read_at, hist_held[read_at - 1], hist_held[read_at]));
        if (offered_in_period(read_at)) begin
          offered_reads++;
          if (offered_means_high && !value)
            fail($sformatf("%s: STATUS read on the edge of cycle %0d has bit 27 low with a beat offered in both cycles",
                           what, read_at));
        end
      end
    endtask

    // One held core cycle, from 3 cycles before to 2 cycles after the read edge
    task case_single_hold();
      bit [23:0] prim;
      bit [31:0] no_writes[$];
      int edges[$];
      int read_at;
      bit [31:0] status;
      int holds;
      int hold_at;
      bit expected;
      prim = begin_held("dispatch held for one core cycle, 3 cycles before to 2 after a STATUS read");
      ready_rule = READY_REFUSE_NEW;
      for (int offset = -3; offset <= 2; offset++) begin
        // Offer a lone full quad whose beat appears 9 cycles after intake
        clear_stage();
        stage[0] = make_quad(1'b0, 2, 2, 16'hFFFF, 24'h200000, 24'h200000, prim + 24'(offset + 3), held_key);
        plan_staged(offset - LATENCY_LIMIT);
        schedule(no_writes, 0, edges, read_at, status);
        wait_cycles(12);

        // Find the held cycle
        holds = 0;
        hold_at = -1;
        for (int c = read_at - 14; c <= read_at + 8; c++)
          if (hist_held[c]) begin
            holds++;
            hold_at = c;
          end
        if (holds != 1 || hold_at != read_at + offset)
          fail($sformatf("bench fault: %0d held cycles, the last in cycle %0d, planned for cycle %0d", holds, hold_at, read_at + offset));

        expected = offset == -1 || offset == 0;
        if (status[27] != expected)
          fail($sformatf("dispatch held only in cycle %0d (axi_phase %0d), STATUS read on the edge of cycle %0d: bit 27 %0d, expected %0d",
                         hold_at, offset % 2 == 0, read_at, status[27], expected));
        else
          $display("[%0d] held: one held cycle %0d cycles from the read, bit 27 %0d", cycle, offset, status[27]);
      end
      ready_rule = READY_RANDOM;
      disp_percent = 100;
    endtask

    // A dispatcher that is ready in one phase of axi_phase only
    task case_phase_ready(bit phase);
      bit [23:0] prim;
      int offered_reads;
      int high;
      int low;
      prim = begin_held($sformatf("dispatch ready only in cycles with axi_phase %0d, 100 full groups", phase));
      ready_rule = phase ? READY_PHASE_HIGH : READY_PHASE_LOW;
      push_full_groups(prim, 100);
      read_while_busy("ready in one phase", 1, 0, offered_reads, high, low);
      $display("[%0d] held: %0d reads with a beat offered in both cycles, %0d high and %0d low in all", cycle, offered_reads, high, low);
      if (offered_reads < 40)
        fail($sformatf("ready in one phase: only %0d reads found a beat offered in both cycles", offered_reads));
      ready_rule = READY_RANDOM;
      disp_percent = 100;
    endtask

    // Dispatch held for 300 cycles, then drained
    task case_long_hold();
      bit [23:0] prim;
      int read_at;
      bit value;
      int reads;
      prim = begin_held("dispatch held for 300 cycles with records waiting");
      disp_percent = 0;
      push_full_groups(prim, 8);
      wait_intake_done();
      wait_cycles(20);
      reads = 0;
      repeat (40) begin
        read_held(read_at, value);
        reads++;
        if (!offered_in_period(read_at) || !value)
          fail($sformatf("long hold: STATUS read on the edge of cycle %0d has bit 27 %0d, beat offered %0d",
                         read_at, value, offered_in_period(read_at)));
      end
      disp_percent = 100;
      wait_model_idle();

      // Drained, so the bit must read low
      repeat (6) begin
        read_held(read_at, value);
        reads++;
        if (value)
          fail($sformatf("long hold: STATUS read on the edge of cycle %0d has bit 27 high after the records left", read_at));
      end
      $display("[%0d] held: %0d reads in and after a long hold", cycle, reads);
    endtask

    // Ready low in 1 of every 3 cycles, then in 2 of every 5
    task case_alternating();
      bit [23:0] prim;
      int periods[2] = '{3, 5};
      int lows[2] = '{1, 2};
      int offered_reads;
      int high;
      int low;
      for (int k = 0; k < 2; k++) begin
        prim = begin_held($sformatf("dispatch ready low in %0d of every %0d cycles, 100 full groups", lows[k], periods[k]));
        ready_rule = READY_PATTERN;
        ready_period = periods[k];
        ready_low = lows[k];
        push_full_groups(prim, 100);
        read_while_busy("alternating ready", 0, 2, offered_reads, high, low);
        $display("[%0d] held: %0d reads high and %0d low", cycle, high, low);
        if (high < 5 || low < 5)
          fail($sformatf("alternating ready: %0d reads high and %0d low, the pattern should give both", high, low));
      end
      ready_rule = READY_RANDOM;
      disp_percent = 100;
    endtask

    // No record offered, with dispatch ready, not ready and ready in one phase
    task case_idle();
      int read_at;
      bit value;
      int percents[3] = '{0, 100, 50};
      void'(begin_held("idle dispatch port"));
      wait_model_idle();
      for (int k = 0; k < 4; k++) begin
        if (k < 3) begin
          ready_rule = READY_RANDOM;
          disp_percent = percents[k];
        end else begin
          ready_rule = READY_PHASE_HIGH;
        end
        repeat (8) begin
          read_held(read_at, value);
          if (value || hist_offered[read_at - 1] || hist_offered[read_at])
            fail($sformatf("idle dispatch: STATUS read on the edge of cycle %0d has bit 27 %0d", read_at, value));
        end
      end
      $display("[%0d] held: 32 reads with nothing offered", cycle);
      ready_rule = READY_RANDOM;
      disp_percent = 100;
    endtask

    // Hold a beat at the port, then wait for a clk_axi edge with the AXI4-Lite
    // channels idle; returns the cycle in which the next read is queued
    task hold_beat_and_align(bit [23:0] prim, int groups, output int start);
      ready_rule = READY_RANDOM;
      disp_percent = 0;
      push_full_groups(prim, groups);
      wait_intake_done();
      wait_cycles(LATENCY_LIMIT + 6);
      if (s_disp_valid !== 1'b1)
        fail("bench fault: no beat waits at the dispatch port");
      wait_axi_idle_edge();
      start = cycle + 2;
    endtask

    // rst_n with a beat held, its first edge from 2 cycles after to 2 cycles
    // before a STATUS read, alone or with axi_aresetn inside it. A read is
    // queued after that one and a third after it.
    task case_reset(bit with_axi);
      bit [23:0] prim;
      int start;
      int read_at;
      int reset_at;
      int ids[3];
      bit [31:0] data;
      bit [1:0] resp;
      bit value;
      string resets;
      resets = with_axi ? "rst_n and axi_aresetn" : "rst_n alone";
      for (int offset = -2; offset <= 2; offset++) begin
        prim = begin_held($sformatf("%s, rst_n first sampled low at edge L, beat held, STATUS read on edge L + (%0d)",
                                    resets, offset));
        hold_beat_and_align(prim, 1, start);
        read_at = start + 4;
        reset_at = read_at - offset;
        rst_from = reset_at;
        rst_to = reset_at + 3;

        // axi_aresetn changes only after a clk_axi edge, or while rst_n holds the logic
        if (with_axi) begin
          aresetn_from = reset_at + (offset % 2 != 0 ? 0 : 1);
          aresetn_to = aresetn_from + 1;
        end
        while (cycle < start)
          @(posedge clk);
        for (int k = 0; k < 3; k++)
          ids[k] = axi_queue_read(REG_STATUS);

        // Check the read before the reset, then the two after it
        for (int k = 0; k < 3; k++) begin
          axi_wait_read(ids[k], data, resp);
          if (k == 0) begin
            if (read_edge.exists(ids[k]) && read_edge[ids[k]] != read_at)
              fail($sformatf("bench fault: read taken at cycle %0d, planned for %0d", read_edge[ids[k]], read_at));
            if (resp == RESP_ABANDONED) begin
              if (!with_axi || read_at + 2 <= aresetn_from)
                fail($sformatf("STATUS read on the edge of cycle %0d abandoned without axi_aresetn", read_at));
              $display("[%0d] held: read planned for the edge of cycle %0d abandoned by axi_aresetn from cycle %0d", cycle,
                       read_at, aresetn_from);
            end else if (data[27] != 1'b1) begin
              fail($sformatf("rst_n first sampled low at edge %0d, beat held: STATUS read on the edge of cycle %0d has bit 27 low",
                             reset_at, read_at));
            end
          end else begin
            if (resp != RESP_OKAY || data[27] != 1'b0)
              fail($sformatf("STATUS read %0d after rst_n at edge %0d, taken at cycle %0d: response %b bit 27 %0d",
                             k, reset_at, read_edge.exists(ids[k]) ? read_edge[ids[k]] : -1, resp, data[27]));
          end
        end
        $display("[%0d] held: rst_n at edge %0d, reads taken at cycles %0d, %0d and %0d", cycle, reset_at,
                 read_edge.exists(ids[0]) ? read_edge[ids[0]] : -1, read_edge[ids[1]], read_edge[ids[2]]);

        // A record held back after the reset sets the bit again
        push_full_groups(prim + 24'h80, 1);
        wait_intake_done();
        wait_cycles(LATENCY_LIMIT + 6);
        read_held(read_at, value);
        if (!value)
          fail($sformatf("STATUS read on the edge of cycle %0d has bit 27 low with a beat held after the reset", read_at));
        disp_percent = 100;
        wait_model_idle();
      end
    endtask

    // rst_n first sampled low two cycles before a STATUS read, with dispatch
    // ready only in the cycle before the read. The next beat is held only in
    // the read's own cycle, which ends on the edge at which the reset acts.
    task case_reset_new_beat();
      bit [23:0] prim;
      int start;
      int read_at;
      int reset_at;
      int id;
      bit [31:0] data;
      bit [1:0] resp;
      prim = begin_held("rst_n two cycles before a STATUS read, a new beat held only in the read's cycle");
      hold_beat_and_align(prim, 4, start);
      read_at = start + 4;
      reset_at = read_at - 2;
      rst_from = reset_at;
      rst_to = reset_at + 3;
      ready_rule = READY_WINDOW;
      ready_from = reset_at + 1;
      ready_to = reset_at + 1;
      while (cycle < start)
        @(posedge clk);
      id = axi_queue_read(REG_STATUS);
      axi_wait_read(id, data, resp);
      if (!(hist_offered[read_at - 1] && hist_offered[read_at] && !hist_held[read_at - 1]))
        fail($sformatf("bench fault: beat offered %0d %0d and held %0d in cycles %0d and %0d", hist_offered[read_at - 1],
                       hist_offered[read_at], hist_held[read_at - 1], read_at - 1, read_at));
      if (resp != RESP_OKAY || data[27] != 1'b0)
        fail($sformatf("rst_n first sampled low at edge %0d, beat held only in cycle %0d: STATUS read at %0d answered %b with bit 27 %0d",
                       reset_at, read_at, read_edge[id], resp, data[27]));
      else
        $display("[%0d] held: read on the edge at which the reset acts has bit 27 low", cycle);
      ready_rule = READY_RANDOM;
      disp_percent = 100;
      wait_model_idle();
    endtask

    // Scan shift of 100 cycles with both resets asserted and a beat held, then
    // both resets held for their minimum lengths and functional operation
    task case_scan();
      bit [23:0] prim;
      int start;
      int read_at;
      bit value;
      int occupancy;
      bit intake_held;
      bit merge_waiting;
      prim = begin_held("scan shift with both resets asserted, then functional operation");
      hold_beat_and_align(prim, 1, start);
      rst_from = start - 1;
      rst_to = HISTORY;
      aresetn_from = start - 1;
      aresetn_to = HISTORY;
      scan_from = start + RESET_STAGES + 2;
      scan_to = scan_from + 99;
      rst_to = scan_to + 4;
      aresetn_to = scan_to + 2;
      while (cycle <= rst_to + RESET_STAGES || axi_release_edges < 2)
        @(posedge clk);
      $display("[%0d] held: scan_en high in cycles %0d to %0d, resets released after cycles %0d and %0d", cycle,
               scan_from, scan_to, aresetn_to, rst_to);

      // Expect reset values, then a held beat and an idle port
      expect_read(REG_CTRL, 32'h1);
      expect_read(REG_DEPTH_TOL, 32'h0);
      expect_read(REG_IDLE_TIMEOUT, 32'h0);
      read_status(occupancy, intake_held, merge_waiting);
      if (occupancy != 0 || intake_held || merge_waiting || !status_pipe_empty || status_dispatch_held)
        fail($sformatf("STATUS after scan shift and reset: occupancy %0d held %0d waiting %0d pipe_empty %0d dispatch_held %0d",
                       occupancy, intake_held, merge_waiting, status_pipe_empty, status_dispatch_held));
      axi_write(REG_SNAPSHOT, 32'h1);
      for (bit [11:0] a = REG_QUADS_IN; a <= REG_DISPATCH_STALLS; a += 12'h4)
        expect_read(a, 32'h0);
      push_full_groups(prim + 24'h80, 2);
      wait_intake_done();
      wait_cycles(LATENCY_LIMIT + 6);
      read_held(read_at, value);
      if (!value)
        fail($sformatf("STATUS read on the edge of cycle %0d has bit 27 low with a beat held after scan shift", read_at));
      disp_percent = 100;
      wait_model_idle();
      read_held(read_at, value);
      if (value)
        fail($sformatf("STATUS read on the edge of cycle %0d has bit 27 high with nothing offered after scan shift", read_at));
      scan_from = -100;
      scan_to = -100;
    endtask

    task test_held();
      expect_merges = 0;
      exact_bank_stalls = 0;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      case_idle();
      case_single_hold();
      case_phase_ready(1'b1);
      case_phase_ready(1'b0);
      case_long_hold();
      case_alternating();
      case_reset(1'b0);
      case_reset(1'b1);
      case_reset_new_beat();
      case_scan();
      case_idle();
      finish_test();
    endtask

  endclass

  fmu_tb_held_runs held_runs;

  task start_held_test();
    held_runs = new();
    held_runs.test_held();
  endtask
