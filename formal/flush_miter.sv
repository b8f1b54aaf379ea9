// Flush request miter

module flush_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rast_valid,
  input  logic [639:0] rast_data,
  input  logic         disp_ready,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_rready,
  input  logic [7:0]   scan_in
);

  logic [2:0] cycle = '0;
  logic [1:0] rst_history = '0;
  logic [2:0] low_edges = 3'd2;

  // Count cycles and follow the block reset
  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    rst_history <= {rst_history[0], u_original.rst};
    if (rst_n) begin
      low_edges <= 3'd0;
    end else if (low_edges != 3'd4) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  // Hold rst_n low at power-up
  always_comb begin
    if (cycle < 3'd4) begin
      assume (!rst_n);
    end
  end

  // Start with the block reset acting
  // The two reset flops are taken as asserted at power-up, as after rst_n has been
  // low for two edges. What the blocks do before the reset reaches them is not compared.
  always_comb begin
    if (cycle == 3'd0) begin
      assume (u_original.rst && u_original.u_reset.reset_meta);
    end
  end

`ifdef RESET_LENGTH_RULE
  // Keep every rst_n pulse at its minimum length
  // Interface, section Resets: rst_n lasts at least 4 core cycles, and a shorter
  // reset has no defined effect. low_edges starts at 2 for the two edges that the
  // power-up state stands for.
  always_comb begin
    if ((low_edges != 3'd0) && (low_edges != 3'd4)) begin
      assume (!rst_n);
    end
  end
`endif

`ifdef POWER_UP_RULE
  // Hold axi_aresetn low with rst_n at power-up
  // Interface, section Resets: both resets are low at power-up, for at least two
  // core edges at which both are sampled low.
  always_comb begin
    if (cycle < 3'd2) begin
      assume (!axi_aresetn);
    end
  end
`endif

  // Both blocks on the same inputs
  logic         original_rast_ready;
  logic         original_disp_valid;
  logic [511:0] original_disp_data;
  logic         original_axi_awready;
  logic         original_axi_wready;
  logic         original_axi_bvalid;
  logic [1:0]   original_axi_bresp;
  logic         original_axi_arready;
  logic         original_axi_rvalid;
  logic [31:0]  original_axi_rdata;
  logic [1:0]   original_axi_rresp;
  logic         original_axi_phase;
  logic [7:0]   original_scan_out;

  logic         mutant_rast_ready;
  logic         mutant_disp_valid;
  logic [511:0] mutant_disp_data;
  logic         mutant_axi_awready;
  logic         mutant_axi_wready;
  logic         mutant_axi_bvalid;
  logic [1:0]   mutant_axi_bresp;
  logic         mutant_axi_arready;
  logic         mutant_axi_rvalid;
  logic [31:0]  mutant_axi_rdata;
  logic [1:0]   mutant_axi_rresp;
  logic         mutant_axi_phase;
  logic [7:0]   mutant_scan_out;

  fmu u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_ready  (original_rast_ready),
    .rast_data   (rast_data),
    .disp_valid  (original_disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (original_disp_data),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (original_axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (original_axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (original_axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (original_axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (original_axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (original_axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (original_axi_rdata),
    .axi_rresp   (original_axi_rresp),
    .axi_phase   (original_axi_phase),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (original_scan_out)
  );

  mutant_fmu u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_ready  (mutant_rast_ready),
    .rast_data   (rast_data),
    .disp_valid  (mutant_disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (mutant_disp_data),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (mutant_axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (mutant_axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (mutant_axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (mutant_axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (mutant_axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (mutant_axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (mutant_axi_rdata),
    .axi_rresp   (mutant_axi_rresp),
    .axi_phase   (mutant_axi_phase),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (mutant_scan_out)
  );

  // Tie the macro words of the two copies
  // Both copies start from one power-up state, so each macro holds the same words
  // for as long as every earlier write to it has been the same. A read of one
  // address on one edge then returns one word in both.
  logic [3:0]      scoreboard_same = '1;
  logic [3:0]      scoreboard_read = '0;
  logic [3:0][1:0] pending_same = '1;
  logic [3:0][1:0] pending_read = '0;

  for (genvar b = 0; b < 4; b++) begin : g_scoreboard_tie
    always_ff @(posedge clk) begin
      if ((u_original.u_pipe.bank_write_enable[b] != u_mutant.u_pipe.bank_write_enable[b]) ||
          (u_original.u_pipe.history_index[0][b] != u_mutant.u_pipe.history_index[0][b]) ||
          (u_original.u_pipe.history_entry[0][b] != u_mutant.u_pipe.history_entry[0][b])) begin
        scoreboard_same[b] <= 1'b0;
      end
      scoreboard_read[b] <= scoreboard_same[b] && u_original.u_pipe.read_enable[b] && u_mutant.u_pipe.read_enable[b] &&
                            (u_original.u_pipe.read_address[b] == u_mutant.u_pipe.read_address[b]);
    end

    always_comb begin
      if (scoreboard_read[b]) begin
        assume (u_original.u_pipe.read_data[b] == u_mutant.u_pipe.read_data[b]);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_tie
    for (genvar s = 0; s < 2; s++) begin : g_side_tie
      always_ff @(posedge clk) begin
        if ((u_original.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_enable != u_mutant.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_enable) ||
            (u_original.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_address != u_mutant.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_address) ||
            (u_original.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_data != u_mutant.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_data) ||
            (u_original.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_mask != u_mutant.u_pending.g_pair[p].g_side[s].u_bank.u_ram.write_mask)) begin
          pending_same[p][s] <= 1'b0;
        end
        pending_read[p][s] <= pending_same[p][s] &&
                              u_original.u_pending.g_pair[p].g_side[s].u_bank.u_ram.read_enable &&
                              u_mutant.u_pending.g_pair[p].g_side[s].u_bank.u_ram.read_enable &&
                              (u_original.u_pending.g_pair[p].g_side[s].u_bank.u_ram.read_address ==
                               u_mutant.u_pending.g_pair[p].g_side[s].u_bank.u_ram.read_address);
      end

      always_comb begin
        if (pending_read[p][s]) begin
          assume (u_original.u_pending.g_pair[p].g_side[s].u_bank.u_ram.read_data ==
                  u_mutant.u_pending.g_pair[p].g_side[s].u_bank.u_ram.read_data);
        end
      end
    end
  end

  // Start both copies from one power-up state
  `include "power_up.svh"

  // Compare the outputs
  always_comb begin
    assert (original_rast_ready == mutant_rast_ready);
    assert (original_disp_valid == mutant_disp_valid);
    assert (original_disp_data == mutant_disp_data);
    assert (original_axi_awready == mutant_axi_awready);
    assert (original_axi_wready == mutant_axi_wready);
    assert (original_axi_bvalid == mutant_axi_bvalid);
    assert (original_axi_bresp == mutant_axi_bresp);
    assert (original_axi_arready == mutant_axi_arready);
    assert (original_axi_rvalid == mutant_axi_rvalid);
    assert (original_axi_rdata == mutant_axi_rdata);
    assert (original_axi_rresp == mutant_axi_rresp);
    assert (original_axi_phase == mutant_axi_phase);
    assert (original_scan_out == mutant_scan_out);
  end

`ifdef STATE_CHECKS
  // Compare the state
  // Every flop pair is equal except the waiting flush, which the mutant may set
  // in the second cycle after a block reset edge, when no slot is open.
  always_comb begin
    assert (scoreboard_same == '1);
    assert (pending_same == '1);
    if (rst_history[1] && !rst_history[0]) begin
      assert (u_mutant.u_pipe.u_slot_table.flush_waiting || !u_original.u_pipe.u_slot_table.flush_waiting);
    end else begin
      assert (u_mutant.u_pipe.u_slot_table.flush_waiting == u_original.u_pipe.u_slot_table.flush_waiting);
    end
  end

  `include "state.svh"

  // Follow the clock divider
  // axi_phase and the gate enable load the same value, and the clock stops in
  // the cycle after every cycle of rst.
  always_comb begin
    if (cycle != 3'd0) begin
      assert (u_original.axi_phase == u_original.u_clock_div.gate_enable);
    end
    if (rst_history[0]) begin
      assert (!u_original.axi_phase);
    end
  end

  // Follow the length of the block reset
  always_comb begin
    assert (low_edges <= 3'd4);
    assert (u_original.u_reset.reset_meta == (low_edges != 3'd0));
    if (low_edges >= 3'd2) begin
      assert (u_original.rst);
    end
    if (u_original.rst && !rst_history[0]) begin
      assert (u_original.u_reset.reset_meta);
    end
  end

  // Show that axi_hold meets a low axi_phase only in or just after rst
  always_comb begin
    if (u_original.axi_hold && !u_original.axi_phase) begin
      assert (u_original.rst || rst_history[0]);
    end
  end

  // Follow the AXI4-Lite reset taken at power-up
  always_comb begin
    if (cycle < 3'd5) begin
      assert (u_original.rst && u_original.u_reset.reset_meta);
    end
    if (cycle == 3'd1) begin
      assert (!u_original.u_reset.aresetn_sync_meta);
    end
    if (cycle == 3'd2) begin
      assert (!u_original.u_reset.aresetn_sync);
    end
  end

  // Show that no read is taken from the reset until the first clk_axi edge after it
  // The read ready flop is closed from the first stage of the block reset, or a
  // pending AXI4-Lite reset clears the read on that edge. At power-up the flop
  // holds its power-up value, which only the pending reset covers.
  always_comb begin
    if (cycle >= 3'd3) begin
      if ((u_original.rst && !u_original.axi_phase) || rst_history[0] || (rst_history == 2'b10)) begin
        assert (!u_original.u_axi.read_ready || u_original.u_reset.axi_reset_pending);
      end
    end
  end

  // Show that the extra flush meets an empty pipeline and a held AXI side
  always_comb begin
    if (rst_history != 2'b00) begin
      assert (u_original.u_pipe.u_slot_table.open == '0);
      assert (!u_original.u_pipe.merge_live);
      assert (!u_original.u_pipe.u_slot_table.flush_waiting);
      assert (u_original.axi_hold);
      for (int i = 0; i < 2; i++) begin
        assert (!u_original.u_pipe.merge_quad[i].valid);
        assert (!u_original.u_pipe.u_readback.read_quad[i].valid);
      end
    end
    if (rst_history[0]) begin
      for (int i = 0; i < 2; i++) begin
        assert (!u_original.u_pipe.route_quad[i].valid);
      end
    end
  end
`endif

endmodule
