// ============================================================================
// nhr_pkg.sv : sizes, table codes and status codes
// ============================================================================

package nhr_pkg;

  // Every unit takes only the codes it needs
  /* verilator lint_off UNUSEDPARAM */

  // ==========================================================================
  // Partitions
  // ==========================================================================

  localparam int PIPES       = 8;
  localparam int SOUTH_PIPES = (PIPES > 7) ? 5 : 4;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int DESC_WIDTH       = 336;
  localparam int HDR_WIDTH        = 544;
  localparam int PIPE_ID_WIDTH    = 3;
  localparam int CFG_REQ_WIDTH    = 139;
  localparam int CFG_DATA_WIDTH   = 113;
  localparam int CFG_REPLY_WIDTH  = 146;
  localparam int TABLE_WIDTH      = 4;
  localparam int ADDR_WIDTH       = 8;
  localparam int TAG_WIDTH        = 8;
  localparam int STATUS_WIDTH     = 8;
  localparam int MEM_CODE_WIDTH   = 3;
  localparam int SCAN_PIPE_CHAINS = 4;
  localparam int SCAN_TOP_CHAINS  = 2;
  localparam int SCAN_CHAINS      = SCAN_PIPE_CHAINS * PIPES + SCAN_TOP_CHAINS;

  // ==========================================================================
  // Descriptor and configuration packet fields
  // ==========================================================================

  localparam int DESC_KIND_LSB = 334;
  localparam int KIND_IPV4     = 0;
  localparam int KIND_IPV6     = 1;
  localparam int KIND_CONFIG   = 2;

  localparam int CFG_OP_LSB    = 0;
  localparam int CFG_TABLE_LSB = 2;
  localparam int CFG_PIPE_LSB  = 6;
  localparam int CFG_ADDR_LSB  = 10;
  localparam int CFG_TAG_LSB   = 18;
  localparam int CFG_DATA_LSB  = 26;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  // ==========================================================================
  // Table codes
  // ==========================================================================

  localparam logic [3:0] TABLE_VNI_MAP     = 4'd0;
  localparam logic [3:0] TABLE_NEXT_HOP_0  = 4'd1;
  localparam logic [3:0] TABLE_NEXT_HOP_1  = 4'd2;
  localparam logic [3:0] TABLE_ENDPOINT    = 4'd3;
  localparam logic [3:0] TABLE_ECMP_GROUP  = 4'd4;
  localparam logic [3:0] TABLE_ECMP_MEMBER = 4'd5;
  localparam logic [3:0] TABLE_MAC_REWRITE = 4'd6;
  localparam logic [3:0] TABLE_TEMPLATE    = 4'd7;
  localparam logic [3:0] TABLE_COUNTER     = 4'd8;

  // ==========================================================================
  // Tunnel templates
  // ==========================================================================

  localparam int TEMPLATES      = 8;
  localparam int TEMPLATE_WIDTH = 113;

  // ==========================================================================
  // Header status codes
  // ==========================================================================

  localparam logic [7:0] STATUS_VNI_INVALID      = 8'h81;
  localparam logic [7:0] STATUS_NEXT_HOP_INVALID = 8'h82;
  localparam logic [7:0] STATUS_ENDPOINT_INVALID = 8'h83;
  localparam logic [7:0] STATUS_GROUP_INVALID    = 8'h84;
  localparam logic [7:0] STATUS_GROUP_EMPTY      = 8'h85;
  localparam logic [7:0] STATUS_MEMBER_INVALID   = 8'h86;
  localparam logic [7:0] STATUS_REWRITE_INVALID  = 8'h87;
  localparam logic [7:0] STATUS_TEMPLATE_INVALID = 8'h88;
  localparam logic [7:0] STATUS_LENGTH_OVERFLOW  = 8'h89;
  localparam logic [7:0] STATUS_PREFIX_OVERFLOW  = 8'h8A;
  localparam logic [7:0] STATUS_CONFIG_SLOT      = 8'h8B;
  localparam logic [7:0] STATUS_BAD_KIND         = 8'h8C;

  localparam logic [7:0] STATUS_READ_DONE        = 8'hC0;
  localparam logic [7:0] STATUS_WRITE_DONE       = 8'hC1;
  localparam logic [7:0] STATUS_REFUSED          = 8'hC2;
  localparam logic [7:0] STATUS_NO_PIPE          = 8'hC3;
  localparam logic [7:0] STATUS_INVALID          = 8'hC4;

  // ==========================================================================
  // Configuration reply
  // ==========================================================================

  // Replies differ only in the low three bits of the status
  localparam logic [4:0] REPLY_STATUS_HIGH = STATUS_READ_DONE[7:3];
  localparam logic [2:0] CODE_READ_DONE    = STATUS_READ_DONE[2:0];
  localparam logic [2:0] CODE_WRITE_DONE   = STATUS_WRITE_DONE[2:0];
  localparam logic [2:0] CODE_REFUSED      = STATUS_REFUSED[2:0];
  localparam logic [2:0] CODE_NO_PIPE      = STATUS_NO_PIPE[2:0];
  localparam logic [2:0] CODE_INVALID      = STATUS_INVALID[2:0];

  localparam int REPLY_HEADER_LSB   = 120;
  localparam int REPLY_HEADER_WIDTH = CFG_REPLY_WIDTH - REPLY_HEADER_LSB;
  localparam int REPLY_TABLE_LSB    = 8;
  localparam int REPLY_ADDR_LSB     = 16;

  /* verilator lint_on UNUSEDPARAM */

endpackage
