// =============================================================================
// nhr_ref_model.sv : behavioural reference model of the resolver
// =============================================================================

`timescale 1ns/1ps

package nhr_ref_model;

  // ===========================================================================
  // Formats and timing
  // ===========================================================================

  localparam int MAX_PIPES     = 8;
  localparam int DESC_BITS     = 336;
  localparam int HDR_BITS      = 544;
  localparam int TABLES        = 7;
  localparam int TEMPLATES     = 8;
  localparam int LATENCY       = 14;
  localparam int CFG_SPACING   = 8;
  localparam int RESET_ACT     = 3;
  localparam int CLEAR_READY   = 259;
  localparam int RING          = 32;

  typedef bit [DESC_BITS-1:0] desc_t;
  typedef bit [HDR_BITS-1:0]  hdr_t;

  // Descriptor kinds
  localparam bit [1:0] KIND_IPV4   = 2'd0;
  localparam bit [1:0] KIND_IPV6   = 2'd1;
  localparam bit [1:0] KIND_CONFIG = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  // Table codes
  localparam int TBL_VNI      = 0;
  localparam int TBL_NEXTHOP0 = 1;
  localparam int TBL_NEXTHOP1 = 2;
  localparam int TBL_ENDPOINT = 3;
  localparam int TBL_GROUP    = 4;
  localparam int TBL_MEMBER   = 5;
  localparam int TBL_REWRITE  = 6;
  localparam int TBL_TEMPLATE = 7;
  localparam int TBL_COUNTER  = 8;

  // Status codes
  localparam bit [7:0] ST_KIND      = 8'h8C;
  localparam bit [7:0] ST_COLLISION = 8'h8B;
  localparam bit [7:0] ST_VNI       = 8'h81;
  localparam bit [7:0] ST_NEXTHOP   = 8'h82;
  localparam bit [7:0] ST_ENDPOINT  = 8'h83;
  localparam bit [7:0] ST_GROUP     = 8'h84;
  localparam bit [7:0] ST_COUNT     = 8'h85;
  localparam bit [7:0] ST_MEMBER    = 8'h86;
  localparam bit [7:0] ST_REWRITE   = 8'h87;
  localparam bit [7:0] ST_TEMPLATE  = 8'h88;
  localparam bit [7:0] ST_LENGTH    = 8'h89;
  localparam bit [7:0] ST_PREFIX    = 8'h8A;
  localparam bit [7:0] ST_READ      = 8'hC0;
  localparam bit [7:0] ST_WRITE     = 8'hC1;
  localparam bit [7:0] ST_REFUSED   = 8'hC2;
  localparam bit [7:0] ST_NO_PIPE   = 8'hC3;
  localparam bit [7:0] ST_INVALID   = 8'hC4;

  localparam bit [31:0] CRC_POLY = 32'h04C1_1DB7;

  function automatic int table_width(int code);
    case (code)
      TBL_VNI:      return 34;
      TBL_GROUP:    return 32;
      TBL_TEMPLATE: return 113;
      TBL_COUNTER:  return 16;
      default:      return 64;
    endcase
  endfunction

  function automatic int table_words(int code);
    case (code)
      TBL_REWRITE:  return 128;
      TBL_TEMPLATE: return TEMPLATES;
      TBL_COUNTER:  return 1;
      default:      return 256;
    endcase
  endfunction

  // ===========================================================================
  // Descriptor builders
  // ===========================================================================

  function automatic desc_t lookup_desc(bit [1:0] kind, bit [127:0] sip, bit [127:0] dip,
                                        bit [15:0] sport, bit [15:0] dport, bit [7:0] proto,
                                        bit [7:0] bd, bit [8:0] nhi, bit [15:0] length,
                                        bit [4:0] reserved);
    desc_t desc;
    desc[127:0]   = sip;
    desc[255:128] = dip;
    desc[271:256] = sport;
    desc[287:272] = dport;
    desc[295:288] = proto;
    desc[303:296] = bd;
    desc[312:304] = nhi;
    desc[328:313] = length;
    desc[333:329] = reserved;
    desc[335:334] = kind;
    return desc;
  endfunction

  function automatic desc_t config_desc(bit [1:0] op, bit [3:0] table_code, bit [3:0] pipe_field,
                                        bit [7:0] addr, bit [7:0] tag, bit [112:0] data,
                                        bit [194:0] reserved);
    desc_t desc;
    desc[1:0]     = op;
    desc[5:2]     = table_code;
    desc[9:6]     = pipe_field;
    desc[17:10]   = addr;
    desc[25:18]   = tag;
    desc[138:26]  = data;
    desc[333:139] = reserved;
    desc[335:334] = KIND_CONFIG;
    return desc;
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Own generator, so that stimulus repeats across simulators and netlists
  class nhr_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] bits128();
      bit [127:0] value;
      value[127:64] = next64();
      value[63:0]   = next64();
      return value;
    endfunction

    function desc_t bits_desc();
      desc_t value;
      for (int i = 0; i < DESC_BITS; i += 64)
        value[i +: 64] = next64();
      return value;
    endfunction
  endclass

  // ===========================================================================
  // Expected output of one pipe after one edge
  // ===========================================================================

  typedef struct packed {
    bit        valid;
    hdr_t      data;
    hdr_t      mask;
    bit [63:0] sample_edge;
  } expect_t;

  // ===========================================================================
  // Resolver model
  // ===========================================================================

  class nhr_model;
    int pipes;

    // Configuration state
    bit [63:0]  table_entry [MAX_PIPES][TABLES][256];
    bit [112:0] template_entry [TEMPLATES];
    bit         template_known [TEMPLATES];
    bit [15:0]  counter [MAX_PIPES];
    bit         fault [MAX_PIPES][TABLES];
    longint     last_issued;

    // Reset and readiness
    bit         in_reset;
    longint     ready_edge [MAX_PIPES];
    longint     check_from;
    longint     reset_low_edge;
    longint     reset_high_edge;

    // Memory test
    bit         bist_done [MAX_PIPES];
    bit         bist_fail [MAX_PIPES];
    bit [2:0]   bist_mem [MAX_PIPES];

    // Predictions
    expect_t    ring [RING][MAX_PIPES];
    longint     ring_edge [RING];

    // Header assembly
    bit [7:0]   prefix_byte [64];
    int         prefix_length;

    // Statistics
    int         good_headers;
    int         exception_headers;
    int         replies;
    int         status_count [256];

    function new(int pipe_count);
      pipes = pipe_count;
      last_issued = -1000;
      in_reset = 0;
      check_from = -1;
      reset_low_edge = -1;
      reset_high_edge = -1;
      for (int p = 0; p < MAX_PIPES; p++) begin
        ready_edge[p] = 64'h7FFF_FFFF_FFFF_FFFF;
        counter[p] = 0;
        bist_done[p] = 0;
        bist_fail[p] = 0;
        bist_mem[p] = 0;
        for (int t = 0; t < TABLES; t++)
          fault[p][t] = 0;
      end
      for (int i = 0; i < TEMPLATES; i++) begin
        template_entry[i] = 0;
        template_known[i] = 0;
      end
      for (int s = 0; s < RING; s++)
        ring_edge[s] = -1;
      clear_tables_all();
    endfunction

    // -------------------------------------------------------------------------
    // Flow hash
    // -------------------------------------------------------------------------

    static function bit [31:0] flow_hash(desc_t desc);
      bit [295:0] key;
      bit [31:0]  crc = 32'hFFFF_FFFF;
      bit         feedback;
      key = {desc[127:0], desc[255:128], desc[271:256], desc[287:272], desc[295:288]};
      if (desc[335:334] == KIND_IPV4) begin
        key[295:200] = '0;
        key[167:72]  = '0;
      end
      for (int b = 295; b >= 0; b--) begin
        feedback = crc[31] ^ key[b];
        crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
      end
      return crc;
    endfunction

    static function bit [7:0] member_address(bit [31:0] hash, bit [31:0] group);
      bit [31:0] product = hash[15:0] * group[15:8];
      return 8'(group[7:0] + product[23:16]);
    endfunction

    // -------------------------------------------------------------------------
    // Table access
    // -------------------------------------------------------------------------

    function void clear_tables(int pipe);
      for (int t = 0; t < TABLES; t++)
        for (int a = 0; a < 256; a++)
          table_entry[pipe][t][a] = 0;
    endfunction

    function void clear_tables_all();
      for (int p = 0; p < MAX_PIPES; p++)
        clear_tables(p);
    endfunction

    function bit [63:0] width_mask(int code);
      return (table_width(code) >= 64) ? '1 : ((64'd1 << table_width(code)) - 1);
    endfunction

    function bit [63:0] read_table(int pipe, int code, int addr);
      bit [63:0] value = table_entry[pipe][code][addr];
      if (fault[pipe][code])
        value[0] = 1'b1;
      return value;
    endfunction

    function void write_table(int pipe, int code, int addr, bit [112:0] data);
      table_entry[pipe][code][addr] = data[63:0] & width_mask(code);
    endfunction

    function void set_fault(int pipe, int code);
      fault[pipe][code] = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Predictions
    // -------------------------------------------------------------------------

    function void open_slot(longint edge_index);
      int slot = int'(edge_index % RING);
      ring_edge[slot] = edge_index;
      for (int p = 0; p < MAX_PIPES; p++) begin
        ring[slot][p].valid = 0;
        ring[slot][p].data = '0;
        ring[slot][p].mask = '1;
        ring[slot][p].sample_edge = 0;
      end
    endfunction

    function void predict(longint sample_edge, int pipe, hdr_t data, hdr_t mask);
      longint edge_index = sample_edge + LATENCY;
      int slot = int'(edge_index % RING);
      ring[slot][pipe].valid = 1;
      ring[slot][pipe].data = data;
      ring[slot][pipe].mask = mask;
      ring[slot][pipe].sample_edge = 64'(sample_edge);
      status_count[data[543:536]]++;
    endfunction

    function expect_t expected(longint edge_index, int pipe);
      expect_t idle;
      int slot = int'(edge_index % RING);
      idle.valid = 0;
      idle.data = '0;
      idle.mask = '1;
      idle.sample_edge = 0;
      if (ring_edge[slot] != edge_index)
        return idle;
      return ring[slot][pipe];
    endfunction

    function bit pipe_ready(int pipe, longint edge_index);
      return !in_reset && edge_index >= ready_edge[pipe];
    endfunction

    function longint all_ready_edge();
      longint edge_index = 0;
      for (int p = 0; p < pipes; p++)
        if (ready_edge[p] > edge_index)
          edge_index = ready_edge[p];
      return edge_index;
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    function void enter_reset(longint edge_index);
      in_reset = 1;
      reset_low_edge = edge_index;
      if (check_from < 0)
        check_from = edge_index + RESET_ACT;

      // Descriptors from edge n-11 on give no header word
      for (longint e = edge_index + RESET_ACT; e < edge_index + RESET_ACT + LATENCY; e++) begin
        int slot = int'(e % RING);
        if (ring_edge[slot] == e)
          for (int p = 0; p < MAX_PIPES; p++) begin
            ring[slot][p].valid = 0;
            ring[slot][p].data = '0;
            ring[slot][p].mask = '1;
          end
      end

      // Template data under a lost write is not guaranteed, so only valid bits are judged
      for (int i = 0; i < TEMPLATES; i++) begin
        template_entry[i][112] = 0;
        template_known[i] = 0;
      end
      for (int p = 0; p < MAX_PIPES; p++) begin
        counter[p] = 0;
        bist_done[p] = 0;
        bist_fail[p] = 0;
        bist_mem[p] = 0;
        ready_edge[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      clear_tables_all();
      last_issued = -1000;
    endfunction

    function void leave_reset(longint edge_index);
      in_reset = 0;
      reset_high_edge = edge_index;
      for (int p = 0; p < MAX_PIPES; p++)
        ready_edge[p] = edge_index + CLEAR_READY;
    endfunction

    // -------------------------------------------------------------------------
    // Memory test
    // -------------------------------------------------------------------------

    // Under scan_mode the engine reads the bypass registers, which hide every array fault
    function void bist_start(bit [MAX_PIPES-1:0] mask, bit bypassed);
      for (int p = 0; p < pipes; p++)
        if (mask[p]) begin
          bist_done[p] = 1;
          bist_fail[p] = 0;
          bist_mem[p] = 0;
          for (int t = TABLES - 1; t >= 0; t--)
            if (fault[p][t] && !bypassed) begin
              bist_fail[p] = 1;
              bist_mem[p] = 3'(t);
            end
          clear_tables(p);
          ready_edge[p] = 64'h7FFF_FFFF_FFFF_FFFF;
        end
    endfunction

    function void bist_ready(bit [MAX_PIPES-1:0] mask, longint edge_index);
      for (int p = 0; p < pipes; p++)
        if (mask[p])
          ready_edge[p] = edge_index;
    endfunction

    function bit [39:0] bist_status();
      bit [39:0] status = '0;
      for (int p = 0; p < pipes; p++)
        if (bist_done[p])
          status[5*p +: 5] = {bist_mem[p], bist_fail[p], 1'b1};
      return status;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration decoder
    // -------------------------------------------------------------------------

    function bit [7:0] decode_status(longint edge_index, desc_t desc);
      bit [1:0] op = desc[1:0];
      bit [3:0] code = desc[5:2];
      bit [3:0] pipe_field = desc[9:6];
      bit [7:0] addr = desc[17:10];
      if (edge_index - last_issued < CFG_SPACING)
        return ST_REFUSED;
      if (op > 1 || code > 8 || (op == 1 && code == TBL_COUNTER) ||
          (code == TBL_REWRITE && addr > 127) || (code == TBL_TEMPLATE && addr > 7) ||
          (code == TBL_COUNTER && addr != 0))
        return ST_INVALID;
      if (code != TBL_TEMPLATE &&
          ((op == 0 && pipe_field[3]) || (!pipe_field[3] && pipe_field[2:0] >= pipes)))
        return ST_NO_PIPE;
      return (op == 1) ? ST_WRITE : ST_READ;
    endfunction

    // Returns 1 when the packet is issued as a command
    function bit configure(longint edge_index, desc_t desc);
      bit [1:0]   op = desc[1:0];
      int         code = int'(desc[5:2]);
      bit [3:0]   pipe_field = desc[9:6];
      int         target = int'(pipe_field[2:0]);
      int         addr = int'(desc[17:10]);
      bit [112:0] data = desc[138:26];
      bit [7:0]   status = decode_status(edge_index, desc);
      hdr_t       reply = '0;
      hdr_t       mask = '1;

      reply[127:120] = desc[25:18];
      reply[131:128] = desc[5:2];
      reply[135:132] = pipe_field;
      reply[143:136] = desc[17:10];
      reply[145:144] = op;
      reply[543:536] = status;

      if (status == ST_READ) begin
        if (code == TBL_TEMPLATE) begin
          reply[112:0] = template_entry[addr];
          if (!template_known[addr])
            mask[111:0] = '0;
        end else if (code == TBL_COUNTER)
          reply[15:0] = counter[target];
        else begin
          reply[63:0] = read_table(target, code, addr);

          // A pipe under BIST or its clear pass answers with undefined data
          if (!pipe_ready(target, edge_index))
            mask[112:0] = '0;
        end
      end

      if (status == ST_WRITE) begin
        if (code == TBL_TEMPLATE) begin
          template_entry[addr] = data;
          template_known[addr] = 1;
        end else
          // A pipe under BIST or its clear pass keeps its tables as the test leaves them
          for (int p = 0; p < pipes; p++)
            if ((pipe_field[3] || p == target) && pipe_ready(p, edge_index))
              write_table(p, code, addr, data);
      end

      predict(edge_index, 0, reply, mask);
      replies++;
      if (status == ST_READ || status == ST_WRITE) begin
        last_issued = edge_index;
        return 1;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Header builder
    // -------------------------------------------------------------------------

    function void put_bytes(bit [63:0] value, int count);
      for (int i = count - 1; i >= 0; i--) begin
        prefix_byte[prefix_length] = value[8*i +: 8];
        prefix_length++;
      end
    endfunction

    static function bit [15:0] ipv4_checksum(bit [15:0] word [10]);
      bit [31:0] sum = 0;
      for (int i = 0; i < 10; i++)
        sum += word[i];
      sum = sum[15:0] + sum[31:16];
      sum = sum[15:0] + sum[31:16];
      return ~sum[15:0];
    endfunction

    function hdr_t exception_word(bit [7:0] status);
      hdr_t word = '0;
      word[543:536] = status;
      return word;
    endfunction

    function hdr_t lookup(int pipe, desc_t desc, bit config_slot);
      bit [1:0]   kind = desc[335:334];
      bit [7:0]   bd = desc[303:296];
      bit [8:0]   nhi = desc[312:304];
      bit [15:0]  length = desc[328:313];
      bit [31:0]  hash;
      bit [63:0]  vni_entry, nexthop, endpoint, group, member, rewrite;
      bit [112:0] tunnel;
      bit [7:0]   member_addr;
      bit         vlan_tagged, geneve, inner_mac;
      int         tunnel_bytes, outer_length, ip_length, udp_length, frame_length;
      bit [15:0]  word [10];
      hdr_t       header = '0;

      if (kind == KIND_RESERVED || (kind == KIND_CONFIG && pipe != 0))
        return exception_word(ST_KIND);
      if (config_slot)
        return exception_word(ST_COLLISION);

      // Table walk
      hash = flow_hash(desc);
      vni_entry = read_table(pipe, TBL_VNI, bd);
      nexthop = read_table(pipe, nhi[8] ? TBL_NEXTHOP1 : TBL_NEXTHOP0, nhi[7:0]);
      endpoint = read_table(pipe, TBL_ENDPOINT, nexthop[55:48]);
      group = read_table(pipe, TBL_GROUP, endpoint[39:32]);
      member_addr = member_address(hash, group[31:0]);
      member = read_table(pipe, TBL_MEMBER, member_addr);
      rewrite = read_table(pipe, TBL_REWRITE, member[62:56]);
      tunnel = template_entry[endpoint[56:54]];

      // Exceptions in priority order
      if (!vni_entry[33])
        return exception_word(ST_VNI);
      if (!nexthop[63])
        return exception_word(ST_NEXTHOP);
      if (!endpoint[63])
        return exception_word(ST_ENDPOINT);
      if (!group[31])
        return exception_word(ST_GROUP);
      if (group[15:8] == 0)
        return exception_word(ST_COUNT);
      if (!member[63])
        return exception_word(ST_MEMBER);
      if (!rewrite[63])
        return exception_word(ST_REWRITE);
      if (!tunnel[112])
        return exception_word(ST_TEMPLATE);

      vlan_tagged = rewrite[59:48] != 0;
      geneve = vni_entry[32];
      inner_mac = nexthop[56];
      tunnel_bytes = geneve ? 16 : 8;
      outer_length = vlan_tagged ? 18 : 14;
      udp_length = 8 + tunnel_bytes + int'(length);
      ip_length = 28 + tunnel_bytes + int'(length);
      frame_length = outer_length + ip_length;
      if (frame_length > 65535)
        return exception_word(ST_LENGTH);
      if (vlan_tagged && geneve && inner_mac)
        return exception_word(ST_PREFIX);

      // Ethernet
      prefix_length = 0;
      put_bytes(member[47:0], 6);
      put_bytes(rewrite[47:0], 6);
      if (vlan_tagged)
        put_bytes({16'h8100, rewrite[62:60], 1'b0, rewrite[59:48]}, 4);
      put_bytes(16'h0800, 2);

      // IPv4
      word[0] = {8'h45, endpoint[53:48], 2'b00};
      word[1] = 16'(ip_length);
      word[2] = 16'h0000;
      word[3] = 16'h4000;
      word[4] = {endpoint[47:40], 8'd17};
      word[5] = 16'h0000;
      word[6] = tunnel[31:16];
      word[7] = tunnel[15:0];
      word[8] = endpoint[31:16];
      word[9] = endpoint[15:0];
      word[5] = ipv4_checksum(word);
      for (int i = 0; i < 10; i++)
        put_bytes(word[i], 2);

      // UDP
      put_bytes({2'b11, hash[29:16]}, 2);
      put_bytes(tunnel[47:32], 2);
      put_bytes(16'(udp_length), 2);
      put_bytes(16'h0000, 2);

      // VXLAN or Geneve, the reserved byte after the VNI at 0; Geneve's C flag is the
      // critical bit of the option type, option byte 2 (template bit 95)
      if (geneve)
        put_bytes({8'h02, 1'b0, tunnel[95], 6'h00, 16'h6558}, 4);
      else
        put_bytes(32'h0800_0000, 4);
      put_bytes(vni_entry[23:0], 3);
      put_bytes(8'h00, 1);
      if (geneve)
        put_bytes(tunnel[111:48], 8);

      // Inner destination MAC
      if (inner_mac)
        put_bytes(nexthop[47:0], 6);

      for (int i = 0; i < prefix_length; i++)
        header[8*i +: 8] = prefix_byte[i];
      header[527:512] = 16'(frame_length);
      header[535:528] = member[55:48];
      header[543:536] = 8'(prefix_length);
      return header;
    endfunction

    // -------------------------------------------------------------------------
    // One clock edge
    // -------------------------------------------------------------------------

    function void sample(longint edge_index, bit rst_n, bit [MAX_PIPES-1:0] valid,
                         bit [MAX_PIPES*DESC_BITS-1:0] data);
      bit   config_slot = 0;
      hdr_t header;
      open_slot(edge_index + LATENCY);

      if (!rst_n) begin
        if (!in_reset)
          enter_reset(edge_index);
        return;
      end
      if (in_reset)
        leave_reset(edge_index);

      // Pipe 0 configuration packet
      if (valid[0] && pipe_ready(0, edge_index) && data[DESC_BITS-1 -: 2] == KIND_CONFIG)
        config_slot = configure(edge_index, data[DESC_BITS-1:0]);

      // Lookups
      for (int p = 0; p < pipes; p++) begin
        desc_t desc = data[p*DESC_BITS +: DESC_BITS];
        if (!valid[p] || !pipe_ready(p, edge_index))
          continue;
        if (p == 0 && desc[335:334] == KIND_CONFIG)
          continue;
        if (config_slot && p != 0 && counter[p] != 16'hFFFF)
          counter[p]++;
        header = lookup(p, desc, config_slot && p != 0);
        predict(edge_index, p, header, '1);
        if (header[543])
          exception_headers++;
        else
          good_headers++;
      end
    endfunction
  endclass

endpackage
