// ============================================================================
// nhr_part_west.sv : resolver partition, west-arm layout
// ============================================================================

module nhr_part_west (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   pipe_id,
  input  logic         desc_valid,
  input  logic [335:0] desc_data,
  output logic         hdr_valid,
  output logic [543:0] hdr_data,
  output logic         cfg_req_valid,
  output logic [138:0] cfg_req_data,
  input  logic         cfg_cmd_valid,
  input  logic         cfg_cmd_write,
  input  logic [3:0]   cfg_cmd_table,
  input  logic [2:0]   cfg_cmd_pipe,
  input  logic         cfg_cmd_all,
  input  logic [7:0]   cfg_cmd_addr,
  input  logic [112:0] cfg_cmd_data,
  output logic         cfg_rsp_valid,
  output logic [112:0] cfg_rsp_data,
  input  logic         cfg_reply_valid,
  input  logic [7:0]   cfg_reply_status,
  input  logic [145:0] cfg_reply_data,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [2:0]   bist_fail_mem,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  nhr_pipe u_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .pipe_id          (pipe_id),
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
    .cfg_reply_valid  (cfg_reply_valid),
    .cfg_reply_status (cfg_reply_status),
    .cfg_reply_data   (cfg_reply_data),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_mem    (bist_fail_mem),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
