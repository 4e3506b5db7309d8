// ============================================================================
// nhr_pipe.sv : resolver partition core, edges 0 to 14
// ============================================================================

module nhr_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   pipe_id,
  input  logic         desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [335:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam logic [1:0] KIND_IPV4   = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_OTHER  = 2'd3;

  // Exception codes, the low nibble of status 0x81 to 0x8C
  localparam logic [3:0] EXC_NONE      = 4'h0;
  localparam logic [3:0] EXC_VNI       = 4'h1;
  localparam logic [3:0] EXC_NEXT_HOP  = 4'h2;
  localparam logic [3:0] EXC_ENDPOINT  = 4'h3;
  localparam logic [3:0] EXC_GROUP     = 4'h4;
  localparam logic [3:0] EXC_COUNT     = 4'h5;
  localparam logic [3:0] EXC_MEMBER    = 4'h6;
  localparam logic [3:0] EXC_REWRITE   = 4'h7;
  localparam logic [3:0] EXC_COLLISION = 4'hB;
  localparam logic [3:0] EXC_KIND      = 4'hC;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ===========================================================================
  // Partition inputs
  // ===========================================================================

  logic         rst_n_q;
  logic [2:0]   pipe_id_q;
  logic         pipe_zero;
  logic         ready;
  logic         valid0_q;
  logic [1:0]   kind_q;
  logic [328:0] desc_q;
  logic         cfg_req_valid_q;

  always_ff @(posedge clk) begin
    rst_n_q   <= rst_n;
    pipe_id_q <= pipe_id;
    kind_q    <= desc_data[335:334];
    desc_q    <= desc_data[328:0];
  end

  assign pipe_zero = pipe_id_q == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid0_q        <= 1'b0;
      cfg_req_valid_q <= 1'b0;
    end else begin
      valid0_q        <= desc_valid && ready;
      cfg_req_valid_q <= desc_valid && ready && desc_data[335:334] == KIND_CONFIG && pipe_zero;
    end
  end

  assign cfg_req_valid = cfg_req_valid_q;
  assign cfg_req_data  = desc_q[138:0];

  // ===========================================================================
  // Edges 1 to 3: flow hash and keys
  // ===========================================================================

  logic [1:0]  kind;
  logic [31:0] hash;

  assign kind = kind_q;

  nhr_flow_hash u_flow_hash (
    .clk          (clk),
    .flow_key     ({desc_q[127:0], desc_q[255:128], desc_q[271:256], desc_q[287:272], desc_q[295:288]}),
    .full_address (kind != KIND_IPV4),
    .hash         (hash)
  );

  logic        valid_q     [1:10];
  logic [3:0]  exception_q [1:10];
  logic [7:0]  bd_q        [1:3];
  logic [8:0]  nhi_q       [1:3];
  logic [15:0] length_q    [1:5];
  logic [31:0] hash_q      [3:6];
  logic [13:0] flow_bits_q [7:10];

  // The configuration packet on pipe 0 takes no lookup; its slot is filled by
  // the reply at edge 14.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int s = 1; s <= 10; s++)
        valid_q[s] <= 1'b0;
    end else begin
      valid_q[1] <= valid0_q && !(kind == KIND_CONFIG && pipe_zero);
      for (int s = 2; s <= 10; s++)
        valid_q[s] <= valid_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    bd_q[1]        <= desc_q[303:296];
    nhi_q[1]       <= desc_q[312:304];
    length_q[1]    <= desc_q[328:313];
    for (int s = 2; s <= 3; s++) begin
      bd_q[s]        <= bd_q[s-1];
      nhi_q[s]       <= nhi_q[s-1];
    end
    for (int s = 2; s <= 5; s++)
      length_q[s] <= length_q[s-1];
    hash_q[3] <= hash;
    for (int s = 4; s <= 6; s++)
      hash_q[s] <= hash_q[s-1];
    flow_bits_q[7] <= hash_q[6][29:16];
    for (int s = 8; s <= 10; s++)
      flow_bits_q[s] <= flow_bits_q[s-1];
  end

  // ===========================================================================
  // Configuration command
  // ===========================================================================

  logic         collision;
  logic [6:0]   table_select;
  logic [6:0]   table_write;
  logic [7:0]   command_addr;
  logic [112:0] command_data;
  logic         template_write;
  logic [33:0]  vni_rdata;
  logic [63:0]  next_hop0_rdata;
  logic [63:0]  next_hop1_rdata;
  // Reserved bits of the selected next hop
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  next_hop_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  endpoint_rdata;
  logic [31:0]  group_rdata;
  logic [63:0]  member_rdata;
  logic [63:0]  rewrite_rdata;

  nhr_cfg_slave u_cfg_slave (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_mode       (scan_mode),
    .pipe_id         (pipe_id_q),
    .cfg_cmd_valid   (cfg_cmd_valid),
    .cfg_cmd_write   (cfg_cmd_write),
    .cfg_cmd_table   (cfg_cmd_table),
    .cfg_cmd_pipe    (cfg_cmd_pipe),
    .cfg_cmd_all     (cfg_cmd_all),
    .cfg_cmd_addr    (cfg_cmd_addr),
    .cfg_cmd_data    (cfg_cmd_data),
    .lookup_valid    (valid_q[3]),
    .collision       (collision),
    .table_select    (table_select),
    .table_write     (table_write),
    .command_addr    (command_addr),
    .command_data    (command_data),
    .template_write  (template_write),
    .vni_rdata       (vni_rdata),
    .next_hop0_rdata (next_hop0_rdata),
    .next_hop1_rdata (next_hop1_rdata),
    .endpoint_rdata  (endpoint_rdata),
    .group_rdata     (group_rdata),
    .member_rdata    (member_rdata),
    .rewrite_rdata   (rewrite_rdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  logic       bist_busy;
  logic       bist_finished;
  logic       bist_active;
  logic [7:0] bist_addr;
  logic       bist_write;
  logic       bist_bit;

  nhr_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_mode       (scan_mode),
    .start           (bist_start),
    .vni_rdata       (vni_rdata),
    .next_hop0_rdata (next_hop0_rdata),
    .next_hop1_rdata (next_hop1_rdata),
    .endpoint_rdata  (endpoint_rdata),
    .group_rdata     (group_rdata),
    .member_rdata    (member_rdata),
    .rewrite_rdata   (rewrite_rdata),
    .busy            (bist_busy),
    .finished        (bist_finished),
    .test_active     (bist_active),
    .test_addr       (bist_addr),
    .test_write      (bist_write),
    .test_bit        (bist_bit),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_mem        (bist_fail_mem)
  );

  // ===========================================================================
  // Edges 4 to 10: table walk
  // ===========================================================================

  logic       bank4_q;
  logic [7:0] member_addr;
  logic       group_valid;
  logic       count_zero;

  nhr_table_walk u_table_walk (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_mode       (scan_mode),
    .vni_addr        (bd_q[3]),
    .next_hop_addr   (nhi_q[3][7:0]),
    .next_hop_bank   (bank4_q),
    .member_addr     (member_addr),
    .lookup_read     ({valid_q[8], valid_q[7], valid_q[5], valid_q[4], {3{valid_q[3]}}}),
    .cfg_select      (table_select),
    .cfg_write       (table_write),
    .cfg_addr        (command_addr),
    .cfg_data        (command_data[63:0]),
    .bist_active     (bist_active),
    .bist_addr       (bist_addr),
    .bist_write      (bist_write),
    .bist_bit        (bist_bit),
    .bist_busy       (bist_busy),
    .bist_finished   (bist_finished),
    .vni_rdata       (vni_rdata),
    .next_hop0_rdata (next_hop0_rdata),
    .next_hop1_rdata (next_hop1_rdata),
    .next_hop_rdata  (next_hop_rdata),
    .endpoint_rdata  (endpoint_rdata),
    .group_rdata     (group_rdata),
    .member_rdata    (member_rdata),
    .rewrite_rdata   (rewrite_rdata),
    .ready           (ready)
  );

  nhr_ecmp_select u_ecmp_select (
    .clk               (clk),
    .group_base        (group_rdata[7:0]),
    .group_count       (group_rdata[15:8]),
    .group_entry_valid (group_rdata[31]),
    .hash_low          (hash_q[6][15:0]),
    .member_addr       (member_addr),
    .group_valid       (group_valid),
    .count_zero        (count_zero)
  );

  // Lookup results, each registered one edge after its table's address edge
  typedef struct packed {
    logic [23:0] vni;
    logic        geneve;
    logic [47:0] inner_mac;
    logic        inner_mac_rewrite;
  } overlay_t;

  typedef struct packed {
    logic [31:0] dip;
    logic [7:0]  ttl;
    logic [5:0]  dscp;
  } endpoint_t;

  overlay_t    overlay_q  [5:10];
  endpoint_t   endpoint_q [6:10];
  logic [2:0]  template_q [6:9];
  logic [47:0] dmac_q     [9:10];
  logic [7:0]  port_q     [9:10];
  logic [47:0] smac10_q;
  logic [11:0] vid10_q;
  logic [2:0]  pcp10_q;

  always_ff @(posedge clk) begin
    exception_q[1] <= kind == KIND_OTHER || (kind == KIND_CONFIG && !pipe_zero) ? EXC_KIND : EXC_NONE;
    exception_q[2] <= exception_q[1];
    exception_q[3] <= exception_q[2];
    bank4_q        <= nhi_q[3][8];
    exception_q[4] <= exception_q[3] != EXC_NONE ? exception_q[3]
                    : collision                  ? EXC_COLLISION
                    :                              EXC_NONE;

    overlay_q[5]   <= '{vni:               vni_rdata[23:0],
                        geneve:            vni_rdata[32],
                        inner_mac:         next_hop_rdata[47:0],
                        inner_mac_rewrite: next_hop_rdata[56]};
    exception_q[5] <= exception_q[4] != EXC_NONE ? exception_q[4]
                    : !vni_rdata[33]             ? EXC_VNI
                    : !next_hop_rdata[63]        ? EXC_NEXT_HOP
                    :                              EXC_NONE;

    endpoint_q[6]  <= '{dip:  endpoint_rdata[31:0],
                        ttl:  endpoint_rdata[47:40],
                        dscp: endpoint_rdata[53:48]};
    template_q[6]  <= endpoint_rdata[56:54];
    exception_q[6] <= exception_q[5] != EXC_NONE ? exception_q[5]
                    : !endpoint_rdata[63]        ? EXC_ENDPOINT
                    :                              EXC_NONE;

    exception_q[7] <= exception_q[6];

    exception_q[8] <= exception_q[7] != EXC_NONE ? exception_q[7]
                    : !group_valid               ? EXC_GROUP
                    : count_zero                 ? EXC_COUNT
                    :                              EXC_NONE;

    dmac_q[9]      <= member_rdata[47:0];
    port_q[9]      <= member_rdata[55:48];
    exception_q[9] <= exception_q[8] != EXC_NONE ? exception_q[8]
                    : !member_rdata[63]          ? EXC_MEMBER
                    :                              EXC_NONE;

    smac10_q        <= rewrite_rdata[47:0];
    vid10_q         <= rewrite_rdata[59:48];
    pcp10_q         <= rewrite_rdata[62:60];
    exception_q[10] <= exception_q[9] != EXC_NONE ? exception_q[9]
                     : !rewrite_rdata[63]         ? EXC_REWRITE
                     :                              EXC_NONE;

    for (int s = 6; s <= 10; s++)
      overlay_q[s] <= overlay_q[s-1];
    for (int s = 7; s <= 10; s++)
      endpoint_q[s] <= endpoint_q[s-1];
    for (int s = 7; s <= 9; s++)
      template_q[s] <= template_q[s-1];
    dmac_q[10] <= dmac_q[9];
    port_q[10] <= port_q[9];
  end

  // ===========================================================================
  // Edge 10: template
  // ===========================================================================

  logic [112:0] template_entry;

  nhr_template_store u_template_store (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_mode      (scan_mode),
    .write          (template_write),
    .write_index    (command_addr[2:0]),
    .write_data     (command_data),
    .read_index     (template_q[9]),
    .template_entry (template_entry)
  );

  // ===========================================================================
  // Edges 11 to 13: header
  // ===========================================================================

  logic         header_valid;
  logic [543:0] header;

  nhr_header_builder u_header_builder (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .inner_length      (length_q[5]),
    .geneve_early      (overlay_q[5].geneve),
    .dscp_early        (endpoint_q[6].dscp),
    .ttl_early         (endpoint_q[6].ttl),
    .dip_early         (endpoint_q[6].dip),
    .valid             (valid_q[10]),
    .exception         (exception_q[10]),
    .dmac              (dmac_q[10]),
    .egress_port       (port_q[10]),
    .smac              (smac10_q),
    .vid               (vid10_q),
    .pcp               (pcp10_q),
    .dscp              (endpoint_q[10].dscp),
    .ttl               (endpoint_q[10].ttl),
    .dip               (endpoint_q[10].dip),
    .vni               (overlay_q[10].vni),
    .geneve            (overlay_q[10].geneve),
    .inner_mac         (overlay_q[10].inner_mac),
    .inner_mac_rewrite (overlay_q[10].inner_mac_rewrite),
    .flow_bits         (flow_bits_q[10]),
    .template_entry    (template_entry),
    .header_valid      (header_valid),
    .header            (header)
  );

  // ===========================================================================
  // Edge 14: output
  // ===========================================================================

  nhr_output_stage u_output_stage (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .pipe_zero        (pipe_zero),
    .header_valid     (header_valid),
    .header           (header),
    .cfg_reply_valid  (cfg_reply_valid),
    .cfg_reply_status (cfg_reply_status),
    .cfg_reply_data   (cfg_reply_data),
    .hdr_valid        (hdr_valid),
    .hdr_data         (hdr_data)
  );

endmodule
