// ============================================================================
// nhr_template_store.sv : local tunnel template copies and select
// ============================================================================

module nhr_template_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         write,
  input  logic [2:0]   write_index,
  input  logic [112:0] write_data,
  input  logic [2:0]   read_index,
  output logic [112:0] template_entry
);

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic [111:0] copy_field [8];
  logic [7:0]   copy_valid;

  for (genvar i = 0; i < 8; i++) begin : g_copy
    logic         load;
    logic         copy_clk;
    logic [111:0] field_q;
    logic         valid_q;

    assign load = (write && write_index == 3'(i)) || !rst_n;

    nhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_mode (scan_mode),
      .gated_clk (copy_clk)
    );

    // The fields take the command bus during reset too, which is harmless
    // because the valid bit is cleared at the same edge.
    always_ff @(posedge copy_clk) begin
      field_q <= write_data[111:0];
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= write_data[112];
    end

    assign copy_field[i] = field_q;
    assign copy_valid[i] = valid_q;
  end

  // ---------------------------------------------------------------------------
  // Edge 10: select
  // ---------------------------------------------------------------------------

  logic [112:0] entry_q;

  always_ff @(posedge clk)
    entry_q <= {copy_valid[read_index], copy_field[read_index]};

  assign template_entry = entry_q;

endmodule
