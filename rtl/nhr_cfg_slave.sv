// ============================================================================
// nhr_cfg_slave.sv : configuration command, read data and collisions
// ============================================================================

module nhr_cfg_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [2:0]   pipe_id,
  input  logic         cfg_cmd_valid,
  input  logic         cfg_cmd_write,
  input  logic [3:0]   cfg_cmd_table,
  input  logic [2:0]   cfg_cmd_pipe,
  input  logic         cfg_cmd_all,
  input  logic [7:0]   cfg_cmd_addr,
  input  logic [112:0] cfg_cmd_data,
  input  logic         lookup_valid,
  output logic         collision,
  output logic [6:0]   table_select,
  output logic [6:0]   table_write,
  output logic [7:0]   command_addr,
  output logic [112:0] command_data,
  output logic         template_write,
  input  logic [33:0]  vni_rdata,
  input  logic [63:0]  next_hop0_rdata,
  input  logic [63:0]  next_hop1_rdata,
  input  logic [63:0]  endpoint_rdata,
  input  logic [31:0]  group_rdata,
  input  logic [63:0]  member_rdata,
  input  logic [63:0]  rewrite_rdata,
  output logic         cfg_rsp_valid,
  output logic [112:0] cfg_rsp_data
);

  localparam logic [3:0] TABLE_REWRITE  = 4'd6;
  localparam logic [3:0] TABLE_TEMPLATE = 4'd7;
  localparam logic [3:0] TABLE_COUNTER  = 4'd8;

  // ---------------------------------------------------------------------------
  // Edge 3: command register
  // ---------------------------------------------------------------------------

  // The command holds from edge 3 to edge 10 of its slot; the decoder keeps
  // issued commands 8 slots apart, so the next one loads at edge 11 or later.
  logic         command_clk;
  logic         write_q;
  logic [3:0]   table_q;
  logic [2:0]   pipe_q;
  logic         all_q;
  logic [7:0]   addr_q;
  logic [112:0] data_q;

  nhr_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cfg_cmd_valid),
    .scan_mode (scan_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= cfg_cmd_write;
    table_q <= cfg_cmd_table;
    pipe_q  <= cfg_cmd_pipe;
    all_q   <= cfg_cmd_all;
    addr_q  <= cfg_cmd_addr;
    data_q  <= cfg_cmd_data;
  end

  assign command_addr = addr_q;
  assign command_data = data_q;

  // ---------------------------------------------------------------------------
  // Slot position
  // ---------------------------------------------------------------------------

  // slot_q[k] is set after edge k of a command's slot.
  logic [9:3] slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_q <= '0;
    else
      slot_q <= {slot_q[8:3], cfg_cmd_valid};
  end

  // ---------------------------------------------------------------------------
  // Table pins
  // ---------------------------------------------------------------------------

  logic target;
  logic read_target;

  assign target      = pipe_q == pipe_id || all_q;
  assign read_target = pipe_q == pipe_id && !write_q;

  // The select follows the slot in every pipe, so the command owns each SRAM
  // at that table's address edge whatever the pipe carries.
  assign table_select = {slot_q[8], slot_q[7], slot_q[5], slot_q[4], {3{slot_q[3]}}};

  always_comb
    for (int k = 0; k < 7; k++)
      table_write[k] = write_q && target && table_q == 4'(k);

  assign template_write = slot_q[9] && write_q && table_q == TABLE_TEMPLATE;

  // ---------------------------------------------------------------------------
  // Collision counter
  // ---------------------------------------------------------------------------

  // Pipe 0 carries the configuration packet itself in the slot.
  logic        counter_clk;
  logic [15:0] counter_q;

  assign collision = slot_q[3] && lookup_valid && pipe_id != 3'd0;

  nhr_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (collision || !rst_n),
    .scan_mode (scan_mode),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n)
      counter_q <= 16'd0;
    else if (counter_q != 16'hFFFF)
      counter_q <= counter_q + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  // Each table's read data are valid for one cycle after its address edge.
  logic        capture;
  logic        capture_clk;
  logic [63:0] capture_data;
  logic [63:0] capture_q;

  always_comb begin
    capture      = 1'b0;
    capture_data = next_hop0_rdata;
    case (table_q)
      4'd0: begin
        capture      = slot_q[4];
        capture_data = {30'd0, vni_rdata};
      end
      4'd1: capture = slot_q[4];
      4'd2: begin
        capture      = slot_q[4];
        capture_data = next_hop1_rdata;
      end
      4'd3: begin
        capture      = slot_q[5];
        capture_data = endpoint_rdata;
      end
      4'd4: begin
        capture      = slot_q[6];
        capture_data = {32'd0, group_rdata};
      end
      4'd5: begin
        capture      = slot_q[8];
        capture_data = member_rdata;
      end
      default: ;
    endcase
    capture = capture && read_target;
  end

  nhr_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_mode (scan_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk)
    capture_q <= capture_data;

  // ---------------------------------------------------------------------------
  // Edge 10: response
  // ---------------------------------------------------------------------------

  // The data are forced to 0 outside a response, reset included, for the OR
  // chain at the top.
  logic         respond;
  logic [112:0] response_q;
  logic         response_valid_q;

  assign respond = rst_n && slot_q[9] && read_target && table_q != TABLE_TEMPLATE;

  always_ff @(posedge clk) begin
    if (!respond)
      response_q <= '0;
    else if (table_q == TABLE_REWRITE)
      response_q <= 113'(rewrite_rdata);
    else if (table_q == TABLE_COUNTER)
      response_q <= 113'(counter_q);
    else
      response_q <= 113'(capture_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid_q <= 1'b0;
    else
      response_valid_q <= respond;
  end

  assign cfg_rsp_valid = response_valid_q;
  assign cfg_rsp_data  = response_q;

endmodule
