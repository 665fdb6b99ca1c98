// Router package

package upr_pkg;

  // Build options
  localparam int HDM_RANGES = 4;
  localparam int PORTS = 6;

  // Header fields
  localparam int HDR_W = 128;
  localparam int OPCODE_LSB = 0;
  localparam int CLASS_LSB = 4;
  localparam int LENGTH_LSB = 6;
  localparam int REQUESTER_LSB = 16;
  localparam int TAG_LSB = 32;
  localparam int TAG_W = 14;
  localparam int HANDLE_VALID_BIT = 46;
  localparam int HANDLE_LSB = 48;
  localparam int HANDLE_W = 16;
  localparam int ADDRESS_LSB = 64;
  localparam int COMPLETER_LSB = 64;
  localparam int STATUS_LSB = 80;
  localparam int BYTE_COUNT_LSB = 83;

  // Forwarded tag fields, relative to TAG_LSB
  localparam int FTAG_INDEX_LSB = 0;
  localparam int FTAG_SOURCE_LSB = 8;
  localparam int FTAG_GENERATION_LSB = 11;
  localparam int FTAG_WRITE_BIT = 13;

  // Opcodes
  localparam logic [3:0] OP_READ = 4'h0;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_FENCE = 4'h2;
  localparam logic [3:0] OP_CPL = 4'h8;
  localparam logic [3:0] OP_CPLD = 4'h9;

  // Completion status
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CTO = 3'b101;

  // Tags
  localparam int TAGS = 256;
  localparam int TAG_AGE_LIMIT = 3;
  localparam int FENCE_GUARD_CYCLES = 8;

  // Queues and credits
  localparam int QUEUE_DEPTH = 128;
  localparam int INGRESS_CREDITS = 128;

  // Register map, byte offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTO_DIVIDER = 16'h0004;
  localparam logic [15:0] REG_SCRATCH = 16'h0008;
  localparam logic [15:0] REG_HDM_RANGES = 16'h000C;
  // Bits 3:0 of ID read the metal revision (upr_metal_revision), which a
  // change of metal alone can raise; ID_VALUE gives the bits above them.
  localparam logic [31:0] ID_VALUE = 32'h5550_0100;
  localparam logic [3:0] METAL_REVISION = 4'h0;

  // Spare cell groups for metal-only changes (upr_spare_group), placed by the
  // layout flow: in each slice, and in the top on the core and interface clocks
  localparam int SLICE_SPARE_GROUPS = 72;
  localparam int TOP_SPARE_GROUPS = 128;
  localparam int TOP_AXIL_SPARE_GROUPS = 6;
  localparam logic [15:0] CTO_DIVIDER_RESET = 16'd1000;

  localparam logic [9:0] SREG_TAGS_IN_USE = 10'h000;
  localparam logic [9:0] SREG_UR_COUNT = 10'h004;
  localparam logic [9:0] SREG_CPL_DROP_COUNT = 10'h008;
  localparam logic [9:0] SREG_SRC_DROP_COUNT = 10'h00C;
  localparam logic [9:0] SREG_TIMEOUT_COUNT = 10'h010;
  localparam logic [9:0] SREG_RANGE_BASE = 10'h100;
  localparam int RANGE_STRIDE = 32;

endpackage
