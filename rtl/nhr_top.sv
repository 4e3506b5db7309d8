// ============================================================================
// nhr_top.sv : Bremen-NHR top with partitions, decoder and TAP
// ============================================================================

module nhr_top
  import nhr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [PIPES-1:0]            desc_valid,
  input  logic [DESC_WIDTH*PIPES-1:0] desc_data,
  output logic [PIPES-1:0]            hdr_valid,
  output logic [HDR_WIDTH*PIPES-1:0]  hdr_data,

  input  logic                        tck,
  input  logic                        tms,
  input  logic                        tdi,
  output logic                        tdo,
  input  logic                        trst_n,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  // The top's own two chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // ==========================================================================
  // Reset stages
  // ==========================================================================

  logic part_rst_n;
  logic core_rst_n;

  nhr_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_rst_n (part_rst_n),
    .core_rst_n (core_rst_n)
  );

  // ==========================================================================
  // Configuration decoder
  // ==========================================================================

  // Only pipe 0 passes configuration packets on
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIPES-1:0]                     req_valid;
  logic [PIPES-1:0][CFG_REQ_WIDTH-1:0]  req_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                 cmd_valid;
  logic                                 cmd_write;
  logic [TABLE_WIDTH-1:0]               cmd_table;
  logic [PIPE_ID_WIDTH-1:0]             cmd_pipe;
  logic                                 cmd_all;
  logic [ADDR_WIDTH-1:0]                cmd_addr;
  logic [CFG_DATA_WIDTH-1:0]            cmd_data;

  logic                                 template_load;
  logic                                 template_write;
  logic                                 template_read;
  logic [2:0]                           template_index;
  logic [TEMPLATE_WIDTH-1:0]            template_data;

  logic                                 header_valid;
  logic [STATUS_WIDTH-1:0]              header_status;
  logic [REPLY_HEADER_WIDTH-1:0]        header;

  nhr_cfg_decoder u_cfg_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .req_valid      (req_valid[0]),
    .req_data       (req_data[0]),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_table      (cmd_table),
    .cmd_pipe       (cmd_pipe),
    .cmd_all        (cmd_all),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .template_load  (template_load),
    .template_write (template_write),
    .template_read  (template_read),
    .template_index (template_index),
    .reply_valid    (header_valid),
    .reply_status   (header_status),
    .reply_header   (header)
  );

  // ==========================================================================
  // Template master
  // ==========================================================================

  nhr_template_master u_template_master (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .cmd_data  (cmd_data),
    .load      (template_load),
    .write     (template_write),
    .index     (template_index),
    .read_data (template_data)
  );

  // ==========================================================================
  // Reply gather
  // ==========================================================================

  logic [PIPES-1:0]                     rsp_valid;
  logic [PIPES-1:0][CFG_DATA_WIDTH-1:0] rsp_data;

  logic                                 reply_valid;
  logic [STATUS_WIDTH-1:0]              reply_status;
  logic [CFG_REPLY_WIDTH-1:0]           reply_data;

  nhr_reply_gather u_reply_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .header_valid  (header_valid),
    .header_status (header_status),
    .header        (header),
    .template_read (template_read),
    .template_data (template_data),
    .reply_valid   (reply_valid),
    .reply_status  (reply_status),
    .reply_data    (reply_data)
  );

  // ==========================================================================
  // Test access port and BIST crossings
  // ==========================================================================

  logic [PIPES-1:0]                     bist_ctrl;
  logic [PIPES-1:0]                     bist_start;
  logic [PIPES-1:0]                     bist_done;
  logic [PIPES-1:0]                     bist_fail;
  logic [PIPES-1:0][MEM_CODE_WIDTH-1:0] bist_fail_mem;
  logic [PIPES-1:0]                     bist_done_sync;
  logic [PIPES-1:0]                     bist_fail_sync;
  logic [PIPES-1:0][MEM_CODE_WIDTH-1:0] bist_fail_mem_sync;

  nhr_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_ctrl     (bist_ctrl),
    .bist_done     (bist_done_sync),
    .bist_fail     (bist_fail_sync),
    .bist_fail_mem (bist_fail_mem_sync)
  );

  nhr_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .tck           (tck),
    .ctrl          (bist_ctrl),
    .bist_start    (bist_start),
    .part_done     (bist_done),
    .part_fail     (bist_fail),
    .part_fail_mem (bist_fail_mem),
    .done_sync     (bist_done_sync),
    .fail_sync     (bist_fail_sync),
    .fail_mem_sync (bist_fail_mem_sync)
  );

  // ==========================================================================
  // Partitions, south arm from the elbow
  // ==========================================================================

  for (genvar p = 0; p < SOUTH_PIPES; p++) begin : g_south
    nhr_part_south u_part (
      .clk              (clk),
      .rst_n            (part_rst_n),
      .pipe_id          (PIPE_ID_WIDTH'(p)),
      .desc_valid       (desc_valid[p]),
      .desc_data        (desc_data[DESC_WIDTH*p +: DESC_WIDTH]),
      .hdr_valid        (hdr_valid[p]),
      .hdr_data         (hdr_data[HDR_WIDTH*p +: HDR_WIDTH]),
      .cfg_req_valid    (req_valid[p]),
      .cfg_req_data     (req_data[p]),
      .cfg_cmd_valid    (cmd_valid),
      .cfg_cmd_write    (cmd_write),
      .cfg_cmd_table    (cmd_table),
      .cfg_cmd_pipe     (cmd_pipe),
      .cfg_cmd_all      (cmd_all),
      .cfg_cmd_addr     (cmd_addr),
      .cfg_cmd_data     (cmd_data),
      .cfg_rsp_valid    (rsp_valid[p]),
      .cfg_rsp_data     (rsp_data[p]),
      .cfg_reply_valid  ((p == 0) ? reply_valid  : 1'b0),
      .cfg_reply_status ((p == 0) ? reply_status : '0),
      .cfg_reply_data   ((p == 0) ? reply_data   : '0),
      .bist_start       (bist_start[p]),
      .bist_done        (bist_done[p]),
      .bist_fail        (bist_fail[p]),
      .bist_fail_mem    (bist_fail_mem[p]),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (scan_in[SCAN_PIPE_CHAINS*p +: SCAN_PIPE_CHAINS]),
      .scan_out         (scan_out[SCAN_PIPE_CHAINS*p +: SCAN_PIPE_CHAINS])
    );
  end

  // ==========================================================================
  // Partitions, west arm
  // ==========================================================================

  for (genvar p = SOUTH_PIPES; p < PIPES; p++) begin : g_west
    nhr_part_west u_part (
      .clk              (clk),
      .rst_n            (part_rst_n),
      .pipe_id          (PIPE_ID_WIDTH'(p)),
      .desc_valid       (desc_valid[p]),
      .desc_data        (desc_data[DESC_WIDTH*p +: DESC_WIDTH]),
      .hdr_valid        (hdr_valid[p]),
      .hdr_data         (hdr_data[HDR_WIDTH*p +: HDR_WIDTH]),
      .cfg_req_valid    (req_valid[p]),
      .cfg_req_data     (req_data[p]),
      .cfg_cmd_valid    (cmd_valid),
      .cfg_cmd_write    (cmd_write),
      .cfg_cmd_table    (cmd_table),
      .cfg_cmd_pipe     (cmd_pipe),
      .cfg_cmd_all      (cmd_all),
      .cfg_cmd_addr     (cmd_addr),
      .cfg_cmd_data     (cmd_data),
      .cfg_rsp_valid    (rsp_valid[p]),
      .cfg_rsp_data     (rsp_data[p]),
      .cfg_reply_valid  (1'b0),
      .cfg_reply_status ('0),
      .cfg_reply_data   ('0),
      .bist_start       (bist_start[p]),
      .bist_done        (bist_done[p]),
      .bist_fail        (bist_fail[p]),
      .bist_fail_mem    (bist_fail_mem[p]),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (scan_in[SCAN_PIPE_CHAINS*p +: SCAN_PIPE_CHAINS]),
      .scan_out         (scan_out[SCAN_PIPE_CHAINS*p +: SCAN_PIPE_CHAINS])
    );
  end

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  assign scan_out[SCAN_CHAINS-1 -: SCAN_TOP_CHAINS] = '0;

endmodule
