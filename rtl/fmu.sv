// Fragment merging unit

module fmu
  import fmu_pkg::*;
  import fmu_pq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [639:0] rast_data,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [511:0] disp_data,

  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic rst;
  logic intake_reset;
  logic clk_axi;
  logic axi_reset;
  logic axi_hold;
  logic reset_first;
  logic axi_reset_pending;
  logic axi_outputs_open;

  logic        merge_enable;
  logic [15:0] depth_tol;
  logic [15:0] idle_timeout;
  logic        ctrl_write;
  logic        depth_tol_write;
  logic        idle_timeout_write;
  logic [15:0] config_data;
  logic [1:0]  config_strobe;
  logic        snapshot_copy;
  logic        snapshot_clear;
  logic        flush_request;
  logic        flush_take;
  logic        pipe_empty;
  logic        dispatch_held;
  logic [6:0][31:0] snapshots;

  logic [PQ_PAIRS-1:0][LANES-1:0][1:0]               pq_op;
  logic [PQ_PAIRS-1:0][LANES-1:0][SLOT_BITS-1:0]     pq_slot;
  logic [PQ_PAIRS-1:0][LANES-1:0][COVERAGE_BITS-1:0] pq_coverage;
  logic [LANES-1:0][RECORD_BITS-2:0]                 pq_record;
  logic [SLOTS-1:0]                  pq_close;
  logic [2:0]                        ev_quads_in;
  logic [2:0]                        ev_merges;
  logic [2:0]                        ev_splits;
  logic                              ev_bank_stall;
  logic                              ev_ring_stall;
  logic [8:0]                        ring_count;
  logic                              intake_held;
  logic                              s3_waiting;
  logic [SLOT_BITS-1:0]              ring_head;
  logic                              retire_busy;
  logic                              queue_nearly_full;

  logic [PQ_PAIRS-1:0]                    read_enable;
  logic [PQ_PAIRS-1:0][PQ_WORD_BITS-1:0]  read_address;
  logic [PQ_PAIRS-1:0][1:0][HALF_BITS-1:0] read_data;
  logic                                   read_valid;
  logic [LANES-1:0]                       read_mask;
  logic [1:0]                             read_rotate;
  logic [LANES-1:0]                       read_side;
  logic                                   stage_free;
  logic                                   beat_dispatched;
  logic [LANES-1:0]                       disp_records;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets and clocks
  fmu_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .axi_phase(axi_phase),
    .rst(rst),
    .intake_reset(intake_reset),
    .reset_first(reset_first),
    .axi_reset_pending(axi_reset_pending),
    .axi_hold(axi_hold),
    .axi_outputs_open(axi_outputs_open)
  );

  fmu_clock_div u_clock_div (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clk_axi(clk_axi),
    .axi_phase(axi_phase)
  );

  // Take a flush request once
  // The request flop lives on clk_axi and stays high for two core cycles, so only
  // the first one, where axi_phase is low, is taken.
  assign flush_take = flush_request & ~axi_phase & ~axi_hold;

  // Merge pipeline
  fmu_pipe u_pipe (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .intake_reset(intake_reset),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_data(rast_data),
    .merge_enable(merge_enable),
    .depth_tol(depth_tol),
    .idle_timeout(idle_timeout),
    .ring_head(ring_head),
    .retire_busy(retire_busy),
    .queue_nearly_full(queue_nearly_full),
    .flush_take(flush_take),
    .pq_op(pq_op),
    .pq_slot(pq_slot),
    .pq_coverage(pq_coverage),
    .pq_record(pq_record),
    .pq_close(pq_close),
    .ev_quads_in(ev_quads_in),
    .ev_merges(ev_merges),
    .ev_splits(ev_splits),
    .ev_bank_stall(ev_bank_stall),
    .ev_ring_stall(ev_ring_stall),
    .ring_count(ring_count),
    .intake_held(intake_held),
    .s3_waiting(s3_waiting),
    .pipe_empty(pipe_empty)
  );

  // Pending buffer and retirement
  fmu_pending u_pending (
    .clk(clk),
    .rst(rst),
    .pq_op(pq_op),
    .pq_slot(pq_slot),
    .pq_coverage(pq_coverage),
    .pq_record(pq_record),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .queue_nearly_full(queue_nearly_full)
  );

  fmu_retire u_retire (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pq_close(pq_close),
    .stage_free(stage_free),
    .beat_dispatched(beat_dispatched),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_mask(read_mask),
    .read_rotate(read_rotate),
    .read_side(read_side),
    .ring_head(ring_head),
    .retire_busy(retire_busy)
  );

  fmu_dispatch u_dispatch (
    .clk(clk),
    .rst(rst),
    .read_valid(read_valid),
    .read_mask(read_mask),
    .read_rotate(read_rotate),
    .read_side(read_side),
    .read_data(read_data),
    .stage_free(stage_free),
    .beat_dispatched(beat_dispatched),
    .disp_records(disp_records),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data)
  );

  // Counters
  fmu_counters u_counters (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ev_quads_in(ev_quads_in),
    .ev_merges(ev_merges),
    .ev_splits(ev_splits),
    .ev_bank_stall(ev_bank_stall),
    .ev_ring_stall(ev_ring_stall),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_records(disp_records),
    .snapshot_copy(snapshot_copy),
    .snapshot_clear(snapshot_clear),
    .axi_phase(axi_phase),
    .axi_hold(axi_hold),
    .dispatch_held(dispatch_held),
    .snapshots(snapshots)
  );

  // AXI4-Lite side
  fmu_axi_slave u_axi (
    .clk_axi(clk_axi),
    .axi_aresetn(axi_aresetn),
    .axi_reset_pending(axi_reset_pending),
    .reset_first(reset_first),
    .outputs_open(axi_outputs_open),
    .axi_reset(axi_reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ctrl_write(ctrl_write),
    .depth_tol_write(depth_tol_write),
    .idle_timeout_write(idle_timeout_write),
    .write_data(config_data),
    .write_strobe(config_strobe),
    .snapshot_copy(snapshot_copy),
    .snapshot_clear(snapshot_clear),
    .flush_request(flush_request),
    .merge_enable(merge_enable),
    .depth_tol(depth_tol),
    .idle_timeout(idle_timeout),
    .ring_count(ring_count),
    .intake_held(intake_held),
    .s3_waiting(s3_waiting),
    .pipe_empty(pipe_empty),
    .dispatch_held(dispatch_held),
    .snapshots(snapshots)
  );

  fmu_config u_config (
    .clk_axi(clk_axi),
    .axi_reset(axi_reset),
    .ctrl_write(ctrl_write),
    .depth_tol_write(depth_tol_write),
    .idle_timeout_write(idle_timeout_write),
    .write_data(config_data),
    .write_strobe(config_strobe),
    .merge_enable(merge_enable),
    .depth_tol(depth_tol),
    .idle_timeout(idle_timeout)
  );

endmodule
