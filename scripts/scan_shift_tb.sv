// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_aresetn;
  logic         scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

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

  // Functional inputs stay at zero, so the macros are never enabled from outside
  fmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (1'b0),
    .rast_ready  (rast_ready),
    .rast_data   (640'b0),
    .disp_valid  (disp_valid),
    .disp_ready  (1'b0),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int expected_length [CHAINS];
  int longest;
  int flush_cycles;
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int failures;
  string reset_level;

  // Return the bit that chain gets in cycle
  function automatic logic pattern_bit(int chain, int cycle, int flush, ref logic [31:0] lfsr);
    int t;
    t = cycle - flush;
    if (t < 0) begin
      return 1'b0;
    end
    if (t < flush) begin
      return (t == 3 * chain) ? 1'b1 : 1'b0;
    end
    t = t - flush;
    if (t < flush / 2) begin
      return ((t + chain) % 2) == 1;
    end
    if (t < 2 * flush) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      return lfsr[0];
    end
    return 1'b0;
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];

    // Read the expected chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "Scan shift: no expected length for chain %0d", chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (!$value$plusargs("reset=%s", reset_level)) begin
      reset_level = "1";
    end

    // Build the stimulus: flush, a walking one staggered by chain, alternating bits, random bits, flush
    flush_cycles = longest + 32;
    cycles = 4 * flush_cycles;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern_bit(chain, cycle, flush_cycles, lfsr[chain]);
      end
    end

    // Hold shift mode with both resets at one fixed level
    rst_n = (reset_level == "0") ? 1'b0 : 1'b1;
    axi_aresetn = rst_n;
    scan_en = 1'b1;
    scan_in = '0;
    $display("Scan shift: %0d chains, longest %0d flops, %0d shift cycles, resets held at %s",
             CHAINS, longest, cycles, reset_level);

    // Shift: sample scan_out, then drive scan_in, both on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      if (cycle % flush_cycles == 0) begin
        $display("Scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Judge each chain: length from the walking one, parity from the flush, then every bit in order
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic parity;
      int inject;
      int length;
      int wrong;
      int unknown;
      int first_wrong;

      parity = seen[flush_cycles][chain];
      inject = flush_cycles + 3 * chain;
      length = -1;
      for (int cycle = inject + 1; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== parity) begin
          length = cycle - inject;
          break;
        end
      end

      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      if (length > 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          if ($isunknown(seen[cycle][chain])) begin
            unknown++;
          end
          if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ parity)) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = cycle;
            end
          end
        end
      end

      if ($isunknown(parity)) begin
        $display("Scan shift: chain %0d FAIL, scan_out still unknown after %0d flush cycles", chain, flush_cycles);
        failures++;
      end else if (length < 0) begin
        $display("Scan shift: chain %0d FAIL, the walking one never reached scan_out[%0d]", chain, chain);
        failures++;
      end else if (length != expected_length[chain]) begin
        $display("Scan shift: chain %0d FAIL, length %0d, expected %0d", chain, length, expected_length[chain]);
        failures++;
      end else if (parity !== 1'(length % 2)) begin
        $display("Scan shift: chain %0d FAIL, length %0d but %s, where %0d inverting flops give %s", chain, length,
                 parity ? "inverted" : "not inverted", length, (length % 2) ? "inverted" : "not inverted");
        failures++;
      end else if (wrong > 0) begin
        $display("Scan shift: chain %0d FAIL, length %0d, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain, length, wrong, cycles - length, unknown, first_wrong);
        failures++;
      end else begin
        $display("Scan shift: chain %0d pass, length %0d, %s, %0d bits in order", chain, length,
                 parity ? "inverted" : "not inverted", cycles - length);
      end
    end

    if (failures == 0) begin
      $display("Scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("Scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
