// Reset X check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD = 2.0;
  localparam int RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int FIRST_EDGE = 1;
  localparam int RESET_LATENCY = 2;
  localparam int IDLE_CYCLES = 20;
  localparam int DRAIN_CYCLES = 40;
  localparam int READY_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         rast_valid = 1'b0;
  logic [639:0] rast_data = '0;
  logic         disp_ready = 1'b1;

  wire          rast_ready;
  wire          disp_valid;
  wire  [511:0] disp_data;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_phase;
  wire  [7:0]   scan_out;

  fmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_data   (rast_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (disp_data),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'b0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'b0),
    .axi_wstrb   (4'b0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'b0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase),
    .scan_en     (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int edge_count = 0;
  int checked = 0;
  int unknown_cycles = 0;
  int beats = 0;
  int groups_sent = 0;
  int groups_lost = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    edge_count++;
  end

  // Build one quad lane
  function automatic logic [159:0] quad(logic [3:0] qx, logic [3:0] qy, logic [15:0] coverage, logic [23:0] prim,
                                        logic tile_end);
    logic [159:0] lane;
    lane = '0;
    lane[0] = 1'b1;
    lane[1] = tile_end;
    lane[6:3] = qx;
    lane[10:7] = qy;
    lane[26:11] = coverage;
    lane[50:27] = 24'h000100;
    lane[74:51] = 24'h000200;
    lane[98:75] = prim;
    lane[159:99] = 61'h0abc;
    return lane;
  endfunction

  // Report every unknown control output in one cycle
  task automatic check_outputs();
    string unknown;
    unknown = "";
    if ($isunknown(rast_ready)) unknown = {unknown, " rast_ready"};
    if ($isunknown(disp_valid)) unknown = {unknown, " disp_valid"};
    if ($isunknown(axi_awready)) unknown = {unknown, " axi_awready"};
    if ($isunknown(axi_wready)) unknown = {unknown, " axi_wready"};
    if ($isunknown(axi_bvalid)) unknown = {unknown, " axi_bvalid"};
    if ($isunknown(axi_arready)) unknown = {unknown, " axi_arready"};
    if ($isunknown(axi_rvalid)) unknown = {unknown, " axi_rvalid"};
    if ($isunknown(axi_phase)) unknown = {unknown, " axi_phase"};
    if (disp_valid !== 1'b1 && disp_data !== '0) unknown = {unknown, " disp_data"};
    if (axi_bvalid !== 1'b1 && $isunknown(axi_bresp)) unknown = {unknown, " axi_bresp"};
    if (axi_rvalid !== 1'b1 && $isunknown(axi_rdata)) unknown = {unknown, " axi_rdata"};
    if (axi_rvalid !== 1'b1 && $isunknown(axi_rresp)) unknown = {unknown, " axi_rresp"};
    checked++;
    if (unknown != "") begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("Reset X check: after edge %0d unknown or not zero:%s", edge_count, unknown);
      end
    end
  endtask

  // Check on every falling edge once the reset latency has passed
  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
      if (disp_valid === 1'b1 && disp_ready) begin
        beats++;
      end
    end
  end

  // Offer one group and wait for it to be taken
  task automatic send_group(logic [639:0] group);
    int waited;
    @(negedge clk);
    rast_valid = 1'b1;
    rast_data = group;
    waited = 0;
    while (rast_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (rast_ready !== 1'b1) begin
      $display("Reset X check: group %0d not taken in %0d cycles", groups_sent, READY_LIMIT);
      groups_lost++;
    end else begin
      @(negedge clk);
      groups_sent++;
    end
    rast_valid = 1'b0;
    rast_data = '0;
  endtask

  initial begin
    $display("Reset X check: both resets low from an unknown start, rst_n for %0d cycles, axi_aresetn for %0d",
             RESET_CYCLES, AXI_RESET_CYCLES);

    // Hold both resets from the first edge, release each after its minimum length
    wait (edge_count == FIRST_EDGE + AXI_RESET_CYCLES - 1);
    @(negedge clk);
    axi_aresetn = 1'b1;
    wait (edge_count == FIRST_EDGE + RESET_LATENCY);
    checking = 1'b1;
    $display("Reset X check: checking outputs from edge %0d", edge_count);
    wait (edge_count == FIRST_EDGE + RESET_CYCLES - 1);
    @(negedge clk);
    rst_n = 1'b1;
    $display("Reset X check: resets released after edge %0d", edge_count);

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("Reset X check: %0d idle cycles done at edge %0d", IDLE_CYCLES, edge_count);

    // A stamp of four quads, a disjoint stamp of the next primitive, then a tile end
    send_group({quad(4'd1, 4'd1, 16'h000f, 24'd1, 1'b0), quad(4'd0, 4'd1, 16'h000f, 24'd1, 1'b0),
                quad(4'd1, 4'd0, 16'h000f, 24'd1, 1'b0), quad(4'd0, 4'd0, 16'h000f, 24'd1, 1'b0)});
    send_group({quad(4'd1, 4'd1, 16'h00f0, 24'd2, 1'b0), quad(4'd0, 4'd1, 16'h00f0, 24'd2, 1'b0),
                quad(4'd1, 4'd0, 16'h00f0, 24'd2, 1'b0), quad(4'd0, 4'd0, 16'h00f0, 24'd2, 1'b0)});
    send_group({quad(4'd3, 4'd3, 16'hffff, 24'd3, 1'b1), quad(4'd2, 4'd3, 16'hffff, 24'd3, 1'b0),
                quad(4'd3, 4'd2, 16'hffff, 24'd3, 1'b0), quad(4'd2, 4'd2, 16'hffff, 24'd3, 1'b0)});
    $display("Reset X check: %0d groups sent by edge %0d", groups_sent, edge_count);

    // Drain
    repeat (DRAIN_CYCLES) @(negedge clk);
    $display("Reset X check: %0d cycles checked, %0d dispatch beats seen", checked, beats);

    if (unknown_cycles > 0 || groups_lost > 0 || beats == 0) begin
      $error("Reset X check: FAIL, %0d of %0d cycles with an unknown control output, %0d groups not taken, %0d dispatch beats",
             unknown_cycles, checked, groups_lost, beats);
    end else begin
      $display("Reset X check: PASS, %0d cycles from edge %0d", checked, FIRST_EDGE + RESET_LATENCY);
    end
    $finish;
  end

endmodule
