// ============================================================================
// nhr_flow_hash.sv : two-stage CRC-32 of the inner flow
// ============================================================================

module nhr_flow_hash (
  input  logic         clk,
  input  logic [295:0] flow_key,
  input  logic         full_address,
  output logic [31:0]  hash
);

  localparam int          KEY_BITS   = 296;
  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT   = 32'hFFFF_FFFF;

  typedef logic [KEY_BITS-1:0]       key_mask_t;
  typedef logic [31:0][KEY_BITS-1:0] crc_matrix_t;

  // ---------------------------------------------------------------------------
  // CRC as a linear map
  // ---------------------------------------------------------------------------

  // Row b of the matrix marks the key bits whose XOR gives CRC bit b, from a
  // zero start. The key is shifted in from bit 295 down to bit 0.
  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t state;
    key_mask_t   feedback;
    for (int b = 0; b < 32; b++)
      state[b] = '0;
    for (int index = KEY_BITS - 1; index >= 0; index--) begin
      feedback        = state[31];
      feedback[index] = ~feedback[index];
      for (int b = 31; b > 0; b--)
        state[b] = state[b-1] ^ (POLYNOMIAL[b] ? feedback : '0);
      state[0] = feedback;
    end
    return state;
  endfunction

  // The initial value alone, over an all-zero key
  function automatic logic [31:0] crc_offset();
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int index = 0; index < KEY_BITS; index++)
      crc = {crc[30:0], 1'b0} ^ (crc[31] ? POLYNOMIAL : '0);
    return crc;
  endfunction

  localparam crc_matrix_t MATRIX = crc_matrix();
  localparam logic [31:0] OFFSET = crc_offset();

  // Key regions: the upper 96 bits of each address count only when the
  // descriptor carries full addresses.
  localparam key_mask_t SOURCE_UPPER      = {{96{1'b1}}, 200'd0};
  localparam key_mask_t DESTINATION_UPPER = {128'd0, {96{1'b1}}, 72'd0};
  localparam key_mask_t ALWAYS            = ~(SOURCE_UPPER | DESTINATION_UPPER);

  // ---------------------------------------------------------------------------
  // Edge 1: partial sums
  // ---------------------------------------------------------------------------

  logic [31:0] source_upper_q;
  logic [31:0] destination_upper_q;
  logic [31:0] always_q;
  logic        full_address_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      source_upper_q[b]      <= ^(flow_key & MATRIX[b] & SOURCE_UPPER);
      destination_upper_q[b] <= ^(flow_key & MATRIX[b] & DESTINATION_UPPER);
      always_q[b]            <= ^(flow_key & MATRIX[b] & ALWAYS);
    end
    full_address_q <= full_address;
  end

  // ---------------------------------------------------------------------------
  // Edge 2: combine
  // ---------------------------------------------------------------------------

  logic [31:0] hash_q;

  always_ff @(posedge clk)
    hash_q <= OFFSET ^ always_q ^ (full_address_q ? source_upper_q ^ destination_upper_q : '0);

  assign hash = hash_q;

endmodule
