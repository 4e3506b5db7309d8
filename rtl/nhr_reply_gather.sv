// ============================================================================
// nhr_reply_gather.sv : read data gather and configuration reply
// ============================================================================

module nhr_reply_gather
  import nhr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [PIPES-1:0]                     rsp_valid,
  input  logic [PIPES-1:0][CFG_DATA_WIDTH-1:0] rsp_data,

  input  logic                                 header_valid,
  input  logic [STATUS_WIDTH-1:0]              header_status,
  input  logic [REPLY_HEADER_WIDTH-1:0]        header,
  input  logic                                 template_read,
  input  logic [TEMPLATE_WIDTH-1:0]            template_data,

  output logic                                 reply_valid,
  output logic [STATUS_WIDTH-1:0]              reply_status,
  output logic [CFG_REPLY_WIDTH-1:0]           reply_data
);

  // ==========================================================================
  // Gather in the strip, edge t+11
  // ==========================================================================

  logic                      any_valid;
  logic [CFG_DATA_WIDTH-1:0] any_data;
  logic                      gather_valid;
  logic [CFG_DATA_WIDTH-1:0] gather_data;

  always_comb begin
    any_valid = |rsp_valid;
    any_data  = '0;
    for (int p = 0; p < PIPES; p++) begin
      any_data = any_data | rsp_data[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= any_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_data <= any_data;
  end

  // ==========================================================================
  // Reply register, edge t+12
  // ==========================================================================

  logic [CFG_DATA_WIDTH-1:0]     entry;
  logic [REPLY_HEADER_WIDTH-1:0] reply_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= header_valid;
    end
  end

  // Template reads are answered from the master copy, whatever a pipe returns
  always_ff @(posedge clk) begin
    reply_status <= header_status;
    reply_header <= header;
    if (template_read) begin
      entry <= template_data;
    end else if (gather_valid) begin
      entry <= gather_data;
    end else begin
      entry <= '0;
    end
  end

  assign reply_data = {reply_header, {(REPLY_HEADER_LSB - CFG_DATA_WIDTH){1'b0}}, entry};

endmodule
