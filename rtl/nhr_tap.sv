// ============================================================================
// nhr_tap.sv : test access port with BIST control and status
// ============================================================================

module nhr_tap
  import nhr_pkg::*;
(
  input  logic                                 tck,
  input  logic                                 trst_n,
  input  logic                                 tms,
  input  logic                                 tdi,
  output logic                                 tdo,

  output logic [PIPES-1:0]                     bist_ctrl,
  input  logic [PIPES-1:0]                     bist_done,
  input  logic [PIPES-1:0]                     bist_fail,
  input  logic [PIPES-1:0][MEM_CODE_WIDTH-1:0] bist_fail_mem
);

  localparam int IR_LENGTH     = 4;
  localparam int CTRL_LENGTH   = 8;
  localparam int STATUS_PIPES  = 8;
  localparam int STATUS_FIELD  = 5;
  localparam int STATUS_LENGTH = STATUS_FIELD * STATUS_PIPES;

  localparam logic [IR_LENGTH-1:0] IR_CAPTURE        = 4'b0001;
  localparam logic [IR_LENGTH-1:0] INSTR_BYPASS      = 4'b1111;
  localparam logic [IR_LENGTH-1:0] INSTR_BIST_CTRL   = 4'b0010;
  localparam logic [IR_LENGTH-1:0] INSTR_BIST_STATUS = 4'b0011;

  // ==========================================================================
  // Controller
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default          : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [IR_LENGTH-1:0] ir_shift;
  logic [IR_LENGTH-1:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_LENGTH-1:1]};
    end
  end

  // The instruction and BIST control update on the falling edge in their
  // Update and Test-Logic-Reset states, as IEEE 1149.1 asks.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_BYPASS;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_ctrl;
  logic select_status;

  assign select_ctrl   = (instruction == INSTR_BIST_CTRL);
  assign select_status = (instruction == INSTR_BIST_STATUS);

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves all three, with tdi entering at the selected length
  logic [STATUS_LENGTH-1:0] dr_shift;
  logic [STATUS_LENGTH-1:0] dr_shifted;
  logic [STATUS_LENGTH-1:0] status;

  always_comb begin
    status = '0;
    for (int p = 0; p < PIPES; p++) begin
      status[STATUS_FIELD*p]                       = bist_done[p];
      status[STATUS_FIELD*p + 1]                   = bist_done[p] & bist_fail[p];
      status[STATUS_FIELD*p + 2 +: MEM_CODE_WIDTH] = bist_fail_mem[p] & {MEM_CODE_WIDTH{bist_done[p]}};
    end
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[STATUS_LENGTH-1:1]};
    if (select_status) begin
      dr_shifted[STATUS_LENGTH-1] = tdi;
    end else if (select_ctrl) begin
      dr_shifted[CTRL_LENGTH-1] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_status) begin
        dr_shift <= status;
      end else if (select_ctrl) begin
        dr_shift[CTRL_LENGTH-1:0] <= CTRL_LENGTH'(bist_ctrl);
      end else begin
        dr_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST control, cleared by trst_n alone and kept through Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_ctrl <= '0;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      bist_ctrl <= dr_shift[PIPES-1:0];
    end
  end

  // ==========================================================================
  // Test data out, falling edge
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
