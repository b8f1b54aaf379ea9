// Write queue runs

  class fmu_tb_queue_runs extends fmu_tb_runs;

    // Rows of open slots, 16 quads a row
    localparam int QUEUE_ROWS = 10;

    function new();
      super.new();
    endfunction

    // Read RING_STALLS through a snapshot
    task read_ring_stalls(output bit [31:0] value);
      axi_write(REG_SNAPSHOT, 32'h1);
      axi_read(REG_RING_STALLS, value);
    endtask

    // Fill every pending-buffer write queue to its nearly-full level.
    // Quads j, j + 8, j + 16 and j + 24 of the first primitive take slots with
    // equal bits 2:0, and so one macro. The merges into them allocate nothing,
    // so the queue takes two merges a cycle and drains one.
    task fill_write_queues(bit [23:0] prim);
      bit [60:0] key;
      bit [31:0] stalls_before;
      bit [31:0] stalls_after;
      int offsets[GROUP_LANES];
      int lane;
      int j;
      key = rand_key();
      offsets = '{0, 16, 8, 24};
      wait_model_idle();
      read_ring_stalls(stalls_before);

      // Open one slot at each position of the first rows, behind a full quad
      // that keeps the first of them from meeting an empty ring
      clear_stage();
      stage[0] = make_quad(1'b0, 15, 15, 16'hFFFF, 24'h200000, 24'h200000, prim, key);
      lane = 1;
      for (j = 0; j < 16 * QUEUE_ROWS; j++) begin
        stage[lane] = make_quad(1'b0, j % 16, j / 16, 16'h000F, 24'h200000, 24'h200000, prim, key);
        lane++;
        if (lane == GROUP_LANES) begin
          push_group(0);
          lane = 0;
        end
      end
      if (lane > 0)
        push_group(0);

      // Merge into them one macro after the other, j and j + 16 in one run
      for (int residue = 0; residue < 8; residue++) begin
        for (int group = 0; group < QUEUE_ROWS / 2; group++) begin
          clear_stage();
          for (lane = 0; lane < GROUP_LANES; lane++) begin
            j = residue + 32 * group + offsets[lane];
            stage[lane] = make_quad(1'b0, j % 16, j / 16, 16'h00F0, 24'h200000, 24'h200000, prim + 24'd1, key);
            expect_merged[record_key(prim, 1'b0, j % 16, j / 16)] = 1;
          end
          push_group(0);
        end
      end
      wait_intake_done();
      wait_cycles(20);

      // Require that the merge stage waited on a queue
      // The ring holds fewer than 170 slots, so it never waits on the ring here.
      read_ring_stalls(stalls_after);
      $display("[%0d] write queues: %0d merges in runs of two into one macro, merge stage waited %0d cycles",
               cycle, 16 * QUEUE_ROWS, stalls_after - stalls_before);
      if (stalls_after == stalls_before)
        fail("merge stage never waited on a full write queue");
      drain();
    endtask

    task test_write_queue();
      expect_merges = 1;
      exact_bank_stalls = 1;
      ring_stall_rule = 0;
      disp_percent = 100;
      set_config(1'b1, 16'd0, 16'd0);
      fill_write_queues(24'h500000);
      finish_test();
    endtask

  endclass

  fmu_tb_queue_runs queue_runs;

  task start_write_queue_test();
    queue_runs = new();
    queue_runs.test_write_queue();
  endtask
