// =============================================================================
// nhr_tb.sv : self-checking top-level testbench of nhr_top
// =============================================================================

`timescale 1ns/1ps

module nhr_tb;

  import nhr_pkg::PIPES;
  import nhr_ref_model::*;

  // ===========================================================================
  // Clocks, ports and design
  // ===========================================================================

  localparam int  SCAN_CHAINS  = 2 + 4 * PIPES;
  localparam real TCK_HALF_NS  = 20.0;
  localparam real WATCHDOG_NS  = 150_000.0;
  localparam int  WINDOW       = 1024;
  localparam int  REPORT_LIMIT = 20;
  localparam int  START_SLACK  = 16;

  localparam bit [MAX_PIPES-1:0] ALL_PIPES   = MAX_PIPES'((1 << PIPES) - 1);
  localparam bit [MAX_PIPES-1:0] OTHER_PIPES = ALL_PIPES & ~MAX_PIPES'(1);

  logic                       clk        = 0;
  logic                       rst_n      = 0;
  logic [PIPES-1:0]           desc_valid = '0;
  logic [PIPES*DESC_BITS-1:0] desc_data  = '0;
  wire  [PIPES-1:0]           hdr_valid;
  wire  [PIPES*HDR_BITS-1:0]  hdr_data;
  logic                       tck        = 0;
  logic                       tms        = 1;
  logic                       tdi        = 0;
  logic                       trst_n     = 0;
  wire                        tdo;
  logic                       scan_en    = 0;
  logic                       scan_mode  = 0;
  logic [SCAN_CHAINS-1:0]     scan_in    = '0;
  wire  [SCAN_CHAINS-1:0]     scan_out;

  nhr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns)  clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // tck_hold stops tck low from its next falling edge; it restarts on the same grid
  bit tck_hold = 0;

  initial
    forever begin
      #(TCK_HALF_NS);
      if (!tck_hold || tck)
        tck = ~tck;
    end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  typedef int int_queue_t [$];

  class nhr_stimulus;
    nhr_random          random;
    int                 pipes;

    // Inputs of the next edge
    bit                 rst_n;
    bit                 rst_n_level;
    bit [MAX_PIPES-1:0] valid;
    desc_t              data [MAX_PIPES];

    // Traffic keys
    int                 key_percent;
    int_queue_t         bd_keys;
    int_queue_t         nhi_keys;
    bit [7:0]           tag_count;

    // Chain of the baseline configuration
    int_queue_t         chain_bd;
    int_queue_t         chain_nexthop0;
    int_queue_t         chain_nexthop1;
    int_queue_t         chain_endpoint;
    int_queue_t         chain_group;
    int_queue_t         chain_rewrite;
    int                 chain_members;
    int                 chain_template;

    function new(int pipe_count, nhr_random generator);
      pipes          = pipe_count;
      random         = generator;
      rst_n_level    = 0;
      key_percent    = 90;
      tag_count      = 0;
      chain_members  = 0;
      chain_template = -1;
      idle();
    endfunction

    function bit [MAX_PIPES*DESC_BITS-1:0] packed_data();
      bit [MAX_PIPES*DESC_BITS-1:0] value;
      for (int p = 0; p < MAX_PIPES; p++)
        value[p*DESC_BITS +: DESC_BITS] = data[p];
      return value;
    endfunction

    // Invalid slots carry noise, which the pipes must ignore
    function void idle();
      rst_n = rst_n_level;
      valid = '0;
      for (int p = 0; p < MAX_PIPES; p++)
        data[p] = random.bits_desc();
    endfunction

    function int pick(int_queue_t values);
      return values[random.range(0, values.size() - 1)];
    endfunction

    function bit [15:0] random_length();
      if (random.chance(2))
        return 16'(random.range(65400, 65535));
      return 16'(random.range(46, 9216));
    endfunction

    function desc_t random_lookup();
      bit [1:0]   kind;
      int         bd;
      int         nhi;
      bit [127:0] sip;
      bit [127:0] dip;
      bit [63:0]  ports;
      kind  = random.chance(30) ? KIND_IPV6 : KIND_IPV4;
      bd    = random.range(0, 255);
      nhi   = random.range(0, 511);
      if (bd_keys.size() > 0 && random.chance(key_percent))
        bd = pick(bd_keys);
      if (nhi_keys.size() > 0 && random.chance(key_percent))
        nhi = pick(nhi_keys);
      sip   = random.bits128();
      dip   = random.bits128();
      ports = random.next64();
      return lookup_desc(kind, sip, dip, ports[15:0], ports[31:16], ports[39:32], 8'(bd),
                         9'(nhi), random_length(), ports[44:40]);
    endfunction

    function void lookups(bit [MAX_PIPES-1:0] mask);
      idle();
      valid = mask;
      for (int p = 0; p < MAX_PIPES; p++)
        if (mask[p])
          data[p] = random_lookup();
    endfunction

    function void put_packet(desc_t desc);
      valid[0] = 1;
      data[0]  = desc;
    endfunction

    function desc_t packet(bit [1:0] op, int code, bit [3:0] pipe_field, int addr,
                           bit [112:0] value);
      bit [194:0] reserved;
      reserved[194:67] = random.bits128();
      reserved[66:0]   = 67'(random.next64());
      tag_count++;
      return config_desc(op, 4'(code), pipe_field, 8'(addr), tag_count, value, reserved);
    endfunction

    // Bits above an entry's width carry noise, which the tables must ignore
    function bit [112:0] with_noise(int code, bit [63:0] entry);
      bit [112:0] noise = 113'(random.bits128());
      bit [112:0] mask  = (113'(1) << table_width(code)) - 1;
      return (noise & ~mask) | (113'(entry) & mask);
    endfunction

    function bit [63:0] random_entry(int code, bit entry_valid);
      bit [63:0] value = random.next64();
      case (code)
        TBL_VNI: begin
          value[63:34] = '0;
          value[33] = entry_valid;
        end
        TBL_NEXTHOP0, TBL_NEXTHOP1: begin
          if (chain_endpoint.size() > 0)
            value[55:48] = 8'(pick(chain_endpoint));
          value[63] = entry_valid;
        end
        TBL_ENDPOINT: begin
          if (chain_group.size() > 0)
            value[39:32] = 8'(pick(chain_group));
          if (chain_template >= 0)
            value[56:54] = 3'(chain_template);
          value[63] = entry_valid;
        end
        TBL_GROUP: begin
          value[63:32] = '0;
          if (chain_members > 0) begin
            value[7:0]  = 8'(random.range(0, chain_members - 1));
            value[15:8] = 8'(random.range(1, chain_members - int'(value[7:0])));
          end
          value[31] = entry_valid;
        end
        TBL_MEMBER: begin
          if (chain_rewrite.size() > 0)
            value[62:56] = 7'(pick(chain_rewrite));
          value[63] = entry_valid;
        end
        TBL_REWRITE: begin
          if (random.chance(50))
            value[59:48] = '0;
          value[63] = entry_valid;
        end
        default: ;
      endcase
      return value;
    endfunction

    function bit [112:0] table_data(int code, bit entry_valid);
      if (code == TBL_TEMPLATE)
        return random_template(entry_valid);
      return with_noise(code, random_entry(code, entry_valid));
    endfunction

    function bit [112:0] random_template(bit entry_valid);
      bit [112:0] value = 113'(random.bits128());
      value[112] = entry_valid;
      return value;
    endfunction

    function int_queue_t pick_distinct(int count, int limit);
      int_queue_t values;
      int         candidate;
      bit         used [256];
      for (int i = 0; i < 256; i++)
        used[i] = 0;
      while (values.size() < count) begin
        candidate = random.range(0, limit - 1);
        if (!used[candidate]) begin
          used[candidate] = 1;
          values.push_back(candidate);
        end
      end
      return values;
    endfunction

    function void new_chain(int size, int template_index);
      chain_bd       = pick_distinct(size, 256);
      chain_nexthop0 = pick_distinct(size, 256);
      chain_nexthop1 = pick_distinct(size, 256);
      chain_endpoint = pick_distinct(size, 256);
      chain_group    = pick_distinct((size + 1) / 2, 256);
      chain_rewrite  = pick_distinct(size, 128);
      chain_members  = 2 * size;
      chain_template = template_index;
      bd_keys        = chain_bd;
      nhi_keys.delete();
      foreach (chain_nexthop0[i])
        nhi_keys.push_back(chain_nexthop0[i]);
      foreach (chain_nexthop1[i])
        nhi_keys.push_back(256 + chain_nexthop1[i]);
    endfunction

    function int chain_address(int code);
      case (code)
        TBL_VNI:      return chain_bd[0];
        TBL_NEXTHOP0: return chain_nexthop0[0];
        TBL_NEXTHOP1: return chain_nexthop1[0];
        TBL_ENDPOINT: return chain_endpoint[0];
        TBL_GROUP:    return chain_group[0];
        TBL_MEMBER:   return random.range(0, chain_members - 1);
        TBL_REWRITE:  return chain_rewrite[0];
        default:      return (chain_template >= 0) ? chain_template : 0;
      endcase
    endfunction

    // Writes of the chain, leaves first, in the order of the walk reversed
    function void chain_writes(ref desc_t packets [$]);
      packets.delete();
      for (int i = 0; i < TEMPLATES; i++)
        packets.push_back(packet(2'd1, TBL_TEMPLATE, 4'(random.range(0, 15)), i,
                                 random_template(1)));
      foreach (chain_rewrite[i])
        packets.push_back(packet(2'd1, TBL_REWRITE, 4'b1000, chain_rewrite[i],
                                 table_data(TBL_REWRITE, 1)));
      for (int a = 0; a < chain_members; a++)
        packets.push_back(packet(2'd1, TBL_MEMBER, 4'b1000 | 4'(random.range(0, 7)), a,
                                 table_data(TBL_MEMBER, 1)));
      foreach (chain_group[i])
        packets.push_back(packet(2'd1, TBL_GROUP, 4'b1000, chain_group[i],
                                 table_data(TBL_GROUP, 1)));
      foreach (chain_endpoint[i])
        packets.push_back(packet(2'd1, TBL_ENDPOINT, 4'b1000, chain_endpoint[i],
                                 table_data(TBL_ENDPOINT, 1)));
      foreach (chain_nexthop0[i])
        packets.push_back(packet(2'd1, TBL_NEXTHOP0, 4'b1000, chain_nexthop0[i],
                                 table_data(TBL_NEXTHOP0, 1)));
      foreach (chain_nexthop1[i])
        packets.push_back(packet(2'd1, TBL_NEXTHOP1, 4'b1000, chain_nexthop1[i],
                                 table_data(TBL_NEXTHOP1, 1)));
      foreach (chain_bd[i])
        packets.push_back(packet(2'd1, TBL_VNI, 4'b1000, chain_bd[i],
                                 table_data(TBL_VNI, 1)));
    endfunction
  endclass

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  nhr_model    model;
  nhr_random   random;
  nhr_stimulus stimulus;

  longint edge_count   = 0;
  longint driven_edge  = 1;
  bit     pending_set  = 0;
  bit     bench_ready  = 0;
  event   driven;

  int     errors       = 0;
  int     checked      = 0;
  int     max_latency  = 0;
  longint window_from  = -1;
  longint window_to    = -1;
  longint window_valid = 0;
  longint window_good  = 0;
  bit     tap_busy     = 0;

  // Descriptors sampled in [start_from, start_to) on a pipe whose BIST run starts then
  // may still be taken, and their header words have undefined contents
  longint start_from [MAX_PIPES] = '{default: 0};
  longint start_to   [MAX_PIPES] = '{default: 0};

  // ===========================================================================
  // Monitor and driver
  // ===========================================================================

  function automatic void report_mismatch(longint edge_index, int pipe, expect_t expect_word,
                                          logic seen_valid, logic [HDR_BITS-1:0] seen);
    errors++;
    if (errors > REPORT_LIMIT)
      return;
    $display("MISMATCH edge %0d pipe %0d (sampled at edge %0d)", edge_index, pipe,
             expect_word.sample_edge);
    $display("  expected valid %0b status %02h flen %0d port %02h",
             expect_word.valid, expect_word.data[543:536], expect_word.data[527:512],
             expect_word.data[535:528]);
    $display("  seen     valid %b status %02h flen %0d port %02h",
             seen_valid, seen[543:536], seen[527:512], seen[535:528]);
    for (int i = 0; i < 64; i++)
      if ((seen[8*i +: 8] & expect_word.mask[8*i +: 8]) !==
          (expect_word.data[8*i +: 8] & expect_word.mask[8*i +: 8])) begin
        $display("  first differing byte %0d: expected %02h seen %02h", i,
                 expect_word.data[8*i +: 8], seen[8*i +: 8]);
        break;
      end
  endfunction

  function automatic void check_outputs(longint edge_index);
    expect_t             expect_word;
    logic                seen_valid;
    logic [HDR_BITS-1:0] seen;
    if (model.check_from < 0 || edge_index < model.check_from)
      return;
    for (int p = 0; p < PIPES; p++) begin
      expect_word = model.expected(edge_index, p);
      seen_valid  = hdr_valid[p];
      seen        = hdr_data[p*HDR_BITS +: HDR_BITS];
      if (seen_valid === 1'b1 && !expect_word.valid && edge_index - LATENCY >= start_from[p] &&
          edge_index - LATENCY < start_to[p])
        continue;
      if (seen_valid !== expect_word.valid ||
          (seen & expect_word.mask) !== (expect_word.data & expect_word.mask))
        report_mismatch(edge_index, p, expect_word, seen_valid, seen);
      else if (expect_word.valid) begin
        checked++;
        if (edge_index - longint'(expect_word.sample_edge) > max_latency)
          max_latency = int'(edge_index - longint'(expect_word.sample_edge));
      end
      if (edge_index >= window_from && edge_index < window_to && seen_valid === 1'b1) begin
        window_valid++;
        if (seen[543] === 1'b0)
          window_good++;
      end
    end
  endfunction

  always @(negedge clk) begin
    bit [MAX_PIPES*DESC_BITS-1:0] inputs;
    if (bench_ready) begin
      check_outputs(edge_count);
      if (!pending_set)
        stimulus.idle();
      pending_set = 0;
      stimulus.valid &= ALL_PIPES;
      stimulus.rst_n_level = stimulus.rst_n;
      inputs      = stimulus.packed_data();
      rst_n       = stimulus.rst_n;
      desc_valid  = stimulus.valid[PIPES-1:0];
      desc_data   = inputs[PIPES*DESC_BITS-1:0];
      driven_edge = edge_count + 1;
      model.sample(driven_edge, stimulus.rst_n, stimulus.valid, inputs);
      -> driven;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Hands what the stimulus holds to the next edge
  task automatic cycle();
    pending_set = 1;
    @(driven);
  endtask

  task automatic traffic(int cycles, bit [MAX_PIPES-1:0] mask);
    repeat (cycles) begin
      stimulus.lookups(mask);
      cycle();
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      stimulus.idle();
      cycle();
    end
  endtask

  // One slot with a packet on pipe 0 and lookups on the pipes in others
  task automatic send_slot(desc_t desc, bit [MAX_PIPES-1:0] others);
    stimulus.lookups(others & OTHER_PIPES);
    stimulus.put_packet(desc);
    cycle();
  endtask

  // Packet, then traffic on every pipe up to the minimum spacing
  task automatic config_op(desc_t desc);
    send_slot(desc, '0);
    traffic(CFG_SPACING - 1, ALL_PIPES);
  endtask

  task automatic write_entry(int code, bit [3:0] pipe_field, int addr, bit [112:0] data);
    config_op(stimulus.packet(2'd1, code, pipe_field, addr, data));
  endtask

  task automatic read_entry(int code, bit [3:0] pipe_field, int addr);
    config_op(stimulus.packet(2'd0, code, pipe_field, addr, 113'(random.bits128())));
  endtask

  // Valid chain in every pipe, with lookup keys over it
  task automatic configure_baseline(int size, int template_index);
    desc_t packets [$];
    stimulus.new_chain(size, template_index);
    stimulus.chain_writes(packets);
    foreach (packets[i])
      config_op(packets[i]);
  endtask

  // ===========================================================================
  // Reset
  // ===========================================================================

  task automatic wait_ready(bit [MAX_PIPES-1:0] mask);
    while (driven_edge + 1 < model.all_ready_edge())
      traffic(1, mask);
  endtask

  task automatic core_reset(int low_edges, bit [MAX_PIPES-1:0] mask);
    repeat (low_edges) begin
      stimulus.lookups(mask);
      stimulus.rst_n = 0;
      cycle();
    end
    stimulus.lookups(mask);
    stimulus.rst_n = 1;
    cycle();
  endtask

  // Power-up: both resets, then the clear pass
  task automatic start_core();
    fork
      begin
        trst_n = 0;
        #(2 * TCK_HALF_NS + 3.0);
        trst_n = 1;
      end
    join_none
    core_reset(4, '0);
    wait_ready('0);
  endtask

  // ===========================================================================
  // Test access port
  // ===========================================================================

  localparam bit [3:0] IR_BYPASS      = 4'b1111;
  localparam bit [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0011;

  task automatic tap_step(bit mode, bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_scan(bit instruction, int length, bit [63:0] data_in,
                          output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1, 0, unused);
    if (instruction)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_expect(string name, logic [63:0] seen, bit [63:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("TAP %s read %h, expected %h", name, seen, expected);
    end
  endtask

  task automatic tap_check_ir_capture();
    logic [63:0] seen;
    tap_scan(1, 4, 64'(IR_BYPASS), seen);
    tap_expect("instruction capture", seen, 64'b0001);
  endtask

  task automatic tap_check_bypass();
    logic [63:0] seen;
    bit   [63:0] pattern = 64'(random.next32());
    tap_scan(1, 4, 64'(IR_BYPASS), seen);
    tap_scan(0, 16, pattern, seen);
    tap_expect("bypass", seen, 64'({pattern[14:0], 1'b0}));
  endtask

  // Shifts value into BIST_CTRL and checks what it held before
  task automatic tap_bist_ctrl(bit [7:0] value, bit [7:0] previous);
    logic [63:0] seen;
    tap_scan(1, 4, 64'(IR_BIST_CTRL), seen);
    tap_scan(0, 8, 64'(value), seen);
    tap_expect("BIST_CTRL", seen, 64'(previous));
  endtask

  task automatic tap_bist_status(output logic [39:0] status);
    logic [63:0] seen;
    tap_scan(1, 4, 64'(IR_BIST_STATUS), seen);
    tap_scan(0, 40, 64'h0, seen);
    status = seen[39:0];
  endtask

  // Polls until every pipe in mask is done, then compares with the model
  task automatic bist_wait_done(bit [MAX_PIPES-1:0] mask);
    logic [39:0] status;
    bit          all_done;
    for (int poll = 0; poll < 40; poll++) begin
      tap_bist_status(status);
      all_done = 1;
      for (int p = 0; p < MAX_PIPES; p++) begin
        if (status[5*p] !== 1'b1 && status[5*p +: 5] !== 5'b0) begin
          errors++;
          $display("BIST_STATUS pipe %0d reads %b while not done", p, status[5*p +: 5]);
        end
        if (mask[p] && status[5*p] !== 1'b1)
          all_done = 0;
      end
      if (all_done)
        break;
    end
    tap_expect("BIST_STATUS", 64'(status), 64'(model.bist_status()));
    $display("INFO BIST_STATUS %h", status);
  endtask

  // Runs the clock domain with traffic on mask while the port is busy
  task automatic run_during_tap(bit [MAX_PIPES-1:0] mask);
    while (tap_busy)
      traffic(1, mask);
  endtask

  // Test reset, then Run-Test/Idle, with traffic on mask meanwhile
  task automatic tap_restart(bit [MAX_PIPES-1:0] mask);
    logic unused;
    tap_busy = 1;
    fork
      begin
        trst_n = 0;
        #(TCK_HALF_NS);
        trst_n = 1;
        tap_step(0, 0, unused);
        tap_busy = 0;
      end
      run_during_tap(mask);
    join
  endtask

  // The instruction returns to BYPASS in Test-Logic-Reset and, at once, on trst_n
  // (Bremen-NHR interface specification, section 10.1). BIST_STATUS is loaded before each
  // reset, and the next data scan must see the 1-bit bypass register. The first reset is
  // five tck edges with tms at 1. For the second, tck stops low and trst_n is pulsed and
  // released with tck still low; tck restarts with tms at 0, so the port leaves
  // Test-Logic-Reset at the next rising edge with no falling edge in that state.
  task automatic tap_instruction_reset();
    logic [63:0] seen;
    bit   [63:0] pattern = 64'h5A5A;

    tap_scan(1, 4, 64'(IR_BIST_STATUS), seen);
    tap_reset();
    tap_scan(0, 16, pattern, seen);
    tap_expect("bypass after Test-Logic-Reset", seen, 64'({pattern[14:0], 1'b0}));

    tap_scan(1, 4, 64'(IR_BIST_STATUS), seen);
    @(negedge tck);
    tck_hold = 1;
    tms = 0;
    #(TCK_HALF_NS / 4);
    trst_n = 0;
    #(TCK_HALF_NS);
    trst_n = 1;
    tck_hold = 0;
    @(posedge tck);
    tap_scan(0, 16, pattern, seen);
    tap_expect("bypass after trst_n with tck low", seen, 64'({pattern[14:0], 1'b0}));
  endtask

  // From Run-Test/Idle to Exit1-DR, shifting value into BIST_CTRL and checking what it held
  task automatic tap_ctrl_shift(bit [7:0] value, bit [7:0] previous);
    logic [63:0] seen;
    logic        unused;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    seen = '0;
    for (int i = 0; i < 8; i++)
      tap_step(i == 7, value[i], seen[i]);
    tap_expect("BIST_CTRL", seen, 64'(previous));
  endtask

  // Tells the model that the pipes in mask start BIST from the next edge, give or take
  // the start's synchronizer
  function automatic void bist_started(bit [MAX_PIPES-1:0] mask);
    model.bist_start(mask, scan_mode);
    for (int p = 0; p < MAX_PIPES; p++)
      if (mask[p]) begin
        start_from[p] = driven_edge + 1;
        start_to[p]   = driven_edge + 1 + START_SLACK;
      end
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    start_core();
    stimulus.key_percent = 95;
    configure_baseline(16, -1);
    traffic(LATENCY, ALL_PIPES);
    window_from = driven_edge + 1 + LATENCY;
    window_to   = window_from + WINDOW;
    traffic(WINDOW, ALL_PIPES);
  endtask

  task automatic test_config();
    int_queue_t addresses;
    int_queue_t others = '{TBL_GROUP, TBL_ENDPOINT, TBL_VNI, TBL_NEXTHOP1, TBL_REWRITE,
                           TBL_COUNTER, TBL_NEXTHOP0, TBL_GROUP};
    int         target;
    int         addr;
    int         previous;
    start_core();
    configure_baseline(4, -1);

    // Every table, in every pipe and in one
    for (int code = TBL_VNI; code <= TBL_REWRITE; code++) begin
      addresses = '{0, table_words(code) - 1, stimulus.chain_address(code)};
      foreach (addresses[i]) begin
        write_entry(code, 4'b1000 | 4'(random.range(0, 7)), addresses[i],
                    stimulus.table_data(code, random.chance(90)));
        read_entry(code, 4'd0, addresses[i]);
        read_entry(code, 4'(PIPES - 1), addresses[i]);
        target = random.range(0, PIPES - 1);
        write_entry(code, 4'(target), addresses[i], stimulus.table_data(code, random.chance(90)));
        read_entry(code, 4'(target), addresses[i]);
        read_entry(code, 4'((target + 1) % PIPES), addresses[i]);
      end
    end

    // Templates, whatever the pipe field says
    for (int i = 0; i < TEMPLATES; i++)
      write_entry(TBL_TEMPLATE, 4'(random.range(0, 15)), i,
                  stimulus.table_data(TBL_TEMPLATE, random.chance(80)));
    for (int i = 0; i < TEMPLATES; i++)
      read_entry(TBL_TEMPLATE, 4'(random.range(0, 15)), i);

    // Each template read again: a read carries a data field too, and must
    // leave the top's copy as it was
    for (int i = 0; i < TEMPLATES; i++)
      read_entry(TBL_TEMPLATE, 4'(random.range(0, 15)), i);
    for (int p = 0; p < PIPES; p++)
      read_entry(TBL_COUNTER, 4'(p), 0);

    // Read after write and write after read at the minimum spacing
    for (int code = TBL_VNI; code <= TBL_TEMPLATE; code++) begin
      addr = stimulus.chain_address(code);
      write_entry(code, 4'b1000, addr, stimulus.table_data(code, 1));
      read_entry(code, 4'(random.range(0, PIPES - 1)), addr);
      write_entry(code, 4'b1000, addr, stimulus.table_data(code, 1));
    end

    // Member reads straight after a read of another table in the same pipe
    for (int p = 0; p < PIPES; p++) begin
      previous = others[p % others.size()];
      addr     = random.range(0, 255);
      write_entry(TBL_MEMBER, 4'(p), addr, stimulus.table_data(TBL_MEMBER, 1));
      read_entry(previous, 4'(p), stimulus.chain_address(previous));
      read_entry(TBL_MEMBER, 4'(p), addr);
    end
    traffic(64, ALL_PIPES);
  endtask

  task automatic test_spacing();
    int vni_addr;
    int endpoint_addr;
    start_core();
    configure_baseline(4, -1);
    vni_addr      = stimulus.chain_address(TBL_VNI);
    endpoint_addr = stimulus.chain_address(TBL_ENDPOINT);

    // Packets at 0, 7 and 14: issued, refused, issued
    send_slot(stimulus.packet(2'd1, TBL_VNI, 4'b1000, vni_addr,
                              stimulus.table_data(TBL_VNI, 1)), '0);
    traffic(6, ALL_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_VNI, 4'b1000, vni_addr,
                              stimulus.table_data(TBL_VNI, 1)), OTHER_PIPES);
    traffic(6, ALL_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_VNI, 4'd1, vni_addr, '0), '0);
    traffic(7, ALL_PIPES);

    // Below the minimum at every distance; a refused packet does not restart the count
    send_slot(stimulus.packet(2'd0, TBL_ENDPOINT, 4'd2, endpoint_addr, '0), '0);
    for (int gap = 1; gap < CFG_SPACING; gap++)
      send_slot(stimulus.packet(2'(random.range(0, 3)), random.range(0, 15),
                                4'(random.range(0, 15)), random.range(0, 255),
                                stimulus.table_data(TBL_ENDPOINT, 1)), OTHER_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_ENDPOINT, 4'd2, endpoint_addr, '0), '0);
    traffic(7, ALL_PIPES);

    // Invalid packets, each a slot after the last, without restarting the count
    send_slot(stimulus.packet(2'd2, TBL_VNI, 4'd0, 0, '0), OTHER_PIPES);
    send_slot(stimulus.packet(2'd3, TBL_GROUP, 4'd1, 5, '0), OTHER_PIPES);
    for (int code = 9; code <= 15; code++)
      send_slot(stimulus.packet(2'(random.range(0, 1)), code, 4'd0, random.range(0, 255), '0),
                OTHER_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_COUNTER, 4'd1, 0, '1), OTHER_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_REWRITE, 4'b1000, 128, '1), OTHER_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_REWRITE, 4'd0, 255, '0), OTHER_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_TEMPLATE, 4'd0, 8, stimulus.random_template(1)),
              OTHER_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_TEMPLATE, 4'd0, 255, '0), OTHER_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_COUNTER, 4'd1, 1, '0), OTHER_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_COUNTER, 4'd2, 255, '0), OTHER_PIPES);

    // Reads of every pipe, and pipes not present
    for (int code = TBL_VNI; code <= TBL_REWRITE; code++)
      send_slot(stimulus.packet(2'd0, code, 4'b1000 | 4'(random.range(0, 7)), 3, '0),
                OTHER_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_COUNTER, 4'b1000, 0, '0), OTHER_PIPES);
    for (int p = PIPES; p < MAX_PIPES; p++) begin
      send_slot(stimulus.packet(2'd0, TBL_VNI, 4'(p), 3, '0), OTHER_PIPES);
      send_slot(stimulus.packet(2'd1, TBL_ENDPOINT, 4'(p), 3, '0), OTHER_PIPES);
      send_slot(stimulus.packet(2'd0, TBL_COUNTER, 4'(p), 0, '0), OTHER_PIPES);
    end

    // Priorities: spacing over invalid, invalid over pipe not present
    send_slot(stimulus.packet(2'd0, TBL_VNI, 4'd0, vni_addr, '0), '0);
    traffic(2, ALL_PIPES);
    send_slot(stimulus.packet(2'd3, 12, 4'b1000, 200, '0), OTHER_PIPES);
    traffic(4, ALL_PIPES);
    send_slot(stimulus.packet(2'd0, 12, 4'b1000, 200, '0), OTHER_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_REWRITE, 4'b1000, 200, '0), OTHER_PIPES);
    traffic(7, ALL_PIPES);

    // None of those slots counted a descriptor
    for (int p = 0; p < PIPES; p++)
      read_entry(TBL_COUNTER, 4'(p), 0);
    traffic(32, ALL_PIPES);
  endtask

  task automatic test_template_live();
    start_core();
    configure_baseline(4, 3);
    traffic(32, ALL_PIPES);
    for (int i = 0; i < 24; i++) begin
      write_entry(TBL_TEMPLATE, 4'(random.range(0, 15)), 3,
                  stimulus.random_template(i % 8 != 5));
      traffic(random.range(0, 3), ALL_PIPES);
      if (i % 6 == 0)
        read_entry(TBL_TEMPLATE, 4'(random.range(0, 7)), 3);
    end
    traffic(32, ALL_PIPES);
  endtask

  // Sets bridge domain, next-hop index and length of one pipe's descriptor
  function automatic void steer(int pipe, int bd, int nhi, int length);
    stimulus.data[pipe][303:296] = 8'(bd);
    stimulus.data[pipe][312:304] = 9'(nhi);
    if (length >= 0)
      stimulus.data[pipe][328:313] = 16'(length);
  endfunction

  // Directed chains for every exception and every prefix length
  task automatic test_exceptions();
    int_queue_t good_nexthop = '{1, 2, 3, 4, 257};
    int_queue_t bad_nexthop  = '{5, 6, 7, 8, 9, 10, 11, 258};
    int_queue_t limits       = '{65485, 65486, 65481, 65482, 65477, 65478, 65473, 65474,
                                 65535, 0};
    int_queue_t domains      = '{1, 2, 3};
    int_queue_t wide_members = '{250, 251, 252, 253, 254, 255, 0, 3, 200, 204, 208, 212};
    bit [63:0]  entry;
    bit [31:0]  group;
    int         member;
    start_core();

    // Rewrites, templates and members
    write_entry(TBL_REWRITE, 4'b1000, 1,
                stimulus.with_noise(TBL_REWRITE, {1'b1, 15'h0, 48'h0201_0203_0405}));
    write_entry(TBL_REWRITE, 4'b1000, 2,
                stimulus.with_noise(TBL_REWRITE, {1'b1, 3'd5, 12'd100, 48'h0A0B_0C0D_0E0F}));
    write_entry(TBL_REWRITE, 4'b1000, 7, stimulus.table_data(TBL_REWRITE, 0));
    write_entry(TBL_TEMPLATE, 4'd0, 1, stimulus.random_template(1));
    write_entry(TBL_TEMPLATE, 4'd0, 5, stimulus.random_template(0));
    write_entry(TBL_MEMBER, 4'b1000, 10,
                stimulus.with_noise(TBL_MEMBER, {1'b1, 7'd1, 56'(random.next64())}));
    write_entry(TBL_MEMBER, 4'b1000, 11,
                stimulus.with_noise(TBL_MEMBER, {1'b1, 7'd2, 56'(random.next64())}));
    write_entry(TBL_MEMBER, 4'b1000, 20,
                stimulus.with_noise(TBL_MEMBER, {1'b0, 63'(random.next64())}));
    write_entry(TBL_MEMBER, 4'b1000, 21,
                stimulus.with_noise(TBL_MEMBER, {1'b1, 7'd7, 56'(random.next64())}));
    foreach (wide_members[i])
      write_entry(TBL_MEMBER, 4'b1000, wide_members[i],
                  stimulus.with_noise(TBL_MEMBER, {1'b1, 7'(1 + i % 2), 56'(random.next64())}));

    // Groups: good, invalid, count 0, bad member, bad rewrite, counts of 255
    write_entry(TBL_GROUP, 4'b1000, 1, {1'b1, 15'h0, 8'd1, 8'd10});
    write_entry(TBL_GROUP, 4'b1000, 2, {1'b1, 15'h7ABC, 8'd1, 8'd11});
    write_entry(TBL_GROUP, 4'b1000, 4, {1'b0, 15'h0, 8'd1, 8'd10});
    write_entry(TBL_GROUP, 4'b1000, 5, {1'b1, 15'h0, 8'd0, 8'd10});
    write_entry(TBL_GROUP, 4'b1000, 6, {1'b1, 15'h0, 8'd1, 8'd20});
    write_entry(TBL_GROUP, 4'b1000, 7, {1'b1, 15'h0, 8'd1, 8'd21});
    write_entry(TBL_GROUP, 4'b1000, 9, {1'b1, 15'h0, 8'd255, 8'd200});
    write_entry(TBL_GROUP, 4'b1000, 10, {1'b1, 15'h0, 8'd255, 8'd0});

    // Endpoint n uses group n and template 1, with 3 invalid and 8 on template 5
    for (int ep = 1; ep <= 10; ep++) begin
      entry = random.next64();
      entry[63] = (ep != 3);
      entry[39:32] = 8'((ep == 8) ? 1 : ep);
      entry[56:54] = 3'((ep == 8) ? 5 : 1);
      write_entry(TBL_ENDPOINT, 4'b1000, ep, stimulus.with_noise(TBL_ENDPOINT, entry));
    end

    // Next hops 1 to 4 for the prefix lengths, 5 invalid, then one per failing endpoint
    for (int i = 1; i <= 13; i++) begin
      entry = random.next64();
      entry[63] = (i != 5);
      entry[56] = (i == 2 || i == 4);
      entry[55:48] = 8'((i <= 2) ? 1 : (i <= 4) ? 2 : i - 3);
      write_entry(TBL_NEXTHOP0, 4'b1000, i, stimulus.with_noise(TBL_NEXTHOP0, entry));
    end
    write_entry(TBL_NEXTHOP1, 4'b1000, 1,
                stimulus.with_noise(TBL_NEXTHOP1, {1'b1, 6'h0, 1'b1, 8'd1, 48'(random.next64())}));
    write_entry(TBL_NEXTHOP1, 4'b1000, 2,
                stimulus.with_noise(TBL_NEXTHOP1, {1'b0, 63'(random.next64())}));

    // VNI map: VXLAN, invalid, Geneve
    write_entry(TBL_VNI, 4'b1000, 1, stimulus.with_noise(TBL_VNI, {1'b1, 1'b0, random.next32()}));
    write_entry(TBL_VNI, 4'b1000, 2, stimulus.with_noise(TBL_VNI, {1'b0, 1'b1, random.next32()}));
    write_entry(TBL_VNI, 4'b1000, 3, stimulus.with_noise(TBL_VNI, {1'b1, 1'b1, random.next32()}));

    // Every prefix length at every length limit
    foreach (domains[b])
      foreach (good_nexthop[n])
        foreach (limits[l]) begin
          stimulus.lookups(ALL_PIPES);
          for (int p = 0; p < PIPES; p++)
            steer(p, domains[b], good_nexthop[n], limits[(l + p) % limits.size()]);
          cycle();
        end

    // Each failing entry, with and without a length overflow
    foreach (bad_nexthop[n])
      for (int i = 0; i < 4; i++) begin
        stimulus.lookups(ALL_PIPES);
        for (int p = 0; p < PIPES; p++)
          steer(p, stimulus.pick(domains), bad_nexthop[n], i[0] ? 65535 : -1);
        cycle();
      end

    // Counts of 255, with flows chosen to land on written members and beside them
    for (int i = 0; i < 64; i++) begin
      stimulus.lookups(ALL_PIPES);
      for (int p = 0; p < PIPES; p++)
        for (int attempt = 0; attempt < 64; attempt++) begin
          stimulus.data[p] = stimulus.random_lookup();
          steer(p, 1, random.range(12, 13), -1);
          group = (stimulus.data[p][312:304] == 12) ? {1'b1, 15'h0, 8'd255, 8'd200} :
                                                      {1'b1, 15'h0, 8'd255, 8'd0};
          member = nhr_model::member_address(nhr_model::flow_hash(stimulus.data[p]), group);
          if (i % 4 == 0 || member inside {wide_members})
            break;
        end
      cycle();
    end

    // Reserved kinds and configuration kind on other pipes, over every other fault
    stimulus.key_percent = 100;
    stimulus.bd_keys     = '{1, 2, 3};
    stimulus.nhi_keys    = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 257, 258};
    for (int i = 0; i < 96; i++) begin
      stimulus.lookups(ALL_PIPES);
      for (int p = 0; p < PIPES; p++)
        if (random.chance(40))
          stimulus.data[p][335:334] = (p == 0 || random.chance(50)) ? KIND_RESERVED :
                                                                      KIND_CONFIG;
      cycle();
    end

    // In an issued slot: kind 3 and kind 2 keep their code, the rest collide
    stimulus.lookups(ALL_PIPES);
    stimulus.put_packet(stimulus.packet(2'd0, TBL_GROUP, 4'd1, 9, '0));
    stimulus.data[1][335:334] = KIND_RESERVED;
    stimulus.data[2][335:334] = KIND_CONFIG;
    cycle();
    traffic(CFG_SPACING - 1, ALL_PIPES);
    for (int p = 0; p < PIPES; p++)
      read_entry(TBL_COUNTER, 4'(p), 0);
    traffic(16, ALL_PIPES);
    ecmp_carries();

    // Reserved byte and C flag of the tunnel header
    tunnel_entries();
    tunnel_reserved();
    geneve_critical();
  endtask

  // Hash bit 0 moves the member only through a carry out of the low 16 bits of
  // hash x count. So the flows have even hashes whose product with 255 ends at
  // 65534 (the first) or above 65407 (the rest), which carry once that bit is
  // forced high in the partial product of count bit 1 and up (bit 7 and up).
  task automatic ecmp_carries();
    bit [31:0]  group = {1'b1, 15'h0, 8'd255, 8'd0};
    desc_t      flows [$];
    desc_t      flow;
    bit [31:0]  hash;
    bit [31:0]  product;
    int         lowest;
    int         member;

    // Flows found with the model's hash
    while (flows.size() < PIPES) begin
      lowest = (flows.size() == 0) ? 65534 : 65408;
      do begin
        flow    = stimulus.random_lookup();
        hash    = nhr_model::flow_hash(flow);
        product = hash[15:0] * group[15:8];
      end while (hash[0] || int'(product[15:0]) < lowest);
      flows.push_back(flow);
      $display("INFO carry flow %0d hash %08h low product %0d", flows.size() - 1, hash,
               product[15:0]);
    end

    // Rewrites 1 and 2 on either side of each carry
    foreach (flows[i]) begin
      member = nhr_model::member_address(nhr_model::flow_hash(flows[i]), group);
      write_entry(TBL_MEMBER, 4'b1000, member,
                  stimulus.with_noise(TBL_MEMBER, {1'b1, 7'd1, 56'(random.next64())}));
      write_entry(TBL_MEMBER, 4'b1000, (member + 1) % 256,
                  stimulus.with_noise(TBL_MEMBER, {1'b1, 7'd2, 56'(random.next64())}));
    end

    // Every flow down every pipe, through next hop 13 to group 10
    for (int slot = 0; slot < PIPES; slot++) begin
      stimulus.lookups(ALL_PIPES);
      for (int p = 0; p < PIPES; p++) begin
        stimulus.data[p] = flows[(slot + p) % PIPES];
        steer(p, 1, 13, random.range(46, 9216));
      end
      cycle();
    end
    traffic(16, ALL_PIPES);
  endtask

  // Entries at address 100 and up for the tunnel header's bytes 1 and 7: VNI 100 VXLAN
  // and 101 Geneve, both with vrf 0x52, and 102 Geneve with vrf 0; next hop 100 leads
  // to template 2, whose option type 0xDF is critical, and 101 to template 3, whose
  // type 0x5F is not. The rewrite has vid 0 and no next hop appends its MAC, so the
  // tunnel header starts at prefix byte 42.
  task automatic tunnel_entries();
    bit [63:0] entry;
    write_entry(TBL_REWRITE, 4'b1000, 100,
                stimulus.with_noise(TBL_REWRITE, {1'b1, 3'(random.next32()), 12'd0,
                                                  48'(random.next64())}));
    write_entry(TBL_MEMBER, 4'b1000, 100,
                stimulus.with_noise(TBL_MEMBER, {1'b1, 7'd100, 56'(random.next64())}));
    write_entry(TBL_GROUP, 4'b1000, 100, {1'b1, 15'h0, 8'd1, 8'd100});
    for (int i = 0; i < 2; i++) begin
      entry = random.next64();
      entry[63] = 1'b1;
      entry[56:54] = 3'(2 + i);
      entry[39:32] = 8'd100;
      write_entry(TBL_ENDPOINT, 4'b1000, 100 + i, stimulus.with_noise(TBL_ENDPOINT, entry));
      entry = random.next64();
      entry[63] = 1'b1;
      entry[56] = 1'b0;
      entry[55:48] = 8'(100 + i);
      write_entry(TBL_NEXTHOP0, 4'b1000, 100 + i, stimulus.with_noise(TBL_NEXTHOP0, entry));
    end
    write_entry(TBL_TEMPLATE, 4'd0, 2, {1'b1, 32'h0102_DF01, random.next32(),
                                        48'(random.next64())});
    write_entry(TBL_TEMPLATE, 4'd0, 3, {1'b1, 32'h0102_5F01, random.next32(),
                                        48'(random.next64())});
    write_entry(TBL_VNI, 4'b1000, 100,
                stimulus.with_noise(TBL_VNI, {1'b1, 1'b0, 8'h52, 24'h12_3456}));
    write_entry(TBL_VNI, 4'b1000, 101,
                stimulus.with_noise(TBL_VNI, {1'b1, 1'b1, 8'h52, 24'h12_3456}));
    write_entry(TBL_VNI, 4'b1000, 102,
                stimulus.with_noise(TBL_VNI, {1'b1, 1'b1, 8'h00, 24'h12_3456}));
  endtask

  // One slot of lookups on every pipe through bridge domain bd and next hop nhi
  task automatic tunnel_lookups(int bd, int nhi);
    stimulus.lookups(ALL_PIPES);
    for (int p = 0; p < PIPES; p++)
      steer(p, bd, nhi, random.range(46, 9216));
    cycle();
  endtask

  // The reserved byte after the VNI is sent as 0 in both headers, while the VNI map
  // still stores the vrf and reads it back
  task automatic tunnel_reserved();
    tunnel_lookups(100, 100);
    tunnel_lookups(100, 101);
    tunnel_lookups(101, 101);
    read_entry(TBL_VNI, 4'(random.range(0, PIPES - 1)), 100);
    read_entry(TBL_VNI, 4'(random.range(0, PIPES - 1)), 101);
  endtask

  // Geneve's C flag, bit 6 of header byte 1, is set when the option type has its
  // critical bit
  task automatic geneve_critical();
    tunnel_lookups(102, 100);
    tunnel_lookups(102, 101);
    tunnel_lookups(102, 100);
    traffic(LATENCY, ALL_PIPES);
  endtask

  task automatic test_collision();
    bit [MAX_PIPES-1:0] mask;
    int                 target;
    start_core();
    configure_baseline(4, -1);

    // Writes to every pipe, with descriptors on other pipes
    for (int code = TBL_VNI; code <= TBL_REWRITE; code++) begin
      mask = (code == 0) ? OTHER_PIPES : MAX_PIPES'(random.next32()) & OTHER_PIPES;
      send_slot(stimulus.packet(2'd1, code, 4'b1000, stimulus.chain_address(code),
                                stimulus.table_data(code, 1)), mask);
      traffic(CFG_SPACING - 1, ALL_PIPES);
    end

    // A write to one pipe, a read and a template write, all under collision
    target = random.range(1, PIPES - 1);
    send_slot(stimulus.packet(2'd1, TBL_ENDPOINT, 4'(target),
                              stimulus.chain_address(TBL_ENDPOINT),
                              stimulus.table_data(TBL_ENDPOINT, 1)), OTHER_PIPES);
    traffic(CFG_SPACING - 1, ALL_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_GROUP, 4'(target), stimulus.chain_address(TBL_GROUP),
                              '0), OTHER_PIPES);
    traffic(CFG_SPACING - 1, ALL_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_TEMPLATE, 4'd0, 2, stimulus.random_template(1)),
              OTHER_PIPES);
    traffic(CFG_SPACING - 1, ALL_PIPES);

    // A reserved kind in a write slot keeps its code and is counted
    stimulus.lookups(OTHER_PIPES);
    stimulus.put_packet(stimulus.packet(2'd1, TBL_MEMBER, 4'b1000, 1,
                                        stimulus.table_data(TBL_MEMBER, 1)));
    stimulus.data[1][335:334] = KIND_RESERVED;
    cycle();
    traffic(CFG_SPACING - 1, ALL_PIPES);

    // Entries and counters of every pipe, with the other pipes idle
    for (int p = 0; p < PIPES; p++) begin
      for (int code = TBL_VNI; code <= TBL_REWRITE; code++)
        read_entry(code, 4'(p), (code == TBL_MEMBER) ? 1 : stimulus.chain_address(code));
      read_entry(TBL_COUNTER, 4'(p), 0);
    end
    read_entry(TBL_TEMPLATE, 4'd0, 2);
    traffic(16, ALL_PIPES);

    // Commands against a pipe's BIST run and clear pass
    bist_commands();
  endtask

  // Next edge to be driven, with traffic on mask up to it
  task automatic traffic_to(longint edge_index, bit [MAX_PIPES-1:0] mask);
    while (driven_edge + 1 < edge_index)
      traffic(1, mask);
  endtask

  // Commands while pipes 1 and 5 run BIST and then the clear pass, with traffic stopped on
  // them: the commands must leave both pipes' tables to the test leg and still reach every
  // other pipe, and template writes still reach their copies. Edges count from the update
  // of BIST_CTRL; the run starts a few edges from it, its March run lasts 2,560 edges and
  // the clear pass 256 more, two edges after that.
  task automatic bist_commands();
    bit [MAX_PIPES-1:0] tested = MAX_PIPES'(8'h22);
    bit [MAX_PIPES-1:0] others = ALL_PIPES & ~tested;
    int_queue_t         clear_edges  = '{2600, 2618, 2640, 2680, 2720, 2760};
    int_queue_t         clear_addrs  = '{0, 12, 12, 0, 0, 0};
    bit [112:0]         entry;
    desc_t              packets [$];
    longint             update = -1;
    int                 tpl = random.range(0, TEMPLATES - 1);

    traffic(LATENCY + 2, others);
    model.bist_start(tested, scan_mode);
    tap_busy = 1;
    fork
      begin
        tap_reset();
        tap_bist_ctrl(tested, 8'h00);
        update = driven_edge;
        bist_wait_done(tested);
        tap_busy = 0;
      end
      begin
        while (update < 0)
          traffic(1, others);

        // In the March run: ten writes to pipe 0 alone, a read of pipe 1, a template write
        for (int i = 0; i < 10; i++) begin
          traffic_to(update + 200 + 220 * i, others);
          send_slot(stimulus.packet(2'd1, i % TABLES, 4'd0, random.range(0, 127),
                                    stimulus.table_data(i % TABLES, 1)), others);
        end
        traffic_to(update + 2300, others);
        send_slot(stimulus.packet(2'd0, TBL_ENDPOINT, 4'd1, 12, '0), others);
        traffic_to(update + 2400, others);
        send_slot(stimulus.packet(2'd1, TBL_TEMPLATE, 4'(random.range(0, 15)), tpl,
                                  stimulus.random_template(1)), others);

        // In the clear pass: valid VNI map entries written to every pipe, at address 0,
        // which an OR with the clear pass's address would send to the address being
        // cleared, and at address 12 at the edges at which the clear pass writes address
        // 76 if BIST_CTRL takes its value at the falling or at the rising edge in Update-DR
        foreach (clear_edges[i]) begin
          traffic_to(update + clear_edges[i], others);
          entry = stimulus.table_data(TBL_VNI, 1);
          send_slot(stimulus.packet(2'd1, TBL_VNI, 4'b1000, clear_addrs[i], entry), others);
        end
        run_during_tap(others);
      end
    join
    traffic(300, others);
    model.bist_ready(tested, driven_edge + 1);

    // The writes reached every other pipe and neither tested one
    read_entry(TBL_VNI, 4'd1, 12);
    read_entry(TBL_VNI, 4'd1, 76);
    read_entry(TBL_VNI, 4'd5, 76);
    read_entry(TBL_VNI, 4'd0, 12);
    read_entry(TBL_VNI, 4'(PIPES - 1), 0);

    // Every VNI map entry of the tested pipes is still clear
    for (int bd = 0; bd < 256; bd++) begin
      stimulus.lookups(ALL_PIPES);
      steer(1, bd, random.range(0, 511), -1);
      steer(5, bd, random.range(0, 511), -1);
      cycle();
    end

    // A chain through the template written in the run, in every pipe
    stimulus.new_chain(4, tpl);
    stimulus.chain_writes(packets);
    foreach (packets[i])
      if (packets[i][5:2] != 4'(TBL_TEMPLATE))
        config_op(packets[i]);
    traffic(64, ALL_PIPES);
  endtask

  task automatic test_reset();
    start_core();
    configure_baseline(4, -1);

    // Counters above zero before the reset
    send_slot(stimulus.packet(2'd1, TBL_VNI, 4'b1000, stimulus.chain_bd[1],
                              stimulus.table_data(TBL_VNI, 1)), OTHER_PIPES);
    traffic(CFG_SPACING - 1, ALL_PIPES);
    traffic(40, ALL_PIPES);

    // A read answered just before the reset acts, then a template write lost in flight
    send_slot(stimulus.packet(2'd0, TBL_VNI, 4'd1, stimulus.chain_bd[0], '0), '0);
    traffic(7, ALL_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_TEMPLATE, 4'd0, 0, stimulus.random_template(1)), '0);
    traffic(3, ALL_PIPES);
    core_reset(6, ALL_PIPES);
    $display("INFO reset low at edge %0d, high at edge %0d", model.reset_low_edge,
             model.reset_high_edge);

    // Traffic up to the first accepted edge, with a packet dropped at m+258
    while (driven_edge + 2 < model.all_ready_edge())
      traffic(1, ALL_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_VNI, 4'b1000, 7, stimulus.table_data(TBL_VNI, 1)),
              OTHER_PIPES);
    traffic(1, ALL_PIPES);
    send_slot(stimulus.packet(2'd0, TBL_VNI, 4'd0, 7, '0), OTHER_PIPES);
    traffic(CFG_SPACING - 1, ALL_PIPES);

    // Tables cleared, templates invalid, counters cleared but for the slot just sent
    for (int p = 0; p < PIPES; p += PIPES - 1)
      for (int code = TBL_VNI; code <= TBL_REWRITE; code++) begin
        read_entry(code, 4'(p), stimulus.chain_address(code));
        read_entry(code, 4'(p), table_words(code) - 1);
      end
    for (int i = 0; i < TEMPLATES; i++)
      read_entry(TBL_TEMPLATE, 4'd0, i);
    for (int p = 0; p < PIPES; p++)
      read_entry(TBL_COUNTER, 4'(p), 0);

    // Configuration after the reset, then a reset of one edge
    configure_baseline(4, -1);
    traffic(40, ALL_PIPES);
    send_slot(stimulus.packet(2'd1, TBL_GROUP, 4'b1000, stimulus.chain_address(TBL_GROUP),
                              stimulus.table_data(TBL_GROUP, 1)), OTHER_PIPES);
    traffic(5, ALL_PIPES);
    core_reset(1, ALL_PIPES);
    $display("INFO reset low at edge %0d, high at edge %0d", model.reset_low_edge,
             model.reset_high_edge);
    while (driven_edge + 1 < model.all_ready_edge() + 4)
      traffic(1, ALL_PIPES);
    configure_baseline(3, -1);
    traffic(40, ALL_PIPES);
  endtask

  task automatic test_trst();
    logic [39:0] status;
    logic [63:0] seen;
    start_core();
    configure_baseline(4, -1);
    tap_busy = 1;
    fork
      begin
        tap_reset();
        tap_check_ir_capture();
        tap_check_bypass();

        // Test reset in the middle of a data scan
        fork
          tap_scan(0, 16, 64'hA5A5, seen);
          begin
            #(7 * 2 * TCK_HALF_NS + 13.0);
            trst_n = 0;
            #(31.0);
            trst_n = 1;
          end
        join_any
        disable fork;
        tap_step(1, 0, seen[0]);
        tap_step(0, 0, seen[0]);
        tap_check_ir_capture();
        tap_bist_status(status);
        tap_expect("BIST_STATUS", 64'(status), 64'h0);
        tap_bist_ctrl(8'h00, 8'h00);

        // Test reset from the idle state
        #(17.0);
        trst_n = 0;
        #(57.0);
        trst_n = 1;
        tap_step(0, 0, seen[0]);
        tap_check_ir_capture();

        // The instruction's reset to BYPASS
        tap_instruction_reset();
        tap_busy = 0;
      end
      for (int i = 0; tap_busy; i++)
        if (i % 3 == 1)
          write_entry(TBL_TEMPLATE, 4'b1000, random.range(0, 7),
                      stimulus.random_template(1));
        else if (i % 3 == 2)
          write_entry(TBL_ENDPOINT, 4'b1000, stimulus.chain_address(TBL_ENDPOINT),
                      stimulus.table_data(TBL_ENDPOINT, 1));
        else
          traffic(CFG_SPACING, ALL_PIPES);
    join
    traffic(32, ALL_PIPES);

    // BIST_CTRL written at the falling edge in Update-DR
    bist_ctrl_update();
  endtask

  // BIST_CTRL takes its value at the falling tck edge in Update-DR (IEEE 1149.1). Pipe 2
  // is written through Pause-DR with tck then stopped low for 500 core cycles, in which
  // pipe 2 gets a descriptor in every slot and must drop them once its run starts. Pipes
  // 3 and 4 are then written in turn with trst_n asserted 6 and 18 core cycles after the
  // falling edge, before the rising edge that leaves Update-DR, and must run all the same.
  task automatic bist_ctrl_update();
    bit [MAX_PIPES-1:0] held       = MAX_PIPES'(1 << 2);
    bit [MAX_PIPES-1:0] tested     = MAX_PIPES'(7 << 2);
    int_queue_t         reset_pipe = '{3, 4};
    int_queue_t         reset_wait = '{6, 18};
    bit [MAX_PIPES-1:0] feed       = '0;
    bit [7:0]           previous   = 8'h00;
    logic [63:0]        seen;
    logic               unused;

    traffic(LATENCY + 2, ALL_PIPES & ~tested);
    tap_busy = 1;
    fork
      begin
        tap_scan(1, 4, 64'(IR_BIST_CTRL), seen);

        // Pipe 2, with tck stopped after the falling edge in Update-DR
        tap_ctrl_shift(held, previous);
        tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(1, 0, unused);
        @(negedge tck);
        tck_hold = 1;
        tms = 0;
        bist_started(held);
        feed = held;
        #(500 * period_ns);
        feed = '0;
        tck_hold = 0;
        @(posedge tck);
        previous = held;

        // Pipes 3 and 4, with the test reset before the next rising edge
        foreach (reset_pipe[i]) begin
          if (i > 0)
            tap_scan(1, 4, 64'(IR_BIST_CTRL), seen);
          tap_ctrl_shift(8'(1 << reset_pipe[i]), previous);
          tap_step(1, 0, unused);
          @(negedge tck);
          bist_started(MAX_PIPES'(1 << reset_pipe[i]));
          #(reset_wait[i] * period_ns);
          trst_n = 0;
          #(TCK_HALF_NS / 2);
          trst_n = 1;
          tap_step(0, 0, unused);
          previous = 8'h00;
        end
        bist_wait_done(tested);
        tap_busy = 0;
      end
      while (tap_busy)
        traffic(1, (ALL_PIPES & ~tested) | feed);
    join
    traffic(300, ALL_PIPES & ~tested);
    model.bist_ready(tested, driven_edge + 1);
    traffic(64, ALL_PIPES);
  endtask

  // Memory test of the pipes in mask, with traffic stopped
  task automatic bist_run(bit [MAX_PIPES-1:0] mask, bit reset_port_midway);
    idle(LATENCY + 2);
    model.bist_start(mask, scan_mode);
    tap_busy = 1;
    fork
      begin
        tap_bist_ctrl(mask, 8'h00);
        if (reset_port_midway) begin
          #(400.0);
          trst_n = 0;
          #(45.0);
          trst_n = 1;
          tap_reset();
        end
        bist_wait_done(mask);
        tap_busy = 0;
      end
      run_during_tap('0);
    join
    idle(300);
    model.bist_ready(mask, driven_edge + 1);
  endtask

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic string pipe_name(int pipe);
    if (pipe < nhr_pkg::SOUTH_PIPES)
      return $sformatf("g_south[%0d]", pipe);
    return $sformatf("g_west[%0d]", pipe);
  endfunction

  // Marks the memory that each '|' alternative of pattern names, by the top's instance names
  function automatic void mark_faults(string pattern);
    string memories [TABLES] = '{"u_vni", "u_next_hop0", "u_next_hop1", "u_endpoint",
                                 "u_group", "u_member", "u_rewrite"};
    int    from = 0;
    for (int index = 0; index <= pattern.len(); index++)
      if (index == pattern.len() || pattern[index] == "|") begin
        string alternative;
        int    pipe;
        int    memory;
        int    pipes_named;
        int    memories_named;
        alternative    = pattern.substr(from, index - 1);
        pipes_named    = 0;
        memories_named = 0;
        for (int p = 0; p < PIPES; p++)
          if (contains(alternative, pipe_name(p))) begin
            pipe = p;
            pipes_named++;
          end
        foreach (memories[code])
          if (contains(alternative, memories[code])) begin
            memory = code;
            memories_named++;
          end

        // One memory per alternative, so that the expected failing code is exact
        if (pipes_named == 1 && memories_named == 1) begin
          model.set_fault(pipe, memory);
          $display("INFO fault in pipe %0d table %0d", pipe, memory);
        end
        else begin
          errors++;
          $display("sram_fault alternative '%s' names %0d pipes and %0d tables", alternative,
                   pipes_named, memories_named);
        end
        from = index + 1;
      end
  endfunction

  task automatic test_bist(bit with_fault);
    logic [39:0] status;
    string       pattern;
    if (with_fault) begin
      if (!$value$plusargs("sram_fault=%s", pattern)) begin
        errors++;
        $display("bist_fault needs +sram_fault");
        return;
      end
      mark_faults(pattern);
    end
    start_core();
    configure_baseline(3, -1);
    traffic(24, ALL_PIPES);
    tap_busy = 1;
    fork
      begin
        tap_reset();
        tap_check_ir_capture();
        tap_check_bypass();
        tap_busy = 0;
      end
      run_during_tap(ALL_PIPES);
    join

    // First run, with the port reset while it runs
    bist_run(ALL_PIPES, !with_fault);
    for (int p = 0; p < PIPES; p++)
      for (int code = TBL_VNI; code <= TBL_REWRITE; code++)
        read_entry(code, 4'(p), (p == 0) ? 0 : stimulus.chain_address(code));
    configure_baseline(3, -1);
    traffic(64, ALL_PIPES);
    if (with_fault) begin
      // Status captured across a core reset
      bist_status_reset();
      return;
    end

    // Second run, its start bits left at 1 across a core reset
    bist_run(ALL_PIPES, 0);
    tap_busy = 1;
    fork
      begin
        tap_bist_ctrl(ALL_PIPES, ALL_PIPES);
        tap_busy = 0;
      end
      run_during_tap('0);
    join
    core_reset(3, ALL_PIPES);
    wait_ready(ALL_PIPES);
    traffic(64, ALL_PIPES);
    tap_busy = 1;
    fork
      begin
        tap_bist_status(status);
        tap_expect("BIST_STATUS", 64'(status), 64'h0);
        tap_busy = 0;
      end
      run_during_tap(ALL_PIPES);
    join
    configure_baseline(3, -1);
    traffic(64, ALL_PIPES);
  endtask

  // One capture of BIST_STATUS against the clear of done, fail and mem by rst_n. With the
  // port in Run-Test/Idle, tck stops low; it restarts with rising edges R1 to Select-DR,
  // R2 to Capture-DR and R3, the capture, 40 ns apart, and the core edge n+3 that clears
  // the results falls offset core cycles after R1. Each pipe's field must read its old
  // result or 0, never a done without its fail.
  task automatic bist_status_across_reset(int offset);
    bit   [39:0] result = model.bist_status();
    logic [63:0] seen;
    logic        unused;
    realtime     r1 = -1.0;
    tap_busy = 1;
    fork
      begin
        @(negedge tck);
        tck_hold = 1;
        tms = 1;
        r1 = $realtime + 12 * TCK_HALF_NS;
        #(11.5 * TCK_HALF_NS);
        tck_hold = 0;
        @(posedge tck);
        if ($realtime != r1) begin
          errors++;
          $display("tck rose at %0t, not at R1", $time);
        end
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        seen = '0;
        for (int i = 0; i < 40; i++)
          tap_step(i == 39, 0, seen[i]);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
        tap_busy = 0;
      end
      begin
        // rst_n sampled low at edge n; edge n+3 lies four periods after the next negedge
        while (r1 < 0.0)
          traffic(1, ALL_PIPES);
        while ($realtime + low_ns + 4 * period_ns < r1 + offset * period_ns)
          traffic(1, ALL_PIPES);
        core_reset(3, ALL_PIPES);
        run_during_tap(ALL_PIPES);
      end
    join
    $display("INFO status capture %0d cycles after R1: %h, before the reset %h", offset,
             seen[39:0], result);
    for (int p = 0; p < MAX_PIPES; p++)
      if (seen[5*p +: 5] !== result[5*p +: 5] && seen[5*p +: 5] !== 5'b0) begin
        errors++;
        $display("BIST_STATUS pipe %0d captured %b across the reset, expected %b or 0", p,
                 seen[5*p +: 5], result[5*p +: 5]);
      end
    wait_ready(ALL_PIPES);
  endtask

  // The clear by rst_n at two offsets inside the capture's three edges, each after a run
  // whose results the status has shown
  task automatic bist_status_reset();
    int_queue_t offsets = '{20, 64};
    foreach (offsets[i]) begin
      if (i > 0) begin
        tap_restart(ALL_PIPES);
        bist_run(ALL_PIPES, 0);
      end
      bist_status_across_reset(offsets[i]);
    end
  endtask

  // The bypass registers take each SRAM's write-data pins, and the engine drives
  // the expected pattern there at every read. So a run under scan_mode reports a
  // pass over the faults that +sram_fault plants in the arrays, and only a
  // broken bypass bit makes it fail.
  task automatic test_scan();
    string pattern;
    if (!$value$plusargs("sram_fault=%s", pattern)) begin
      errors++;
      $display("scan needs +sram_fault");
      return;
    end
    mark_faults(pattern);
    start_core();
    configure_baseline(3, -1);
    traffic(24, ALL_PIPES);
    tap_busy = 1;
    fork
      begin
        tap_reset();
        tap_busy = 0;
      end
      run_during_tap(ALL_PIPES);
    join

    // Memory test through the bypass, capture clocking
    idle(LATENCY + 2);
    scan_mode = 1;
    scan_en   = 0;
    bist_run(ALL_PIPES, 0);
    scan_mode = 0;

    // A core reset restores normal operation and clears the tables
    core_reset(3, '0);
    wait_ready('0);
    for (int p = 0; p < PIPES; p += PIPES - 1)
      for (int code = TBL_VNI; code <= TBL_REWRITE; code++)
        read_entry(code, 4'(p), stimulus.chain_address(code));
    configure_baseline(3, -1);
    traffic(64, ALL_PIPES);
  endtask

  // ===========================================================================
  // Single steps
  // ===========================================================================

  // Each new step of the tests above alone, from power-up

  task automatic test_reserved_byte();
    start_core();
    tunnel_entries();
    tunnel_reserved();
  endtask

  task automatic test_critical_flag();
    start_core();
    tunnel_entries();
    geneve_critical();
  endtask

  task automatic test_bist_command();
    start_core();
    bist_commands();
  endtask

  task automatic test_ctrl_update();
    start_core();
    tap_restart(ALL_PIPES);
    bist_ctrl_update();
  endtask

  task automatic test_instruction_reset();
    start_core();
    tap_busy = 1;
    fork
      begin
        tap_reset();
        tap_instruction_reset();
        tap_busy = 0;
      end
      run_during_tap(ALL_PIPES);
    join
    traffic(32, ALL_PIPES);
  endtask

  task automatic test_status_reset();
    string pattern;
    if (!$value$plusargs("sram_fault=%s", pattern)) begin
      errors++;
      $display("status_reset needs +sram_fault");
      return;
    end
    mark_faults(pattern);
    start_core();
    tap_restart(ALL_PIPES);
    bist_run(ALL_PIPES, 0);
    bist_status_reset();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string       test_name;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model    = new(PIPES);
    random   = new(seed);
    stimulus = new(PIPES, random);

    // Edge 1 samples the inputs set at time zero
    model.sample(1, 0, '0, '0);
    bench_ready = 1;
    $display("INFO test %s seed %0d pipes %0d period %0.3f ns", test_name, seed, PIPES,
             period_ns);

    case (test_name)
      "workload":      test_workload();
      "config":        test_config();
      "spacing":       test_spacing();
      "template_live": test_template_live();
      "exceptions":    test_exceptions();
      "collision":     test_collision();
      "reset":         test_reset();
      "trst":          test_trst();
      "bist":          test_bist(0);
      "bist_fault":    test_bist(1);
      "scan":          test_scan();
      "reserved_byte": test_reserved_byte();
      "critical_flag": test_critical_flag();
      "bist_command":  test_bist_command();
      "ctrl_update":   test_ctrl_update();
      "status_reset":  test_status_reset();
      "instruction_reset": test_instruction_reset();
      default: begin
        errors++;
        $display("unknown test %s", test_name);
      end
    endcase

    // Drain the pipes, then the verdict
    idle(LATENCY + 4);
    $display("INFO headers checked %0d, good %0d, exceptions %0d, replies %0d",
             checked, model.good_headers, model.exception_headers, model.replies);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (window_from >= 0) begin
      $display("INFO window of %0d cycles: %0d header words, %0d without exception", WINDOW,
               window_valid, window_good);
      $display("FIGURE lookups_per_pipe_cycle %0.3f",
               real'(window_valid) / real'(WINDOW * PIPES));
    end
    if (errors == 0 && checked > 0 && max_latency == LATENCY)
      $display("BENCH PASS");
    else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
