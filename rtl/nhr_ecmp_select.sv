// ============================================================================
// nhr_ecmp_select.sv : ECMP member address from group entry and hash
// ============================================================================

module nhr_ecmp_select (
  input  logic        clk,
  input  logic [7:0]  group_base,
  input  logic [7:0]  group_count,
  input  logic        group_entry_valid,
  input  logic [15:0] hash_low,
  output logic [7:0]  member_addr,
  output logic        group_valid,
  output logic        count_zero
);

  // ---------------------------------------------------------------------------
  // Edge 7: group entry
  // ---------------------------------------------------------------------------

  logic [7:0]  base_q;
  logic [7:0]  count_q;
  logic [15:0] hash_q;
  logic        valid_q;
  logic        count_zero_q;

  always_ff @(posedge clk) begin
    base_q       <= group_base;
    count_q      <= group_count;
    valid_q      <= group_entry_valid;
    count_zero_q <= group_count == 8'd0;
    hash_q       <= hash_low;
  end

  assign group_valid = valid_q;
  assign count_zero  = count_zero_q;

  // ---------------------------------------------------------------------------
  // Edge 8: base + ((hash x count) >> 16)
  // ---------------------------------------------------------------------------

  // The base enters the tree as a ninth operand at bit 16, so one carry-
  // propagate adder finishes both the product and the sum.
  typedef logic [23:0] operand_t;

  function automatic operand_t [1:0] compress(operand_t a, operand_t b, operand_t c);
    operand_t [1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  operand_t [8:0] operand;
  operand_t [5:0] level1;
  operand_t [3:0] level2;
  operand_t [2:0] level3;
  operand_t [1:0] level4;
  // Bits below 16 of the sum only feed its carries.
  /* verilator lint_off UNUSEDSIGNAL */
  operand_t       total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < 8; i++)
      operand[i] = count_q[i] ? operand_t'(hash_q) << i : '0;
    operand[8] = {base_q, 16'd0};

    level1[1:0] = compress(operand[0], operand[1], operand[2]);
    level1[3:2] = compress(operand[3], operand[4], operand[5]);
    level1[5:4] = compress(operand[6], operand[7], operand[8]);

    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);

    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2]   = level2[3];

    level4      = compress(level3[0], level3[1], level3[2]);

    total       = level4[0] + level4[1];
  end

  assign member_addr = total[23:16];

endmodule
