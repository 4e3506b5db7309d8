// ============================================================================
// nhr_output_stage.sv : header output register and reply slot
// ============================================================================

module nhr_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pipe_zero,
  input  logic         header_valid,
  input  logic [543:0] header,
  input  logic         cfg_reply_valid,
  input  logic [7:0]   cfg_reply_status,
  input  logic [145:0] cfg_reply_data,
  output logic         hdr_valid,
  output logic [543:0] hdr_data
);

  // ---------------------------------------------------------------------------
  // Edge 13: reply inputs
  // ---------------------------------------------------------------------------

  logic         reply_valid_q;
  logic [7:0]   reply_status_q;
  logic [145:0] reply_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reply_valid_q <= 1'b0;
    else
      reply_valid_q <= cfg_reply_valid;
  end

  always_ff @(posedge clk) begin
    reply_status_q <= cfg_reply_status;
    reply_data_q   <= cfg_reply_data;
  end

  // ---------------------------------------------------------------------------
  // Edge 14: output register
  // ---------------------------------------------------------------------------

  // The data are forced to 0 whenever the word is not valid, reset included.
  logic         take_reply;
  logic [543:0] hdr_data_q;
  logic         hdr_valid_q;

  assign take_reply = reply_valid_q && pipe_zero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hdr_valid_q <= 1'b0;
    else
      hdr_valid_q <= take_reply || header_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hdr_data_q <= '0;
    else if (take_reply)
      hdr_data_q <= {reply_status_q, 390'd0, reply_data_q};
    else if (header_valid)
      hdr_data_q <= header;
    else
      hdr_data_q <= '0;
  end

  assign hdr_valid = hdr_valid_q;
  assign hdr_data  = hdr_data_q;

endmodule
