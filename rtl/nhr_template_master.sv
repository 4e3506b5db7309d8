// ============================================================================
// nhr_template_master.sv : master copy of the tunnel templates
// ============================================================================

module nhr_template_master
  import nhr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,

  input  logic [TEMPLATE_WIDTH-1:0] cmd_data,
  input  logic                      load,
  input  logic                      write,
  input  logic [2:0]                index,

  output logic [TEMPLATE_WIDTH-1:0] read_data
);

  localparam int FIELDS_WIDTH = TEMPLATE_WIDTH - 1;

  // ==========================================================================
  // Pending write, edge t+10
  // ==========================================================================

  // The command register may take the next packet at t+10, so the write data
  // is copied here before the template changes at t+12.
  logic                      pending_clk;
  logic [TEMPLATE_WIDTH-1:0] pending;

  nhr_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (load),
    .scan_mode (scan_mode),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= cmd_data;
  end

  // ==========================================================================
  // Templates, edge t+12
  // ==========================================================================

  logic [TEMPLATES-1:0]    select;
  logic [TEMPLATES-1:0]    template_clk;
  logic [TEMPLATES-1:0]    template_valid;
  logic [FIELDS_WIDTH-1:0] template_fields [TEMPLATES];

  for (genvar i = 0; i < TEMPLATES; i++) begin : g_template

    assign select[i] = write & (index == 3'(i));

    nhr_clock_gate u_gate (
      .clk       (clk),
      .enable    (select[i]),
      .scan_mode (scan_mode),
      .gated_clk (template_clk[i])
    );

    logic [FIELDS_WIDTH-1:0] fields;

    always_ff @(posedge template_clk[i]) begin
      fields <= pending[FIELDS_WIDTH-1:0];
    end

    assign template_fields[i] = fields;

    // Valid bits stay on the free clock so that reset clears them and keeps the fields
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        template_valid[i] <= 1'b0;
      end else if (select[i]) begin
        template_valid[i] <= pending[FIELDS_WIDTH];
      end
    end

  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  assign read_data = {template_valid[index], template_fields[index]};

endmodule
