// ============================================================================
// nhr_cfg_decoder.sv : configuration packet checks and command issue
// ============================================================================

module nhr_cfg_decoder
  import nhr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,

  input  logic                          req_valid,
  input  logic [CFG_REQ_WIDTH-1:0]      req_data,

  output logic                          cmd_valid,
  output logic                          cmd_write,
  output logic [TABLE_WIDTH-1:0]        cmd_table,
  output logic [PIPE_ID_WIDTH-1:0]      cmd_pipe,
  output logic                          cmd_all,
  output logic [ADDR_WIDTH-1:0]         cmd_addr,
  output logic [CFG_DATA_WIDTH-1:0]     cmd_data,

  output logic                          template_load,
  output logic                          template_write,
  output logic                          template_read,
  output logic [2:0]                    template_index,

  output logic                          reply_valid,
  output logic [STATUS_WIDTH-1:0]       reply_status,
  output logic [REPLY_HEADER_WIDTH-1:0] reply_header
);

  // ==========================================================================
  // Request register, edge t+1
  // ==========================================================================

  logic                     request_valid;
  logic [CFG_REQ_WIDTH-1:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request <= req_data;
  end

  logic [1:0]                op;
  logic [TABLE_WIDTH-1:0]    table_code;
  logic [3:0]                pipe;
  logic [ADDR_WIDTH-1:0]     addr;
  logic [TAG_WIDTH-1:0]      tag;
  logic [CFG_DATA_WIDTH-1:0] data;

  assign op         = request[CFG_OP_LSB    +: 2];
  assign table_code = request[CFG_TABLE_LSB +: TABLE_WIDTH];
  assign pipe       = request[CFG_PIPE_LSB  +: 4];
  assign addr       = request[CFG_ADDR_LSB  +: ADDR_WIDTH];
  assign tag        = request[CFG_TAG_LSB   +: TAG_WIDTH];
  assign data       = request[CFG_DATA_LSB  +: CFG_DATA_WIDTH];

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [2:0] spacing;
  logic       too_close;
  logic       is_write;
  logic       is_template;
  logic       is_counter;
  logic       invalid;
  logic       absent;
  logic       issue;
  logic [2:0] code;

  assign too_close   = |spacing;
  assign is_write    = op[0];
  assign is_template = (table_code == TABLE_TEMPLATE);
  assign is_counter  = (table_code == TABLE_COUNTER);

  assign invalid = op[1]
                 | (table_code > TABLE_COUNTER)
                 | (is_counter & is_write)
                 | (is_counter & (|addr))
                 | ((table_code == TABLE_MAC_REWRITE) & addr[7])
                 | (is_template & (|addr[7:3]));

  // Template commands ignore the pipe field
  assign absent = !is_template
                & ((!is_write & pipe[3]) | (!pipe[3] & ({1'b0, pipe[2:0]} >= 4'(PIPES))));

  always_comb begin
    if (too_close) begin
      code = CODE_REFUSED;
    end else if (invalid) begin
      code = CODE_INVALID;
    end else if (absent) begin
      code = CODE_NO_PIPE;
    end else if (is_write) begin
      code = CODE_WRITE_DONE;
    end else begin
      code = CODE_READ_DONE;
    end
  end

  assign issue = request_valid & !too_close & !invalid & !absent;

  // ==========================================================================
  // Spacing from the last issued packet
  // ==========================================================================

  // Seven at issue, so that the first packet accepted again is eight slots later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (issue) begin
      spacing <= 3'd7;
    end else if (too_close) begin
      spacing <= spacing - 3'd1;
    end
  end

  // ==========================================================================
  // Command register in the strip, edge t+2
  // ==========================================================================

  logic command_clk;

  nhr_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_mode (scan_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
  end

  // Fields hold until the next issue, because the template master takes the data at t+10
  always_ff @(posedge command_clk) begin
    cmd_write <= is_write;
    cmd_table <= table_code;
    cmd_pipe  <= pipe[2:0];
    cmd_all   <= is_write & (pipe[3] | is_template);
    cmd_addr  <= addr;
    cmd_data  <= data;
  end

  // ==========================================================================
  // Reply header delay line, edges t+2 to t+11
  // ==========================================================================

  // Stage s is loaded at edge t+2+s
  localparam int LINE_STAGES = 10;
  localparam int LOAD_STAGE  = 7;
  localparam int LAST_STAGE  = LINE_STAGES - 1;

  logic [LINE_STAGES-1:0]        line_valid;
  logic [2:0]                    line_code   [LINE_STAGES];
  logic [REPLY_HEADER_WIDTH-1:0] line_header [LINE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE_STAGES-2:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_code[0]   <= code;
    line_header[0] <= {op, addr, pipe, table_code, tag};
    for (int s = 1; s < LINE_STAGES; s++) begin
      line_code[s]   <= line_code[s-1];
      line_header[s] <= line_header[s-1];
    end
  end

  // ==========================================================================
  // Template master control
  // ==========================================================================

  logic load_template;
  logic last_template;

  assign load_template = (line_header[LOAD_STAGE][REPLY_TABLE_LSB +: TABLE_WIDTH] == TABLE_TEMPLATE);
  assign last_template = (line_header[LAST_STAGE][REPLY_TABLE_LSB +: TABLE_WIDTH] == TABLE_TEMPLATE);

  assign template_load  = line_valid[LOAD_STAGE] & load_template & (line_code[LOAD_STAGE] == CODE_WRITE_DONE);
  assign template_write = line_valid[LAST_STAGE] & last_template & (line_code[LAST_STAGE] == CODE_WRITE_DONE);
  assign template_read  = line_valid[LAST_STAGE] & last_template & (line_code[LAST_STAGE] == CODE_READ_DONE);
  assign template_index = line_header[LAST_STAGE][REPLY_ADDR_LSB +: 3];

  // ==========================================================================
  // Reply header
  // ==========================================================================

  assign reply_valid  = line_valid[LAST_STAGE];
  assign reply_status = {REPLY_STATUS_HIGH, line_code[LAST_STAGE]};
  assign reply_header = line_header[LAST_STAGE];

endmodule
