// ============================================================================
// nhr_reset_pipe.sv : core reset stages at the elbow and strip
// ============================================================================

module nhr_reset_pipe (
  input  logic  clk,
  input  logic  rst_n,
  output logic  part_rst_n,
  output logic  core_rst_n
);

  logic elbow_rst_n;

  // Elbow stage at the pin
  always_ff @(posedge clk) begin
    elbow_rst_n <= rst_n;
  end

  // Strip stage, registered once more in every partition
  always_ff @(posedge clk) begin
    part_rst_n <= elbow_rst_n;
  end

  // Third stage for the top's own registers, matching the partitions
  always_ff @(posedge clk) begin
    core_rst_n <= part_rst_n;
  end

endmodule
