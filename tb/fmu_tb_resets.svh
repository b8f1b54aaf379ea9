// AXI4-Lite reset runs

  class fmu_tb_reset_runs extends fmu_tb_held_runs;

    function new();
      super.new();
      case_prim = 24'h580000;
    endfunction

    function void begin_reset_case(string name);
      $display("[%0d] resets: %s", cycle, name);
    endfunction

    // Write every configuration register away from its reset value
    task write_config();
      axi_write(REG_CTRL, 32'h0);
      axi_write(REG_DEPTH_TOL, 32'h1357);
      axi_write(REG_IDLE_TIMEOUT, 32'h0200);
    endtask

    // Queue a read of DEPTH_TOL in the last cycle before release, so that it
    // is the first access after it, and check its answer
    task first_access(int release_cycle, bit [31:0] expected, string what);
      int id;
      bit [31:0] data;
      bit [1:0] resp;
      while (cycle < release_cycle - 1)
        @(posedge clk);
      id = axi_queue_read(REG_DEPTH_TOL);
      axi_wait_read(id, data, resp);
      if (resp != RESP_OKAY || data != expected)
        fail($sformatf("%s: first read after release answered %08h %b, expected %08h OKAY", what, data, resp, expected));
      else
        $display("[%0d] resets: first read after release taken on the edge of cycle %0d, %0d cycles after release",
                 cycle, read_edge[id], read_edge[id] - release_cycle);
    endtask

    // Arm a reset on the next handshake of a channel and start the transfer.
    // A response channel gets its transfer first and the handshake once the
    // response waits.
    task start_on_handshake(int channel, int kind, bit [11:0] addr, bit [31:0] value, output int id);
      trigger_cycle = -1;
      trigger_kind = kind;
      case (channel)
        CHANNEL_WRITE: begin
          trigger_channel = channel;
          id = axi_queue_write(addr, value);
        end
        CHANNEL_READ: begin
          trigger_channel = channel;
          id = axi_queue_read(addr);
        end
        CHANNEL_RESPONSE: begin
          hold_bready = 1;
          id = axi_queue_write(addr, value);
          while (!(write_state == 2 && b_pending))
            @(posedge clk);
          trigger_channel = channel;
          hold_bready = 0;
        end
        default: begin
          hold_rready = 1;
          id = axi_queue_read(addr);
          while (!(read_state == 2 && r_pending))
            @(posedge clk);
          trigger_channel = channel;
          hold_rready = 0;
        end
      endcase
      while (trigger_cycle < 0 && trigger_channel != 0)
        @(posedge clk);
    endtask

    function string channel_name(int channel);
      case (channel)
        CHANNEL_WRITE: return "write address and data";
        CHANNEL_RESPONSE: return "write response";
        CHANNEL_READ: return "read address";
        default: return "read data";
      endcase
    endfunction

    // Check the transfer's own answer
    task check_answer(int channel, int id, bit [1:0] expected, bit [31:0] data_expected, string what);
      bit [31:0] data;
      bit [1:0] resp;
      if (channel == CHANNEL_WRITE || channel == CHANNEL_RESPONSE) begin
        axi_wait_write(id, resp);
        data = data_expected;
      end else begin
        axi_wait_read(id, data, resp);
      end
      if (resp != expected || (expected == RESP_OKAY && data != data_expected))
        fail($sformatf("%s: transfer answered %b %08h, expected %b %08h", what, resp, data, expected, data_expected));
    endtask

    // A transfer whose handshake falls on the first clk_axi edge that samples
    // axi_aresetn low. That edge follows the middle of a period with
    // axi_aresetn alone, or is the last clk_axi edge of an rst_n that was
    // first sampled low one core edge earlier (at_edge). Kind 1 writes
    // SNAPSHOT and kind 2 a flush instead of DEPTH_TOL.
    task edge_handshake(int channel, bit at_edge, int kind);
      string what;
      int id;
      int release_cycle;
      bit [4:0] bits;
      bit [31:0] quads_before;
      bit [23:0] prim;
      bit [11:0] addr;
      bit [31:0] value;
      what = at_edge ? "axi_aresetn first sampled at the clk_axi edge" : "axi_aresetn in mid-period";
      what = {what, " on a ", channel_name(channel), " handshake"};
      if (kind == 1)
        what = {what, " of SNAPSHOT"};
      if (kind == 2)
        what = {what, " of a flush"};
      begin_reset_case(what);
      write_config();
      addr = REG_DEPTH_TOL;
      value = 32'h0000_2468;

      // Count quads under a first snapshot
      if (kind == 1) begin
        push_full_groups(case_prim, 2);
        case_prim = case_prim + 24'h10;
        drain();
        axi_write(REG_SNAPSHOT, 32'h1);
        axi_read(REG_QUADS_IN, quads_before);
        push_full_groups(case_prim, 1);
        case_prim = case_prim + 24'h10;
        drain();
        addr = REG_SNAPSHOT;
        value = 32'h3;
      end

      // Open a slot behind a held record
      if (kind == 2) begin
        prim = begin_case("slot open for a flush that axi_aresetn abandons");
        hold_dispatch(prim - 24'd2);
        clear_stage();
        stage[1] = make_quad(1'b0, 6, 6, 16'h0F0F, 24'h200000, 24'h200000, prim, rand_key());
        push_group(0);
        wait_intake_done();
        wait_cycles(12);
        addr = REG_CTRL;
        value = flush_value(1'b1);
      end

      // Reset on the handshake
      wait_axi_idle_edge();
      start_on_handshake(channel, at_edge ? TRIGGER_AXI_AT_EDGE : TRIGGER_AXI, addr, value, id);
      wait_cycles(2);
      bits = channel == CHANNEL_WRITE ? 5'b11000 : channel == CHANNEL_RESPONSE ? 5'b00100
           : channel == CHANNEL_READ ? 5'b00010 : 5'b00001;
      if (reset_edge_cycle != trigger_cycle + 1 || reset_edge_handshakes != bits)
        fail($sformatf("bench fault: %s: reset taken at %0d with handshakes %b, planned at %0d with %b", what,
                       reset_edge_cycle, reset_edge_handshakes, trigger_cycle + 1, bits));
      release_cycle = at_edge ? rst_to + 1 : aresetn_to + 1;

      // Expect the transfer abandoned and the registers at reset values
      first_access(release_cycle, 32'h0, what);
      check_answer(channel, id, RESP_ABANDONED, 32'h0, what);
      check_config_kept(1);

      // Expect neither copy nor clear from the SNAPSHOT write
      if (kind == 1) begin
        expect_read(REG_QUADS_IN, quads_before);
        axi_write(REG_SNAPSHOT, 32'h1);
        expect_read(REG_QUADS_IN, snap_nonempty_quads);
        if (snap_nonempty_quads <= quads_before)
          fail($sformatf("%s: bench fault, no quad counted after the first snapshot", what));
      end

      // Expect the slot still open after the flush write
      if (kind == 2) begin
        release_and_wait(40);
        expect_closed(prim, 1'b0, 6, 6, 1'b0, what);
        drain();
      end
    endtask

    task test_edge();
      for (int at_edge = 0; at_edge < 2; at_edge++)
        for (int channel = CHANNEL_WRITE; channel <= CHANNEL_READ_DATA; channel++)
          edge_handshake(channel, at_edge, 0);
      edge_handshake(CHANNEL_WRITE, 1'b0, 1);
      edge_handshake(CHANNEL_WRITE, 1'b0, 2);
      finish_test();
    endtask

    // rst_n with a transfer offered in a channel: first sampled low one core
    // edge before its handshake, which then falls on the last clk_axi edge,
    // or at the handshake's own edge (at_edge), which leaves the last clk_axi
    // edge to the next step of the transfer. Either way the transfer ends with
    // its own response.
    task core_handshake(int channel, bit at_edge);
      string what;
      int id;
      bit [31:0] value;
      bit [31:0] expected;
      int release_cycle;
      what = at_edge ? "rst_n first sampled low at the edge of a " : "rst_n first sampled low one core edge before a ";
      what = {what, channel_name(channel), " handshake"};
      begin_reset_case(what);
      value = 32'h0000_0A00 + 32'(16 * channel + at_edge);
      axi_write(REG_DEPTH_TOL, 32'h0000_1357);
      wait_axi_idle_edge();
      start_on_handshake(channel, at_edge ? TRIGGER_CORE_AT : TRIGGER_CORE_BEFORE, REG_DEPTH_TOL, value, id);
      release_cycle = rst_to + 1;
      expected = channel == CHANNEL_WRITE || channel == CHANNEL_RESPONSE ? value : 32'h0000_1357;

      // Check the transfer's own response, then the register
      check_answer(channel, id, RESP_OKAY, 32'h0000_1357, what);
      first_access(release_cycle, expected, what);
      if (channel == CHANNEL_WRITE && write_edge[id] != trigger_cycle + 1)
        fail($sformatf("bench fault: %s: write taken at %0d, planned at %0d", what, write_edge[id], trigger_cycle + 1));
      if (channel == CHANNEL_READ && read_edge[id] != trigger_cycle + 1)
        fail($sformatf("bench fault: %s: read taken at %0d, planned at %0d", what, read_edge[id], trigger_cycle + 1));
    endtask

    task test_core_edge();
      for (int at_edge = 0; at_edge < 2; at_edge++)
        for (int channel = CHANNEL_WRITE; channel <= CHANNEL_READ_DATA; channel++)
          core_handshake(channel, at_edge);
      finish_test();
    endtask

    // axi_aresetn low at exactly two consecutive core edges inside rst_n,
    // from core edge L + offset, where rst_n is first sampled low at L and
    // the next cycle has clk_axi phase `phase`. A write response waits
    // through the reset when `waiting` is set.
    task inside_core(int length, int offset, bit phase, bit waiting);
      string what;
      int id;
      int first;
      int release_cycle;
      what = $sformatf("axi_aresetn at edges L + %0d and L + %0d of a %0d-cycle rst_n, phase %0d", offset, offset + 1,
                       length, phase);
      if (waiting)
        what = {what, ", write response waiting"};
      begin_reset_case(what);
      write_config();
      if (waiting) begin
        hold_bready = 1;
        id = axi_queue_write(REG_DEPTH_TOL, 32'h0000_0777);
        while (!(write_state == 2 && b_pending))
          @(posedge clk);
      end
      wait_next_phase(phase);
      first = cycle + 1;
      rst_from = first;
      rst_to = first + length - 1;
      aresetn_from = first + offset;
      aresetn_to = first + offset + 1;
      release_cycle = rst_to + 1;
      first_access(release_cycle, 32'h0, what);
      hold_bready = 0;
      if (waiting)
        check_answer(CHANNEL_RESPONSE, id, RESP_ABANDONED, 32'h0, what);
      check_config_kept(1);
    endtask

    task test_inside();
      for (int phase = 0; phase < 2; phase++) begin
        inside_core(9, 3, phase, 1'b0);
        inside_core(9, 4, phase, 1'b0);
        inside_core(9, 6, phase, 1'b0);
        inside_core(9, 7, phase, 1'b1);
        inside_core(4, 0, phase, 1'b0);
        inside_core(4, 2, phase, 1'b1);
        inside_core(26, 2 + phase, phase, 1'b1);
      end
      finish_test();
    endtask

    // axi_aresetn falling inside rst_n at core edge E - 1 or E, so that at
    // most one edge with rst_n low samples it, and still low at the first
    // clk_axi edge after release (E + 3)
    task late_release(int offset);
      string what;
      int first;
      int release_edge;
      what = $sformatf("axi_aresetn from edge E + (%0d) to E + 3 of rst_n", offset);
      begin_reset_case(what);
      write_config();
      wait_next_phase(offset < 0 ? 1'b1 : 1'b0);
      first = cycle + 1;
      rst_from = first;
      rst_to = first + 5;
      release_edge = rst_to + 1;
      aresetn_from = release_edge + offset;
      aresetn_to = release_edge + 3;
      first_access(aresetn_to + 1, 32'h0, what);
      check_config_kept(1);
    endtask

    // A pulse that ends between E and E + 2 has no defined effect. It meets
    // reset values and an idle port, so nothing is judged from it.
    task undefined_pulse();
      int first;
      int id;
      bit [31:0] data;
      bit [1:0] resp;
      begin_reset_case("axi_aresetn from E - 1 to E + 1 of rst_n, outcome not checked");
      axi_write(REG_CTRL, 32'h1);
      axi_write(REG_DEPTH_TOL, 32'h0);
      axi_write(REG_IDLE_TIMEOUT, 32'h0);
      wait_axi_idle_edge();
      first = cycle + 1;
      rst_from = first;
      rst_to = first + 5;
      aresetn_from = rst_to;
      aresetn_to = rst_to + 2;
      wait_cycles(20);
      id = axi_queue_read(REG_DEPTH_TOL);
      axi_wait_read(id, data, resp);
      $display("[%0d] resets: read after the pulse answered %08h %b", cycle, data, resp);
    endtask

    task test_late();
      late_release(-1);
      late_release(0);
      undefined_pulse();
      finish_test();
    endtask

    // axi_aresetn at its minimum of one clk_axi period while clk_axi runs,
    // with a write response waiting, in an idle period and in the first
    // period in which it may change after rst_n (E + 4)
    task running_minimum(bit after_core);
      string what;
      int id;
      int first;
      if (after_core)
        what = "axi_aresetn for one clk_axi period from E + 4 of rst_n";
      else
        what = "axi_aresetn for one clk_axi period, write response waiting";
      begin_reset_case(what);
      write_config();
      if (after_core) begin
        wait_axi_idle_edge();
        first = cycle + 1;
        rst_from = first;
        rst_to = first + 3;
        while (cycle < rst_to + 3)
          @(posedge clk);
        aresetn_from = rst_to + 5;
        aresetn_to = rst_to + 6;
      end else begin
        hold_bready = 1;
        id = axi_queue_write(REG_DEPTH_TOL, 32'h0000_0777);
        while (!(write_state == 2 && b_pending))
          @(posedge clk);
        wait_next_phase(1'b0);
        aresetn_from = cycle + 1;
        aresetn_to = cycle + 2;
      end
      first_access(aresetn_to + 1, 32'h0, what);
      hold_bready = 0;
      if (!after_core)
        check_answer(CHANNEL_RESPONSE, id, RESP_ABANDONED, 32'h0, what);
      check_config_kept(1);
    endtask

    task test_minimum();
      running_minimum(1'b0);
      running_minimum(1'b1);
      finish_test();
    endtask

  endclass

  fmu_tb_reset_runs reset_runs;

  task start_reset_test(string name);
    reset_runs = new();
    case (name)
      "resets_edge": reset_runs.test_edge();
      "resets_core_edge": reset_runs.test_core_edge();
      "resets_inside": reset_runs.test_inside();
      "resets_late": reset_runs.test_late();
      "resets_minimum": reset_runs.test_minimum();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
