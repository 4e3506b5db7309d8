// ============================================================================
// nhr_mbist.sv : March C- test of the seven table SRAMs
// ============================================================================

module nhr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        start,
  input  logic [33:0] vni_rdata,
  input  logic [63:0] next_hop0_rdata,
  input  logic [63:0] next_hop1_rdata,
  input  logic [63:0] endpoint_rdata,
  input  logic [31:0] group_rdata,
  input  logic [63:0] member_rdata,
  input  logic [63:0] rewrite_rdata,
  output logic        busy,
  output logic        finished,
  output logic        test_active,
  output logic [7:0]  test_addr,
  output logic        test_write,
  output logic        test_bit,
  output logic        done,
  output logic        fail,
  output logic [2:0]  fail_mem
);

  // ---------------------------------------------------------------------------
  // Start detection
  // ---------------------------------------------------------------------------

  // The previous sample resets to 1, so a start bit left high from an earlier
  // run must be seen low before it can start another.
  logic start_q;
  logic start_prev_q;
  logic start_rise;

  always_ff @(posedge clk) begin
    start_q <= start;
    if (!rst_n)
      start_prev_q <= 1'b1;
    else
      start_prev_q <= start_q;
  end

  // ---------------------------------------------------------------------------
  // Engine clock
  // ---------------------------------------------------------------------------

  logic engine_clk;
  logic active_q;
  logic wind_down_q;
  logic report_q;

  assign busy       = active_q || wind_down_q || report_q;
  assign start_rise = start_q && !start_prev_q && !busy;

  nhr_clock_gate u_gate (
    .clk       (clk),
    .enable    (busy || start_rise || !rst_n),
    .scan_mode (scan_mode),
    .gated_clk (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------

  // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] addr_q;

  logic       two_ops;
  logic       descending;
  logic       next_descending;
  logic       op_read;
  logic       op_bit;
  logic       last_addr;

  always_comb begin
    two_ops         = element_q inside {3'd1, 3'd2, 3'd3, 3'd4};
    descending      = element_q inside {3'd3, 3'd4};
    next_descending = element_q inside {3'd2, 3'd3};
    op_read         = (element_q == 3'd5) || (two_ops && !second_q);
    op_bit          = (element_q inside {3'd2, 3'd4}) ^ (two_ops && second_q);
    last_addr       = addr_q == (descending ? 8'd0 : 8'd255);
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      wind_down_q <= 1'b0;
      report_q    <= 1'b0;
      element_q   <= 3'd0;
      second_q    <= 1'b0;
      addr_q      <= 8'd0;
    end else if (start_rise) begin
      active_q    <= 1'b1;
      element_q   <= 3'd0;
      second_q    <= 1'b0;
      addr_q      <= 8'd0;
    end else begin
      wind_down_q <= active_q && element_q == 3'd5 && last_addr;
      report_q    <= wind_down_q;
      if (active_q) begin
        if (two_ops && !second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          if (last_addr) begin
            element_q <= element_q + 3'd1;
            addr_q    <= next_descending ? 8'd255 : 8'd0;
            if (element_q == 3'd5)
              active_q <= 1'b0;
          end else begin
            addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
          end
        end
      end
    end
  end

  assign test_active = active_q;
  assign test_addr   = addr_q;
  assign test_write  = active_q && !op_read;
  assign test_bit    = op_bit;
  assign finished    = report_q;

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  // Read data appear after the edge that takes the read, so the compare of a
  // read runs one cycle behind it. The 128-word table is compared only in
  // the lower half of the address range.
  logic       compare_q;
  logic       compare_small_q;
  logic       expect_q;
  logic [6:0] mismatch;
  logic [6:0] mismatch_q;

  always_comb begin
    mismatch[0] = vni_rdata       != {34{expect_q}};
    mismatch[1] = next_hop0_rdata != {64{expect_q}};
    mismatch[2] = next_hop1_rdata != {64{expect_q}};
    mismatch[3] = endpoint_rdata  != {64{expect_q}};
    mismatch[4] = group_rdata     != {32{expect_q}};
    mismatch[5] = member_rdata    != {64{expect_q}};
    mismatch[6] = rewrite_rdata   != {64{expect_q}} && compare_small_q;
  end

  always_ff @(posedge engine_clk) begin
    compare_q       <= active_q && op_read;
    compare_small_q <= !addr_q[7];
    expect_q        <= op_bit;
    if (!rst_n || start_rise)
      mismatch_q <= '0;
    else if (compare_q)
      mismatch_q <= mismatch_q | mismatch;
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic       done_q;
  logic       fail_q;
  logic [2:0] fail_mem_q;
  logic [2:0] lowest;

  always_comb begin
    lowest = 3'd0;
    for (int i = 6; i >= 0; i--)
      if (mismatch_q[i])
        lowest = 3'(i);
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n || start_rise) begin
      done_q     <= 1'b0;
      fail_q     <= 1'b0;
      fail_mem_q <= 3'd0;
    end else if (report_q) begin
      done_q     <= 1'b1;
      fail_q     <= |mismatch_q;
      fail_mem_q <= lowest;
    end
  end

  assign done     = done_q;
  assign fail     = fail_q;
  assign fail_mem = fail_mem_q;

endmodule
