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
  // Gather in each arm's strip, edge t+11
  // ==========================================================================

  // Each arm has its own gather register, so that no read path runs from the
  // far end of an arm to the elbow in one cycle.
  logic                      south_valid;
  logic [CFG_DATA_WIDTH-1:0] south_data;
  logic                      west_valid;
  logic [CFG_DATA_WIDTH-1:0] west_data;
  logic                      south_gather_valid;
  logic [CFG_DATA_WIDTH-1:0] south_gather_data;
  logic                      west_gather_valid;
  logic [CFG_DATA_WIDTH-1:0] west_gather_data;

  always_comb begin
    south_valid = 1'b0;
    south_data  = '0;
    west_valid  = 1'b0;
    west_data   = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (p < SOUTH_PIPES) begin
        south_valid = south_valid | rsp_valid[p];
        south_data  = south_data | rsp_data[p];
      end else begin
        west_valid = west_valid | rsp_valid[p];
        west_data  = west_data | rsp_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_gather_valid <= 1'b0;
      west_gather_valid  <= 1'b0;
    end else begin
      south_gather_valid <= south_valid;
      west_gather_valid  <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    south_gather_data <= south_data;
    west_gather_data  <= west_data;
  end

  logic                      gather_valid;
  logic [CFG_DATA_WIDTH-1:0] gather_data;

  assign gather_valid = south_gather_valid | west_gather_valid;
  assign gather_data  = south_gather_data | west_gather_data;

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
