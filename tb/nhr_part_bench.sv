// =============================================================================
// nhr_part_bench.sv : self-checking bench of one resolver partition
// =============================================================================

`timescale 1ns/1ps

module nhr_part_bench (
  input  logic         clk,
  input  logic [2:0]   pipe_id,
  output logic         rst_n,
  output logic         desc_valid,
  output logic [335:0] desc_data,
  input  logic         hdr_valid,
  input  logic [543:0] hdr_data,
  input  logic         cfg_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [138:0] cfg_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_cmd_valid,
  output logic         cfg_cmd_write,
  output logic [3:0]   cfg_cmd_table,
  output logic [2:0]   cfg_cmd_pipe,
  output logic         cfg_cmd_all,
  output logic [7:0]   cfg_cmd_addr,
  output logic [112:0] cfg_cmd_data,
  input  logic         cfg_rsp_valid,
  input  logic [112:0] cfg_rsp_data,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [2:0]   bist_fail_mem
);

  // Schedule, in clock edges
  localparam int  RESET_EDGES     = 16;
  localparam int  DROPPED_EDGES   = 200;
  localparam int  SETTLE_EDGES    = 300;
  localparam int  TRAFFIC_START   = RESET_EDGES + 1 + SETTLE_EDGES;
  localparam int  CHECK_FROM      = 4;
  localparam int  COMMAND_SPACING = 8;
  localparam int  QUIET_MARGIN    = 16;
  localparam int  QUIET_TRAFFIC   = 64;
  localparam int  QUIET_LIMIT     = 40_000;
  localparam int  DRAIN_EDGES     = 20;

  // Edges of a slot, counted from edge t of its descriptor
  localparam int  COMMAND_EDGE    = 3;
  localparam int  RESPONSE_EDGE   = 10;
  localparam int  HEADER_EDGE     = 14;

  localparam int  REPORT_LIMIT    = 20;
  localparam real WATCHDOG_NS     = 100_000.0;

  localparam logic [1:0] KIND_IPV4  = 2'd0;
  localparam logic [1:0] KIND_IPV6  = 2'd1;
  localparam logic [1:0] KIND_OTHER = 2'd3;

  localparam int TABLE_REWRITE  = 6;
  localparam int TABLE_TEMPLATE = 7;
  localparam int TABLE_COUNTER  = 8;

  // Entry widths of tables 0 to 6
  localparam int TABLE_BITS [7] = '{34, 64, 64, 64, 32, 64, 64};

  localparam logic [7:0] STATUS_COLLISION = 8'h8B;
  localparam logic [7:0] STATUS_KIND      = 8'h8C;

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  longint          edge_count        = 0;
  longint          coming_edge       = 1;
  longint          last_command      = -100;
  bit              checking          = 0;
  int              errors            = 0;
  int              responses_checked = 0;
  int              headers_checked   = 0;
  int              collisions        = 0;
  longint unsigned random_state      = 64'h9E37_79B9_7F4A_7C15;

  // Entries of this pipe's tables; the clear pass leaves every entry 0
  logic [63:0]     entry [7][256];

  // Keyed by edge: lookups by the edge that samples them, the outputs by the
  // edge after which they are seen
  bit              lookup_at   [longint];
  logic [112:0]    response_at [longint];
  bit              header_at   [longint];
  logic [7:0]      status_at   [longint];

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ===========================================================================
  // Random values
  // ===========================================================================

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic logic [335:0] random_desc();
    logic [383:0] value;
    for (int i = 0; i < 6; i++)
      value[64*i +: 64] = next_random();
    return value[335:0];
  endfunction

  function automatic logic [112:0] random_data();
    logic [127:0] value;
    value[63:0]   = next_random();
    value[127:64] = next_random();
    return value[112:0];
  endfunction

  function automatic logic [2:0] other_pipe();
    return pipe_id ^ 3'(pick(1, 7));
  endfunction

  function automatic int random_address(int code);
    if (code == TABLE_REWRITE)
      return pick(0, 127);
    if (code == TABLE_TEMPLATE)
      return pick(0, 7);
    if (code == TABLE_COUNTER)
      return 0;
    return pick(0, 255);
  endfunction

  // Few addresses, so that random reads mostly find written entries
  function automatic int pooled_address(int code);
    int pool [4] = '{0, 1, 85, 127};
    if (code == TABLE_TEMPLATE)
      return pick(0, 7);
    if (code == TABLE_COUNTER)
      return 0;
    return pool[pick(0, 3)];
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  function automatic void mismatch(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH edge %0d: %s", edge_count, text);
  endfunction

  function automatic void check_outputs(longint edge_index);
    bit           expect_response;
    bit           expect_header;
    bit           expect_status;
    logic [7:0]   status;
    logic [112:0] expect_data;

    expect_response = response_at.exists(edge_index);
    expect_data     = expect_response ? response_at[edge_index] : '0;
    if (cfg_rsp_valid !== expect_response || cfg_rsp_data !== expect_data)
      mismatch($sformatf("cfg_rsp_valid %b data %h, expected %b data %h", cfg_rsp_valid,
                         cfg_rsp_data, expect_response, expect_data));
    else if (expect_response)
      responses_checked++;
    response_at.delete(edge_index);

    expect_header = header_at.exists(edge_index);
    expect_status = status_at.exists(edge_index);
    status        = expect_status ? status_at[edge_index] : 8'd0;
    if (hdr_valid !== expect_header)
      mismatch($sformatf("hdr_valid %b, expected %b", hdr_valid, expect_header));
    else if (!expect_header && hdr_data !== '0)
      mismatch($sformatf("hdr_data status %h not 0 while hdr_valid is 0", hdr_data[543:536]));
    else if (expect_status && hdr_data !== {status, 536'd0})
      mismatch($sformatf("hdr_data status %h, expected %h with all other bits 0",
                         hdr_data[543:536], status));
    else if (expect_header)
      headers_checked++;
    header_at.delete(edge_index);
    status_at.delete(edge_index);

    if (cfg_req_valid !== 1'b0)
      mismatch($sformatf("cfg_req_valid %b on pipe %0d", cfg_req_valid, pipe_id));
    if ({bist_done, bist_fail, bist_fail_mem} !== 5'd0)
      mismatch($sformatf("BIST done %b fail %b mem %0d with no run", bist_done, bist_fail,
                         bist_fail_mem));
  endfunction

  always @(negedge clk)
    if (checking && edge_count >= CHECK_FROM)
      check_outputs(edge_count);

  // ===========================================================================
  // Driver
  // ===========================================================================

  // Inputs for the coming edge, idle with noise on the data until a task below
  // sets them
  task automatic next_edge();
    @(negedge clk);
    coming_edge   = edge_count + 1;
    desc_valid    = 1'b0;
    desc_data     = random_desc();
    cfg_cmd_valid = 1'b0;
    {cfg_cmd_write, cfg_cmd_table, cfg_cmd_pipe, cfg_cmd_all, cfg_cmd_addr} = 17'(next_random());
    cfg_cmd_data  = random_data();
  endtask

  // Descriptor of any kind but a configuration packet
  task automatic put_lookup(bit accepted);
    int roll = pick(0, 9);
    desc_valid         = 1'b1;
    desc_data[335:334] = roll < 5 ? KIND_IPV4 : roll < 9 ? KIND_IPV6 : KIND_OTHER;
    if (!accepted)
      return;
    lookup_at[coming_edge] = 1'b1;
    header_at[coming_edge + HEADER_EDGE] = 1'b1;
    if (desc_data[335:334] == KIND_OTHER)
      status_at[coming_edge + HEADER_EDGE] = STATUS_KIND;
  endtask

  // The command is sampled at edge 3 of its slot, so the lookup of that slot,
  // if any, was sampled three edges earlier and is counted as a collision.
  task automatic put_command(bit write, int code, logic [2:0] pipe, bit all, int addr,
                             logic [112:0] data);
    longint slot_edge;
    longint response_edge;

    if (coming_edge - last_command < COMMAND_SPACING)
      mismatch($sformatf("bench schedule: command at edge %0d, %0d edges after the last",
                         coming_edge, coming_edge - last_command));
    last_command  = coming_edge;
    cfg_cmd_valid = 1'b1;
    cfg_cmd_write = write;
    cfg_cmd_table = 4'(code);
    cfg_cmd_pipe  = pipe;
    cfg_cmd_all   = all;
    cfg_cmd_addr  = 8'(addr);
    cfg_cmd_data  = data;

    slot_edge     = coming_edge - COMMAND_EDGE;
    response_edge = slot_edge + RESPONSE_EDGE;
    if (lookup_at.exists(slot_edge)) begin
      collisions++;
      if (!status_at.exists(slot_edge + HEADER_EDGE))
        status_at[slot_edge + HEADER_EDGE] = STATUS_COLLISION;
    end

    if (write && (pipe == pipe_id || all) && code <= TABLE_REWRITE)
      entry[code][addr] = data[63:0] & ((64'd1 << TABLE_BITS[code]) - 64'd1);
    if (!write && pipe == pipe_id && code <= TABLE_REWRITE)
      response_at[response_edge] = 113'(entry[code][addr]);
    if (!write && pipe == pipe_id && code == TABLE_COUNTER)
      response_at[response_edge] = 113'(collisions);
  endtask

  // One command at least the minimum spacing after the last, with a lookup in
  // its slot when asked for, and idle edges around it
  task automatic command(bit write, int code, logic [2:0] pipe, bit all, int addr,
                         bit lookup_in_slot);
    longint due;
    due = last_command + pick(COMMAND_SPACING, COMMAND_SPACING + 3);
    next_edge();
    while (coming_edge < due - COMMAND_EDGE)
      next_edge();
    if (lookup_in_slot)
      put_lookup(1'b1);
    repeat (COMMAND_EDGE)
      next_edge();
    put_command(write, code, pipe, all, addr, random_data());
  endtask

  task automatic random_command();
    bit         write;
    int         code;
    logic [2:0] pipe;
    bit         all;
    write = pick(0, 99) < 45;
    code  = write ? pick(0, TABLE_TEMPLATE) : pick(0, TABLE_COUNTER);
    pipe  = pick(0, 99) < 70 ? pipe_id : other_pipe();
    all   = write && pick(0, 3) == 0;
    put_command(write, code, pipe, all, pooled_address(code), random_data());
  endtask

  // Lookups and commands at random up to the edge before last_edge
  task automatic random_traffic(longint last_edge, int lookup_percent, int command_percent);
    while (coming_edge + 1 < last_edge) begin
      next_edge();
      if (pick(0, 99) < lookup_percent)
        put_lookup(1'b1);
      if (coming_edge - last_command >= COMMAND_SPACING && pick(0, 99) < command_percent)
        random_command();
    end
  endtask

  // ===========================================================================
  // Reset and clear pass
  // ===========================================================================

  // Descriptors during reset and early in the clear pass give no header word.
  // Traffic starts well after the clear pass, whose end is not judged to the
  // edge here.
  task automatic start_partition();
    while (coming_edge < TRAFFIC_START - 1) begin
      next_edge();
      rst_n = coming_edge > RESET_EDGES;
      if (coming_edge <= RESET_EDGES + DROPPED_EDGES && pick(0, 1) == 0)
        put_lookup(1'b0);
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Directed commands come first, with no lookup so that the counter reads 0,
  // then one collision and commands among random lookups.
  task automatic test_response();
    int own_address   [7];
    int other_address [7];
    int every_address [7];

    for (int code = 0; code <= TABLE_REWRITE; code++) begin
      own_address[code]   = random_address(code);
      other_address[code] = random_address(code);
      every_address[code] = random_address(code);
      command(1'b1, code, pipe_id, 1'b0, own_address[code], 1'b0);
      command(1'b1, code, other_pipe(), 1'b0, other_address[code], 1'b0);
      command(1'b1, code, 3'(pick(0, 7)), 1'b1, every_address[code], 1'b0);
    end
    command(1'b1, TABLE_TEMPLATE, pipe_id, 1'b0, random_address(TABLE_TEMPLATE), 1'b0);
    command(1'b1, TABLE_TEMPLATE, other_pipe(), 1'b0, random_address(TABLE_TEMPLATE), 1'b0);
    command(1'b1, TABLE_TEMPLATE, 3'(pick(0, 7)), 1'b1, random_address(TABLE_TEMPLATE), 1'b0);

    for (int code = 0; code <= TABLE_REWRITE; code++) begin
      command(1'b0, code, pipe_id, 1'b0, own_address[code], 1'b0);
      command(1'b0, code, pipe_id, 1'b0, other_address[code], 1'b0);
      command(1'b0, code, pipe_id, 1'b0, every_address[code], 1'b0);
      command(1'b0, code, pipe_id, 1'b0, random_address(code), 1'b0);
      command(1'b0, code, other_pipe(), 1'b0, own_address[code], 1'b0);
    end
    command(1'b0, TABLE_TEMPLATE, pipe_id, 1'b0, random_address(TABLE_TEMPLATE), 1'b0);
    command(1'b0, TABLE_TEMPLATE, other_pipe(), 1'b0, random_address(TABLE_TEMPLATE), 1'b0);
    command(1'b0, TABLE_COUNTER, pipe_id, 1'b0, 0, 1'b0);
    command(1'b0, TABLE_COUNTER, other_pipe(), 1'b0, 0, 1'b0);

    command(1'b0, TABLE_COUNTER, pipe_id, 1'b0, 0, 1'b1);
    random_traffic(coming_edge + 800, 50, 40);
    command(1'b0, TABLE_COUNTER, pipe_id, 1'b0, 0, 1'b0);
  endtask

  // The partition must leave every SRAM disabled from edge FROM to TO of
  // +sram_quiet, which the memory models check. Inputs stay idle from
  // QUIET_MARGIN edges before FROM, past the last address edge of any slot.
  task automatic test_idle();
    string window;
    int    quiet_from;
    int    quiet_to;

    if (!$value$plusargs("sram_quiet=%s", window) ||
        $sscanf(window, "%d:%d", quiet_from, quiet_to) != 2) begin
      errors++;
      $display("idle needs +sram_quiet=FROM:TO");
      return;
    end
    if (quiet_from - QUIET_MARGIN < TRAFFIC_START + QUIET_TRAFFIC || quiet_to < quiet_from ||
        quiet_to - quiet_from > QUIET_LIMIT) begin
      errors++;
      $display("+sram_quiet=%0d:%0d does not fit: FROM must be %0d or more, TO - FROM 0 to %0d",
               quiet_from, quiet_to, TRAFFIC_START + QUIET_TRAFFIC + QUIET_MARGIN, QUIET_LIMIT);
      return;
    end
    $display("INFO SRAMs quiet from edge %0d to %0d", quiet_from, quiet_to);

    random_traffic(quiet_from - QUIET_MARGIN, 50, 40);
    while (coming_edge < quiet_to)
      next_edge();
    random_traffic(quiet_to + 120, 50, 40);
    command(1'b0, TABLE_COUNTER, pipe_id, 1'b0, 0, 1'b0);
  endtask

  // +sram_count=FROM:TO:N asks every SRAM for exactly N enabled edges from
  // FROM to TO, which the memory models count. Exactly N slots, lookups and
  // commands with or without a lookup in their slot, have all their address
  // edges (4 to 9 of the slot) in that window, and no other slot has any.
  task automatic test_count();
    string  window;
    int     count_from;
    int     count_to;
    int     slots;
    int     placed;
    longint first_slot;
    longint last_slot;
    bit     slot_used [longint];

    if (!$value$plusargs("sram_count=%s", window) ||
        $sscanf(window, "%d:%d:%d", count_from, count_to, slots) != 3) begin
      errors++;
      $display("count needs +sram_count=FROM:TO:N");
      return;
    end
    first_slot = count_from - 4;
    last_slot  = count_to - 9;
    if (first_slot - QUIET_MARGIN < TRAFFIC_START + QUIET_TRAFFIC || count_to - count_from > QUIET_LIMIT ||
        slots < 1 || slots > last_slot - first_slot + 1) begin
      errors++;
      $display("+sram_count=%0d:%0d:%0d does not fit: FROM must be %0d or more, N 1 to TO - FROM - 4",
               count_from, count_to, slots, TRAFFIC_START + QUIET_TRAFFIC + QUIET_MARGIN + 4);
      return;
    end
    $display("INFO %0d SRAM uses from edge %0d to %0d", slots, count_from, count_to);

    random_traffic(first_slot - QUIET_MARGIN, 50, 40);
    while (coming_edge < first_slot - 1)
      next_edge();

    // A lookup is forced on every edge once the edges left are needed
    placed = 0;
    while (placed < slots) begin
      next_edge();
      if (coming_edge > last_slot) begin
        errors++;
        $display("bench schedule: %0d of %0d slots placed by edge %0d", placed, slots, last_slot);
        break;
      end
      if (last_slot - coming_edge + 1 <= slots - placed || pick(0, 99) < 40) begin
        put_lookup(1'b1);
        slot_used[coming_edge] = 1'b1;
        placed++;
      end
      if (placed < slots && coming_edge - COMMAND_EDGE >= first_slot &&
          coming_edge - last_command >= COMMAND_SPACING && pick(0, 99) < 30) begin
        random_command();
        if (!slot_used.exists(coming_edge - COMMAND_EDGE)) begin
          slot_used[coming_edge - COMMAND_EDGE] = 1'b1;
          placed++;
        end
      end
    end

    // The next slot's first address edge lies past TO
    while (coming_edge < count_to - 1)
      next_edge();
    random_traffic(count_to + 120, 50, 40);
    command(1'b0, TABLE_COUNTER, pipe_id, 1'b0, 0, 1'b0);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string test_name;
    int    seed;

    rst_n         = 1'b0;
    desc_valid    = 1'b0;
    desc_data     = '0;
    cfg_cmd_valid = 1'b0;
    cfg_cmd_write = 1'b0;
    cfg_cmd_table = '0;
    cfg_cmd_pipe  = '0;
    cfg_cmd_all   = 1'b0;
    cfg_cmd_addr  = '0;
    cfg_cmd_data  = '0;
    for (int code = 0; code <= TABLE_REWRITE; code++)
      for (int addr = 0; addr < 256; addr++)
        entry[code][addr] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "response";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state ^= 64'(seed) << 32;

    // The tied pipe number is read once the time-zero assignments have settled
    next_edge();
    $display("INFO test %s seed %0d pipe %0d", test_name, seed, pipe_id);
    checking = 1;
    if (pipe_id === 3'd0) begin
      errors++;
      $display("pipe 0 carries configuration packets: tie pipe_id to another pipe");
    end

    start_partition();
    case (test_name)
      "response": test_response();
      "idle":     test_idle();
      "count":    test_count();
      default: begin
        errors++;
        $display("unknown test %s", test_name);
      end
    endcase

    repeat (DRAIN_EDGES)
      next_edge();
    $display("INFO responses checked %0d, header words checked %0d, collisions %0d",
             responses_checked, headers_checked, collisions);
    if (errors == 0 && responses_checked > 0 && headers_checked > 0 &&
        response_at.size() == 0 && header_at.size() == 0)
      $display("BENCH PASS");
    else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
