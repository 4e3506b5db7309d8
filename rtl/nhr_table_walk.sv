// ============================================================================
// nhr_table_walk.sv : table SRAMs, pin selection and clear pass
// ============================================================================

module nhr_table_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [7:0]  vni_addr,
  input  logic [7:0]  next_hop_addr,
  input  logic        next_hop_bank,
  input  logic [7:0]  member_addr,
  input  logic [6:0]  lookup_read,
  input  logic [6:0]  cfg_select,
  input  logic [6:0]  cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  input  logic        bist_active,
  input  logic [7:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_bit,
  input  logic        bist_busy,
  input  logic        bist_finished,
  output logic [33:0] vni_rdata,
  output logic [63:0] next_hop0_rdata,
  output logic [63:0] next_hop1_rdata,
  output logic [63:0] next_hop_rdata,
  output logic [63:0] endpoint_rdata,
  output logic [31:0] group_rdata,
  output logic [63:0] member_rdata,
  output logic [63:0] rewrite_rdata,
  output logic        ready
);

  localparam int VNI       = 0;
  localparam int NEXT_HOP0 = 1;
  localparam int NEXT_HOP1 = 2;
  localparam int ENDPOINT  = 3;
  localparam int GROUP     = 4;
  localparam int MEMBER    = 5;
  localparam int REWRITE   = 6;

  // ---------------------------------------------------------------------------
  // Clear pass
  // ---------------------------------------------------------------------------

  logic       clear_active_q;
  logic [7:0] clear_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_finished) begin
      clear_active_q <= 1'b1;
      clear_addr_q   <= 8'd0;
    end else if (clear_active_q) begin
      clear_addr_q <= clear_addr_q + 8'd1;
      if (clear_addr_q == 8'd255)
        clear_active_q <= 1'b0;
    end
  end

  assign ready = !clear_active_q && !bist_busy;

  // ---------------------------------------------------------------------------
  // Test leg: BIST, else clear
  // ---------------------------------------------------------------------------

  // The clear pass holds address 0 through reset, and its write enable waits
  // for the reset to lift so that the tables keep their contents until then.
  logic       test_select;
  logic [7:0] test_addr;
  logic       test_write;
  logic [6:0] test_read;

  always_comb begin
    test_select = bist_active || clear_active_q;
    test_addr   = bist_active ? bist_addr  : clear_addr_q;
    test_write  = bist_active ? bist_write : clear_active_q && rst_n;
    test_read   = {!(bist_active && bist_addr[7]), 6'b111111};
  end

  // ---------------------------------------------------------------------------
  // Pin selection
  // ---------------------------------------------------------------------------

  // Each pin is one AND-OR of the lookup, command and test legs, with the
  // lookup leg enabled only when neither registered select is set. A command
  // slot passes every pipe, so the command leg is masked while the test leg
  // selects; otherwise its address and data would be ORed into the test's.
  logic [7:0]  lookup_addr [7];
  logic [6:0]  lookup_select;
  logic [6:0]  command_select;
  logic [7:0]  pin_addr    [7];
  logic [63:0] pin_wdata   [7];
  logic [6:0]  pin_ce;
  logic [6:0]  pin_we;

  assign next_hop_rdata = next_hop_bank ? next_hop1_rdata : next_hop0_rdata;

  always_comb begin
    lookup_addr[VNI]       = vni_addr;
    lookup_addr[NEXT_HOP0] = next_hop_addr;
    lookup_addr[NEXT_HOP1] = next_hop_addr;
    lookup_addr[ENDPOINT]  = next_hop_rdata[55:48];
    lookup_addr[GROUP]     = endpoint_rdata[39:32];
    lookup_addr[MEMBER]    = member_addr;
    lookup_addr[REWRITE]   = {1'b0, member_rdata[62:56]};

    for (int k = 0; k < 7; k++) begin
      lookup_select[k]  = !(cfg_select[k] || test_select);
      command_select[k] = cfg_select[k] && !test_select;
      pin_addr[k]       = ({8{lookup_select[k]}}  & lookup_addr[k])
                        | ({8{command_select[k]}} & cfg_addr)
                        | ({8{test_select}}       & test_addr);
      pin_wdata[k]      = ({64{command_select[k]}} & cfg_data)
                        | ({64{test_select}}       & {64{bist_active && bist_bit}});
      pin_ce[k]         = (lookup_select[k] && lookup_read[k])
                        || command_select[k]
                        || (test_select && test_read[k]);
      pin_we[k]         = (command_select[k] && cfg_write[k])
                        || (test_select && test_write && test_read[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  nhr_sram_256x34 u_vni (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pin_ce[VNI]),
    .we        (pin_we[VNI]),
    .addr      (pin_addr[VNI]),
    .wdata     (pin_wdata[VNI][33:0]),
    .rdata     (vni_rdata)
  );

  nhr_sram_256x64 u_next_hop0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pin_ce[NEXT_HOP0]),
    .we        (pin_we[NEXT_HOP0]),
    .addr      (pin_addr[NEXT_HOP0]),
    .wdata     (pin_wdata[NEXT_HOP0]),
    .rdata     (next_hop0_rdata)
  );

  nhr_sram_256x64 u_next_hop1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pin_ce[NEXT_HOP1]),
    .we        (pin_we[NEXT_HOP1]),
    .addr      (pin_addr[NEXT_HOP1]),
    .wdata     (pin_wdata[NEXT_HOP1]),
    .rdata     (next_hop1_rdata)
  );

  nhr_sram_256x64 u_endpoint (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pin_ce[ENDPOINT]),
    .we        (pin_we[ENDPOINT]),
    .addr      (pin_addr[ENDPOINT]),
    .wdata     (pin_wdata[ENDPOINT]),
    .rdata     (endpoint_rdata)
  );

  nhr_sram_256x32 u_group (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pin_ce[GROUP]),
    .we        (pin_we[GROUP]),
    .addr      (pin_addr[GROUP]),
    .wdata     (pin_wdata[GROUP][31:0]),
    .rdata     (group_rdata)
  );

  nhr_sram_256x64 u_member (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pin_ce[MEMBER]),
    .we        (pin_we[MEMBER]),
    .addr      (pin_addr[MEMBER]),
    .wdata     (pin_wdata[MEMBER]),
    .rdata     (member_rdata)
  );

  nhr_sram_128x64 u_rewrite (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pin_ce[REWRITE]),
    .we        (pin_we[REWRITE]),
    .addr      (pin_addr[REWRITE][6:0]),
    .wdata     (pin_wdata[REWRITE]),
    .rdata     (rewrite_rdata)
  );

endmodule
