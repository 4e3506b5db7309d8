// ============================================================================
// nhr_bist_ctrl.sv : BIST start and status clock-domain crossings
// ============================================================================

module nhr_bist_ctrl
  import nhr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 tck,

  input  logic [PIPES-1:0]                     ctrl,
  output logic [PIPES-1:0]                     bist_start,

  input  logic [PIPES-1:0]                     part_done,
  input  logic [PIPES-1:0]                     part_fail,
  input  logic [PIPES-1:0][MEM_CODE_WIDTH-1:0] part_fail_mem,
  output logic [PIPES-1:0]                     done_sync,
  output logic [PIPES-1:0]                     fail_sync,
  output logic [PIPES-1:0][MEM_CODE_WIDTH-1:0] fail_mem_sync
);

  localparam int STATUS_BITS = 2 + MEM_CODE_WIDTH;

  // ==========================================================================
  // Start bits into the core clock
  // ==========================================================================

  logic [PIPES-1:0] start_sync;

  nhr_sync #(
    .WIDTH (PIPES)
  ) u_start_sync (
    .clk      (clk),
    .async_in (ctrl),
    .sync_out (start_sync)
  );

  // Strip stage toward the partitions
  always_ff @(posedge clk) begin
    bist_start <= start_sync;
  end

  // ==========================================================================
  // Status bits into the test clock
  // ==========================================================================

  logic [PIPES-1:0][STATUS_BITS-1:0] status_raw;
  logic [PIPES-1:0][STATUS_BITS-1:0] status_sync;
  logic [PIPES-1:0][STATUS_BITS-1:0] status_prev_q;
  logic [PIPES-1:0][STATUS_BITS-1:0] status_held_q;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      status_raw[p] = {part_fail_mem[p], part_fail[p], part_done[p]};
    end
  end

  nhr_sync #(
    .WIDTH (PIPES * STATUS_BITS)
  ) u_status_sync (
    .clk      (tck),
    .async_in (status_raw),
    .sync_out (status_sync)
  );

  // A pipe's done, fail and mem change together in the core, at the end of a
  // run or at rst_n, but their synchronizers can resolve one change on
  // different tck edges. The held value takes a pipe's bits only when two
  // samples in a row agree, so a capture sees the old or the new result,
  // never a mix such as done without its fail.
  always_ff @(posedge tck) begin
    status_prev_q <= status_sync;
    for (int p = 0; p < PIPES; p++) begin
      if (status_sync[p] == status_prev_q[p]) begin
        status_held_q[p] <= status_sync[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      done_sync[p]     = status_held_q[p][0];
      fail_sync[p]     = status_held_q[p][1];
      fail_mem_sync[p] = status_held_q[p][2 +: MEM_CODE_WIDTH];
    end
  end

endmodule
