// =============================================================================
// nhr_part_south_tb.sv : partition bench top, south-arm layout
// =============================================================================

`timescale 1ns/1ps

module nhr_part_south_tb;

  // Pipe 0 would take configuration packets, which a partition bench has no
  // decoder for, so another pipe number is tied.
  localparam logic [2:0] PIPE_ID = 3'd3;

  // ===========================================================================
  // Clock
  // ===========================================================================

  logic clk = 0;
  real  period_ns;
  real  high_ns;
  real  low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns)  clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // ===========================================================================
  // Partition and bench
  // ===========================================================================

  logic         rst_n;
  logic         desc_valid;
  logic [335:0] desc_data;
  logic         hdr_valid;
  logic [543:0] hdr_data;
  logic         cfg_req_valid;
  logic [138:0] cfg_req_data;
  logic         cfg_cmd_valid;
  logic         cfg_cmd_write;
  logic [3:0]   cfg_cmd_table;
  logic [2:0]   cfg_cmd_pipe;
  logic         cfg_cmd_all;
  logic [7:0]   cfg_cmd_addr;
  logic [112:0] cfg_cmd_data;
  logic         cfg_rsp_valid;
  logic [112:0] cfg_rsp_data;
  logic         bist_done;
  logic         bist_fail;
  logic [2:0]   bist_fail_mem;
  logic [3:0]   scan_out;

  nhr_part_south dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pipe_id          (PIPE_ID),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .hdr_valid        (hdr_valid),
    .hdr_data         (hdr_data),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_data     (cfg_req_data),
    .cfg_cmd_valid    (cfg_cmd_valid),
    .cfg_cmd_write    (cfg_cmd_write),
    .cfg_cmd_table    (cfg_cmd_table),
    .cfg_cmd_pipe     (cfg_cmd_pipe),
    .cfg_cmd_all      (cfg_cmd_all),
    .cfg_cmd_addr     (cfg_cmd_addr),
    .cfg_cmd_data     (cfg_cmd_data),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_reply_valid  (1'b0),
    .cfg_reply_status (8'd0),
    .cfg_reply_data   (146'd0),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_mem    (bist_fail_mem),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  nhr_part_bench bench (
    .clk           (clk),
    .pipe_id       (PIPE_ID),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_data  (cfg_req_data),
    .cfg_cmd_valid (cfg_cmd_valid),
    .cfg_cmd_write (cfg_cmd_write),
    .cfg_cmd_table (cfg_cmd_table),
    .cfg_cmd_pipe  (cfg_cmd_pipe),
    .cfg_cmd_all   (cfg_cmd_all),
    .cfg_cmd_addr  (cfg_cmd_addr),
    .cfg_cmd_data  (cfg_cmd_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_mem (bist_fail_mem)
  );

endmodule
