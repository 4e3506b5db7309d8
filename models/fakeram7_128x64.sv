// ============================================================================
// fakeram7_128x64.sv : behavioural model of the 128 x 64 kit SRAM
// ============================================================================

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter int BITS       = 64;
  parameter int WORD_DEPTH = 128;
  parameter int ADDR_WIDTH = 7;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic [BITS-1:0] mem [WORD_DEPTH];
  logic            stuck_bit0;

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------

  // A bench names memories in +sram_fault by parts of their instance path,
  // separated by ':' and found in that order, because netlists rename the
  // levels between a partition and its SRAMs. Alternatives are separated by
  // '|', and an empty part matches nothing. Each named memory then reads
  // data bit 0 as 1 at every address.
  function automatic bit path_contains(string text, string pattern);
    int position;
    int piece_start;
    bit matched;
    position    = 0;
    piece_start = 0;
    matched     = 1'b1;
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern[index] == ":" || pattern[index] == "|") begin
        string piece;
        piece = pattern.substr(piece_start, index - 1);
        if (piece.len() == 0)
          matched = 1'b0;
        if (matched) begin
          matched = 1'b0;
          for (int start = position; start + piece.len() <= text.len(); start++) begin
            if (text.substr(start, start + piece.len() - 1) == piece) begin
              position = start + piece.len();
              matched  = 1'b1;
              break;
            end
          end
        end
        if (index == pattern.len() || pattern[index] == "|") begin
          if (matched)
            return 1'b1;
          position = 0;
          matched  = 1'b1;
        end
        piece_start = index + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string pattern;
    stuck_bit0 = 1'b0;
    if ($value$plusargs("sram_fault=%s", pattern))
      stuck_bit0 = path_contains($sformatf("%m"), pattern);
  end

  // ---------------------------------------------------------------------------
  // Usage check
  // ---------------------------------------------------------------------------

  // +sram_quiet=FROM:TO names rising edges of clk, counted from 1 at time
  // zero, at which the memory must not be enabled. The check sits here
  // because a bench cannot see the macro pins, in RTL or in a netlist.
  // +sram_count=FROM:TO:N asks for exactly N enabled edges from FROM to TO,
  // judged at edge TO + 1.
  int unsigned clock_edge;
  int unsigned quiet_from;
  int unsigned quiet_to;
  bit          quiet_check;
  int unsigned count_from;
  int unsigned count_to;
  int unsigned count_expected;
  int unsigned count_seen;
  bit          count_check;

  initial begin
    string window;
    clock_edge     = 0;
    quiet_from     = 0;
    quiet_to       = 0;
    quiet_check    = 1'b0;
    count_from     = 0;
    count_to       = 0;
    count_expected = 0;
    count_seen     = 0;
    count_check    = 1'b0;
    if ($value$plusargs("sram_quiet=%s", window))
      quiet_check = $sscanf(window, "%d:%d", quiet_from, quiet_to) == 2;
    if ($value$plusargs("sram_count=%s", window)) begin
      count_check = $sscanf(window, "%d:%d:%d", count_from, count_to, count_expected) == 3;
      if (!count_check)
        $error("%m: +sram_count=%s is not FROM:TO:N", window);
    end
  end

  always @(posedge clk) begin
    clock_edge = clock_edge + 1;
    if (quiet_check && ce_in && clock_edge >= quiet_from && clock_edge <= quiet_to)
      $error("%m: chip enable at clock edge %0d, inside +sram_quiet", clock_edge);
    if (count_check && ce_in && clock_edge >= count_from && clock_edge <= count_to)
      count_seen = count_seen + 1;
    if (count_check && clock_edge == count_to + 1 && count_seen != count_expected)
      $error("%m: %0d chip enables from clock edge %0d to %0d, expected %0d", count_seen,
             count_from, count_to, count_expected);
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | BITS'(stuck_bit0);
    end
  end

endmodule
