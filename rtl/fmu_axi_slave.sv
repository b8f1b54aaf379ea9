// AXI4-Lite register slave
//
// Every output is a clk_axi flop gated by the core-clock flop that closes the
// outputs through the block reset (fmu_reset). That flop changes only at the
// edge after the block reset's second stage is set, after which no clk_axi edge
// comes before release, and at the first clk_axi edge after release, so each
// port path is timed over a whole clk_axi period. axi_aresetn acts at the
// clk_axi edges. A handshake on the first clk_axi edge that samples axi_aresetn
// low is abandoned with every other outstanding transfer.

module fmu_axi_slave (
  input  logic             clk_axi,
  input  logic             axi_aresetn,
  input  logic             axi_reset_pending,
  input  logic             reset_first,
  input  logic             outputs_open,
  output logic             axi_reset,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic             ctrl_write,
  output logic             depth_tol_write,
  output logic             idle_timeout_write,
  output logic [15:0]      write_data,
  output logic [1:0]       write_strobe,
  output logic             snapshot_copy,
  output logic             snapshot_clear,
  output logic             flush_request,

  input  logic             merge_enable,
  input  logic [15:0]      depth_tol,
  input  logic [15:0]      idle_timeout,
  input  logic [8:0]       ring_count,
  input  logic             intake_held,
  input  logic             s3_waiting,
  input  logic             pipe_empty,
  input  logic             dispatch_held,
  input  logic [6:0][31:0] snapshots
);

  localparam logic [9:0] INDEX_CTRL = 10'h000;
  localparam logic [9:0] INDEX_DEPTH_TOL = 10'h001;
  localparam logic [9:0] INDEX_IDLE_TIMEOUT = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_SNAPSHOT = 10'h004;
  localparam logic [9:0] INDEX_COUNTERS = 10'h008;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic       write_ready;
  logic       write_accept;
  logic       write_response_valid;
  logic       write_response_taken;
  logic       write_response_next;
  logic [1:0] write_response;
  logic [9:0] write_index;
  logic       write_aligned;
  logic       write_known;

  logic        read_ready;
  logic        read_accept;
  logic        read_response_valid;
  logic        read_response_taken;
  logic        read_response_next;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  logic [9:0]  read_index;
  logic        read_aligned;
  logic        read_known;
  logic [31:0] read_value;

  logic        release_hold;
  logic [1:0]  release_edges;
  logic        output_open;
  logic        write_response_shown;
  logic        read_response_shown;

  // Reset the AXI4-Lite side from the port at its clk_axi edges, or from a
  // reset that the core took while clk_axi was stopped
  assign axi_reset = ~axi_aresetn | axi_reset_pending;

  // Count clk_axi edges with both resets released
  // The ready and valid outputs open after the second. A reset taken while
  // clk_axi was stopped acts at the first edge after release, which counts.
  assign release_hold = ~axi_aresetn | reset_first;

  always_ff @(posedge clk_axi) begin
    if (release_hold) begin
      release_edges <= 2'd0;
    end else if (axi_reset_pending) begin
      release_edges <= 2'd1;
    end else if (release_edges != 2'd2) begin
      release_edges <= release_edges + 2'd1;
    end
  end

  assign output_open = ~release_hold & ~axi_reset_pending & (release_edges != 2'd0);

  // Drive each output from a flop, closed through the block reset
  // Outside the block reset and its power-up the gate is open wherever a ready
  // or valid flop is high, so the handshakes below take the flops alone.
  assign axi_awready = write_ready & outputs_open;
  assign axi_wready = write_ready & outputs_open;
  assign axi_bvalid = write_response_shown & outputs_open;
  assign axi_bresp = write_response & {2{outputs_open}};
  assign axi_arready = read_ready & outputs_open;
  assign axi_rvalid = read_response_shown & outputs_open;
  assign axi_rdata = read_data & {32{outputs_open}};
  assign axi_rresp = read_response & {2{outputs_open}};

  // Write handshakes
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;
  assign write_response_taken = write_response_shown & axi_bready;
  assign write_response_next = write_accept | (write_response_valid & ~write_response_taken);

  // Raise write ready after both valids
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= output_open & axi_awvalid & axi_wvalid & ~write_accept & ~write_response_next;
    end
  end

  // Decode write address
  assign write_index = axi_awaddr[11:2];
  assign write_aligned = (axi_awaddr[1:0] == 2'b00);

  always_comb begin
    case (write_index)
      INDEX_CTRL,
      INDEX_DEPTH_TOL,
      INDEX_IDLE_TIMEOUT,
      INDEX_STATUS,
      INDEX_SNAPSHOT,
      INDEX_COUNTERS + 10'd0,
      INDEX_COUNTERS + 10'd1,
      INDEX_COUNTERS + 10'd2,
      INDEX_COUNTERS + 10'd3,
      INDEX_COUNTERS + 10'd4,
      INDEX_COUNTERS + 10'd5,
      INDEX_COUNTERS + 10'd6: write_known = write_aligned;
      default: write_known = 1'b0;
    endcase
  end

  // Strobe configuration writes
  assign write_data = axi_wdata[15:0];
  assign write_strobe = axi_wstrb[1:0];
  assign ctrl_write = write_accept & write_aligned & (write_index == INDEX_CTRL);
  assign depth_tol_write = write_accept & write_aligned & (write_index == INDEX_DEPTH_TOL);
  assign idle_timeout_write = write_accept & write_aligned & (write_index == INDEX_IDLE_TIMEOUT);

  // Pulse snapshot requests for one clk_axi cycle
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      snapshot_copy <= 1'b0;
      snapshot_clear <= 1'b0;
    end else begin
      snapshot_copy <= write_accept & write_aligned & (write_index == INDEX_SNAPSHOT) & axi_wstrb[0] & axi_wdata[0];
      snapshot_clear <= write_accept & write_aligned & (write_index == INDEX_SNAPSHOT) & axi_wstrb[0] & axi_wdata[1];
    end
  end

  // Pulse a flush request for one clk_axi cycle
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= ctrl_write & axi_wstrb[0] & axi_wdata[1];
    end
  end

  // Write response
  // The response is kept through a block reset and shown again once the
  // outputs open.
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_response_valid <= 1'b0;
      write_response_shown <= 1'b0;
      write_response <= RESPONSE_OKAY;
    end else begin
      write_response_valid <= write_response_next;
      write_response_shown <= write_response_next & output_open;
      if (write_accept) begin
        write_response <= write_known ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  // Read handshakes
  assign read_accept = read_ready & axi_arvalid;
  assign read_response_taken = read_response_shown & axi_rready;
  assign read_response_next = read_accept | (read_response_valid & ~read_response_taken);

  // Raise read ready after valid
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= output_open & axi_arvalid & ~read_accept & ~read_response_next;
    end
  end

  // Select read value
  assign read_index = axi_araddr[11:2];
  assign read_aligned = (axi_araddr[1:0] == 2'b00);

  always_comb begin
    read_known = read_aligned;
    read_value = 32'd0;
    case (read_index)
      INDEX_CTRL: read_value = {31'd0, merge_enable};
      INDEX_DEPTH_TOL: read_value = {16'd0, depth_tol};
      INDEX_IDLE_TIMEOUT: read_value = {16'd0, idle_timeout};
      INDEX_STATUS: read_value = {4'd0, dispatch_held, pipe_empty, s3_waiting, intake_held, 15'd0, ring_count};
      INDEX_SNAPSHOT: read_value = 32'd0;
      INDEX_COUNTERS + 10'd0: read_value = snapshots[0];
      INDEX_COUNTERS + 10'd1: read_value = snapshots[1];
      INDEX_COUNTERS + 10'd2: read_value = snapshots[2];
      INDEX_COUNTERS + 10'd3: read_value = snapshots[3];
      INDEX_COUNTERS + 10'd4: read_value = snapshots[4];
      INDEX_COUNTERS + 10'd5: read_value = snapshots[5];
      INDEX_COUNTERS + 10'd6: read_value = snapshots[6];
      default: read_known = 1'b0;
    endcase
  end

  // Read response
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_response_valid <= 1'b0;
      read_response_shown <= 1'b0;
      read_response <= RESPONSE_OKAY;
      read_data <= 32'd0;
    end else begin
      read_response_valid <= read_response_next;
      read_response_shown <= read_response_next & output_open;
      if (read_accept) begin
        read_response <= read_known ? RESPONSE_OKAY : RESPONSE_SLVERR;
        read_data <= read_known ? read_value : 32'd0;
      end
    end
  end

endmodule
