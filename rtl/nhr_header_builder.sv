// ============================================================================
// nhr_header_builder.sv : outer headers, lengths, checksum and status
// ============================================================================

module nhr_header_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  inner_length,
  input  logic         geneve_early,
  input  logic [5:0]   dscp_early,
  input  logic [7:0]   ttl_early,
  input  logic [31:0]  dip_early,
  input  logic         valid,
  input  logic [3:0]   exception,
  input  logic [47:0]  dmac,
  input  logic [7:0]   egress_port,
  input  logic [47:0]  smac,
  input  logic [11:0]  vid,
  input  logic [2:0]   pcp,
  input  logic [5:0]   dscp,
  input  logic [7:0]   ttl,
  input  logic [31:0]  dip,
  input  logic [23:0]  vni,
  input  logic         geneve,
  input  logic [47:0]  inner_mac,
  input  logic         inner_mac_rewrite,
  input  logic [13:0]  flow_bits,
  input  logic [112:0] template_entry,
  output logic         header_valid,
  output logic [543:0] header
);

  localparam logic [3:0] EXC_TEMPLATE = 4'h8;
  localparam logic [3:0] EXC_LENGTH   = 4'h9;
  localparam logic [3:0] EXC_PREFIX   = 4'hA;

  // ---------------------------------------------------------------------------
  // Edge 6: lengths
  // ---------------------------------------------------------------------------

  logic [16:0] ip_length_q  [6:10];
  logic [15:0] udp_length_q [6:10];

  always_ff @(posedge clk) begin
    ip_length_q[6]  <= 17'(inner_length) + (geneve_early ? 17'd44 : 17'd36);
    udp_length_q[6] <= inner_length + (geneve_early ? 16'd24 : 16'd16);
    for (int s = 7; s <= 10; s++) begin
      ip_length_q[s]  <= ip_length_q[s-1];
      udp_length_q[s] <= udp_length_q[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 7: partial checksum
  // ---------------------------------------------------------------------------

  // Every IPv4 header word but the source address, summed with its carries;
  // the fold into 16 bits waits until the template source is added.
  logic [18:0] partial_q [7:10];

  always_ff @(posedge clk) begin
    partial_q[7] <= 19'({8'h45, dscp_early, 2'b00})
                  + 19'(ip_length_q[6][15:0])
                  + 19'(16'h4000)
                  + 19'({ttl_early, 8'd17})
                  + 19'(dip_early[31:16])
                  + 19'(dip_early[15:0]);
    for (int s = 8; s <= 10; s++)
      partial_q[s] <= partial_q[s-1];
  end

  // ---------------------------------------------------------------------------
  // Edge 11: template, frame length and exceptions
  // ---------------------------------------------------------------------------

  logic        vlan_tag;
  logic [16:0] frame_length;
  logic [3:0]  exception_next;
  logic [6:0]  prefix_length;

  always_comb begin
    vlan_tag      = vid != 12'd0;
    frame_length  = ip_length_q[10] + (vlan_tag ? 17'd18 : 17'd14);
    prefix_length = 7'd50
                  + (geneve            ? 7'd8 : 7'd0)
                  + (vlan_tag          ? 7'd4 : 7'd0)
                  + (inner_mac_rewrite ? 7'd6 : 7'd0);

    if (exception != 4'd0)
      exception_next = exception;
    else if (!template_entry[112])
      exception_next = EXC_TEMPLATE;
    else if (frame_length[16])
      exception_next = EXC_LENGTH;
    else if (geneve && vlan_tag && inner_mac_rewrite)
      exception_next = EXC_PREFIX;
    else
      exception_next = 4'd0;
  end

  logic        valid11_q;
  logic [3:0]  exception11_q;
  logic [18:0] sum11_q;
  logic [15:0] frame_length11_q;
  logic [15:0] ip_length11_q;
  logic [15:0] udp_length11_q;
  logic [6:0]  prefix_length11_q;
  logic        vlan_tag11_q;
  logic [47:0] dmac11_q;
  logic [47:0] smac11_q;
  logic [11:0] vid11_q;
  logic [2:0]  pcp11_q;
  logic [5:0]  dscp11_q;
  logic [7:0]  ttl11_q;
  logic [31:0] sip11_q;
  logic [31:0] dip11_q;
  logic [13:0] flow_bits11_q;
  logic [15:0] udp_port11_q;
  logic [23:0] vni11_q;
  logic        geneve11_q;
  logic [63:0] option11_q;
  logic [47:0] inner_mac11_q;
  logic        rewrite11_q;
  logic [7:0]  port11_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid11_q <= 1'b0;
    else
      valid11_q <= valid;
  end

  always_ff @(posedge clk) begin
    exception11_q     <= exception_next;
    sum11_q           <= partial_q[10]
                       + 19'(template_entry[31:16])
                       + 19'(template_entry[15:0]);
    frame_length11_q  <= frame_length[15:0];
    ip_length11_q     <= ip_length_q[10][15:0];
    udp_length11_q    <= udp_length_q[10];
    prefix_length11_q <= prefix_length;
    vlan_tag11_q      <= vlan_tag;
    dmac11_q          <= dmac;
    smac11_q          <= smac;
    vid11_q           <= vid;
    pcp11_q           <= pcp;
    dscp11_q          <= dscp;
    ttl11_q           <= ttl;
    sip11_q           <= template_entry[31:0];
    dip11_q           <= dip;
    flow_bits11_q     <= flow_bits;
    udp_port11_q      <= template_entry[47:32];
    vni11_q           <= vni;
    geneve11_q        <= geneve;
    option11_q        <= template_entry[111:48];
    inner_mac11_q     <= inner_mac;
    rewrite11_q       <= inner_mac_rewrite;
    port11_q          <= egress_port;
  end

  // ---------------------------------------------------------------------------
  // Edge 12: checksum and prefix
  // ---------------------------------------------------------------------------

  logic [16:0]  fold_once;
  logic [15:0]  fold_twice;
  logic [15:0]  checksum;
  logic [399:0] head;
  logic [111:0] tail;
  logic [511:0] untagged;
  logic [511:0] on_wire;
  logic [511:0] prefix;

  // The prefix is written in wire order, first byte in the top bits, and
  // byte-reversed at the end so that byte i lands in bits 8i+7:8i.
  always_comb begin
    fold_once  = 17'(sum11_q[15:0]) + 17'(sum11_q[18:16]);
    fold_twice = fold_once[15:0] + 16'(fold_once[16]);
    checksum   = ~fold_twice;

    // The tunnel header's last byte is reserved and sent as 0. Geneve's C
    // flag follows the critical bit of the option type (option byte 2).
    head = {dmac11_q, smac11_q, 16'h0800,
            8'h45, dscp11_q, 2'b00, ip_length11_q, 16'h0000, 16'h4000,
            ttl11_q, 8'd17, checksum, sip11_q, dip11_q,
            2'b11, flow_bits11_q, udp_port11_q, udp_length11_q, 16'h0000,
            geneve11_q ? {8'h02, 1'b0, option11_q[47], 6'd0, 16'h6558} : 32'h0800_0000,
            vni11_q, 8'h00};

    if (geneve11_q)
      tail = {option11_q, rewrite11_q ? inner_mac11_q : 48'd0};
    else
      tail = {rewrite11_q ? inner_mac11_q : 48'd0, 64'd0};

    untagged = {head, tail};

    // A VLAN tag goes in after the source MAC and pushes the rest 4 bytes on.
    if (vlan_tag11_q)
      on_wire = {untagged[511:416], 16'h8100, pcp11_q, 1'b0, vid11_q, untagged[415:32]};
    else
      on_wire = untagged;

    for (int i = 0; i < 64; i++)
      prefix[8*i +: 8] = on_wire[511 - 8*i -: 8];
  end

  logic         valid12_q;
  logic         exception12_q;
  logic [7:0]   status12_q;
  logic [511:0] prefix12_q;
  logic [15:0]  frame_length12_q;
  logic [7:0]   port12_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid12_q <= 1'b0;
    else
      valid12_q <= valid11_q;
  end

  always_ff @(posedge clk) begin
    exception12_q    <= exception11_q != 4'd0;
    status12_q       <= exception11_q != 4'd0 ? {4'h8, exception11_q} : {1'b0, prefix_length11_q};
    prefix12_q       <= prefix;
    frame_length12_q <= frame_length11_q;
    port12_q         <= port11_q;
  end

  // ---------------------------------------------------------------------------
  // Edge 13: header word
  // ---------------------------------------------------------------------------

  logic         valid13_q;
  logic [543:0] header13_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid13_q <= 1'b0;
    else
      valid13_q <= valid12_q;
  end

  always_ff @(posedge clk) begin
    if (exception12_q)
      header13_q <= {status12_q, 536'd0};
    else
      header13_q <= {status12_q, port12_q, frame_length12_q, prefix12_q};
  end

  assign header_valid = valid13_q;
  assign header       = header13_q;

endmodule
