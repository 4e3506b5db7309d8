// ============================================================================
// nhr_sram_256x34.sv : 256 x 34 SRAM with scan output bypass
// ============================================================================

module nhr_sram_256x34 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic [33:0] macro_rdata;
  logic [33:0] bypass_q;

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Scan capture reads the registered write data, so no unknown macro
  // output reaches a scan flop.
  always_ff @(posedge clk)
    bypass_q <= wdata;

  assign rdata = scan_mode ? bypass_q : macro_rdata;

endmodule
