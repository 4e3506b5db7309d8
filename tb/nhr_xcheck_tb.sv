// =============================================================================
// nhr_xcheck_tb.sv : four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module nhr_xcheck_tb;

  import nhr_pkg::PIPES;
  import nhr_ref_model::*;

  // ===========================================================================
  // Clocks, ports and design
  // ===========================================================================

  localparam int  SCAN_CHAINS = 2 + 4 * PIPES;
  localparam real CLK_LOW_NS  = 0.471;
  localparam real CLK_HIGH_NS = 0.472;
  localparam real TCK_HALF_NS = 20.0;
  localparam real WATCHDOG_NS = 10_000.0;
  localparam int  ERROR_LIMIT = 20;

  localparam bit [MAX_PIPES-1:0] ALL_PIPES = MAX_PIPES'((1 << PIPES) - 1);

  // Every input but the clocks starts unknown, as the design does
  logic                       clk = 0;
  logic                       rst_n;
  logic [PIPES-1:0]           desc_valid;
  logic [PIPES*DESC_BITS-1:0] desc_data;
  wire  [PIPES-1:0]           hdr_valid;
  wire  [PIPES*HDR_BITS-1:0]  hdr_data;
  logic                       tck = 0;
  logic                       tms;
  logic                       tdi;
  logic                       trst_n;
  wire                        tdo;
  logic                       scan_en;
  logic                       scan_mode;
  logic [SCAN_CHAINS-1:0]     scan_in;
  wire  [SCAN_CHAINS-1:0]     scan_out;

  nhr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial
    forever begin
      #(CLK_LOW_NS)  clk = 1;
      #(CLK_HIGH_NS) clk = 0;
    end

  initial
    forever #(TCK_HALF_NS) tck = ~tck;

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog expired at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int     errors       = 0;
  longint edge_count   = 0;
  longint reset_edge   = -1;
  longint release_edge = -1;
  bit     tap_reset    = 0;
  int     sent [PIPES];
  int     seen [PIPES];

  function automatic void report_unknown(string name, logic value);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("%s is %b at clk edge %0d, %0t", name, value, edge_count, $realtime);
  endfunction

  always @(negedge trst_n)
    tap_reset = 1;

  // Values read here are those after the previous edge, as a receiver samples them
  always @(posedge clk) begin
    edge_count++;
    if (reset_edge < 0 && rst_n === 1'b0)
      reset_edge = edge_count;
    if (reset_edge >= 0 && release_edge < 0 && rst_n === 1'b1)
      release_edge = edge_count;
    if (reset_edge >= 0 && edge_count > reset_edge + RESET_ACT)
      for (int p = 0; p < PIPES; p++) begin
        if ($isunknown(hdr_valid[p]))
          report_unknown($sformatf("hdr_valid[%0d]", p), hdr_valid[p]);
        else if (hdr_valid[p])
          seen[p]++;
      end
    if (tap_reset && $isunknown(tdo))
      report_unknown("tdo", tdo);
  end

  always @(posedge tck)
    if (tap_reset && $isunknown(tdo))
      report_unknown("tdo", tdo);

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  nhr_random random;
  bit [7:0]  tag      = 0;
  bit        tap_busy = 0;

  // Inputs for the next edge, counting the descriptors that must give a word
  task automatic drive(bit [MAX_PIPES-1:0] valid, desc_t data [MAX_PIPES]);
    @(negedge clk);
    for (int p = 0; p < PIPES; p++) begin
      desc_valid[p] = valid[p];
      desc_data[p*DESC_BITS +: DESC_BITS] = data[p];
      if (valid[p])
        sent[p]++;
    end
  endtask

  task automatic idle(int cycles);
    desc_t data [MAX_PIPES];
    repeat (cycles) begin
      foreach (data[p])
        data[p] = random.bits_desc();
      drive('0, data);
    end
  endtask

  task automatic lookups(int cycles);
    desc_t data [MAX_PIPES];
    repeat (cycles) begin
      foreach (data[p])
        data[p] = lookup_desc(random.chance(30) ? KIND_IPV6 : KIND_IPV4, random.bits128(),
                              random.bits128(), 16'(random.next32()), 16'(random.next32()),
                              8'(random.next32()), 8'(random.range(0, 3)),
                              9'(random.range(0, 511)), 16'(random.range(46, 9216)), '0);
      drive(ALL_PIPES, data);
    end
  endtask

  // One packet on pipe 0 with lookups on the others, then the spacing
  task automatic packet(bit [1:0] op, int code, bit [3:0] pipe_field, int addr,
                        bit [112:0] value);
    desc_t data [MAX_PIPES];
    foreach (data[p])
      data[p] = random.bits_desc();
    tag++;
    data[0] = config_desc(op, 4'(code), pipe_field, 8'(addr), tag, value, '0);
    drive(MAX_PIPES'(1), data);
    lookups(CFG_SPACING - 1);
  endtask

  // Instruction register capture, to see tdo move
  task automatic tap_step(bit mode, bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_capture();
    logic [3:0] captured;
    logic       unused;
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, 1, captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (captured !== 4'b0001) begin
      errors++;
      $error("instruction capture read %b", captured);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    random = new(1);
    foreach (sent[p]) begin
      sent[p] = 0;
      seen[p] = 0;
    end

    // Two edges with every input unknown
    repeat (2)
      @(posedge clk);

    // Both resets, the port's for two tck periods
    @(negedge clk);
    rst_n     = 0;
    scan_en   = 0;
    scan_mode = 0;
    scan_in   = '0;
    tms       = 1;
    tdi       = 0;
    trst_n    = 0;
    fork
      begin
        #(4 * TCK_HALF_NS + 3.0);
        trst_n = 1;
      end
    join_none
    repeat (4)
      @(negedge clk);

    // Clear pass, with unknown data on invalid slots
    rst_n      = 1;
    desc_valid = '0;
    wait (release_edge >= 0);
    while (edge_count + 2 < release_edge + CLEAR_READY)
      @(negedge clk);

    // Traffic, configuration and the test access port
    tap_busy = 1;
    fork
      begin
        tap_capture();
        tap_busy = 0;
      end
      begin
        lookups(16);
        packet(2'd1, TBL_VNI, 4'b1000, 1, 113'({1'b1, 1'b0, random.next32()}));
        packet(2'd0, TBL_VNI, 4'd3, 1, '0);
        packet(2'd1, TBL_TEMPLATE, 4'd0, 2, 113'(random.bits128()));
        packet(2'd0, TBL_COUNTER, 4'd5, 0, '0);
        lookups(32);
        while (tap_busy)
          idle(1);
      end
    join
    idle(LATENCY + 4);

    foreach (sent[p])
      if (seen[p] != sent[p]) begin
        errors++;
        $error("pipe %0d gave %0d header words for %0d descriptors", p, seen[p], sent[p]);
      end
    $display("INFO reset low at edge %0d, high at edge %0d, %0d edges checked", reset_edge,
             release_edge, edge_count - reset_edge - RESET_ACT);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
