// ============================================================================
// nhr_bist_ctrl.sv : BIST start and done clock-domain crossings
// ============================================================================

module nhr_bist_ctrl
  import nhr_pkg::*;
(
  input  logic             clk,
  input  logic             tck,

  input  logic [PIPES-1:0] ctrl,
  output logic [PIPES-1:0] bist_start,

  input  logic [PIPES-1:0] part_done,
  output logic [PIPES-1:0] done_sync
);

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
  // Done bits into the test clock
  // ==========================================================================

  nhr_sync #(
    .WIDTH (PIPES)
  ) u_done_sync (
    .clk      (tck),
    .async_in (part_done),
    .sync_out (done_sync)
  );

endmodule
