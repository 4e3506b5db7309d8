// ============================================================================
// nhr_sram_256x64.sv : 256 x 64 SRAM with scan output bypass
// ============================================================================

module nhr_sram_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic [63:0] bypass_q;

  fakeram_256x64 u_macro (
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
