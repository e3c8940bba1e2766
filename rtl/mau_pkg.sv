// Stage parameters and field positions
package mau_pkg;

  // Sizes
  localparam int CONTAINERS = 24;
  localparam int CONTAINER_BITS = 16;
  localparam int HEADER_BITS = CONTAINERS * CONTAINER_BITS;
  localparam int TABLE_ID_BITS = 6;
  localparam int TABLES = 8;
  localparam int UNITS = 2;
  localparam int WAYS = 4;
  localparam int KEY_PARTS = 4;
  localparam int KEY_BITS = KEY_PARTS * CONTAINER_BITS;
  localparam int ACTION_SLOTS = 24;
  localparam int SCAN_CHAINS = 17;

  // Memory shapes
  localparam int PROGRAM_ROWS = 64;
  localparam int PROGRAM_BITS = 512;
  localparam int MATCH_ROWS = 256;
  localparam int MATCH_BITS = 128;
  localparam int ACTION_ROWS = 64;
  localparam int ACTION_BITS = 256;
  localparam int ACTION_INDEX_BITS = 6;

  // Program entry, one field per table
  localparam int TABLE_FIELD_BITS = 56;
  localparam int TF_OPERAND_A = 0;
  localparam int TF_OPERAND_B = 16;
  localparam int TF_GATEWAY_SELECT = 32;
  localparam int TF_GATEWAY_MODE = 37;
  localparam int TF_PRESENT = 39;
  localparam int TF_UNIT = 40;
  localparam int TF_PREDECESSOR = 42;
  localparam int TF_HAS_PREDECESSOR = 45;
  localparam int TF_CONDITION = 46;
  localparam int TF_MISS_ACTION = 48;

  // Program entry, shared fields
  localparam int PF_KEY_SELECT_0 = 448;
  localparam int PF_KEY_SELECT_1 = 468;
  localparam int PF_DEFAULT_NEXT = 488;

  // Gateway modes
  localparam logic [1:0] GATEWAY_OFF = 2'd0;
  localparam logic [1:0] GATEWAY_RANGE = 2'd1;
  localparam logic [1:0] GATEWAY_MASKED = 2'd2;

  // Unit codes in a table field
  localparam logic [1:0] UNIT_NONE = 2'd0;
  localparam logic [1:0] UNIT_0 = 2'd1;
  localparam logic [1:0] UNIT_1 = 2'd2;

  // Conditions
  localparam logic [1:0] CONDITION_HIT = 2'd0;
  localparam logic [1:0] CONDITION_MISS = 2'd1;

  // Match entry
  localparam int ME_TAG = 0;
  localparam int ME_VALID = 64;
  localparam int ME_ACTION = 65;
  localparam int ME_IMMEDIATE_0 = 71;
  localparam int ME_IMMEDIATE_1 = 87;

  // Action entry
  localparam int AE_SLOT_BITS = 8;
  localparam int AE_NEXT_TABLE = 192;
  localparam int AE_NEXT_VALID = 198;

  // Action sources and opcodes
  localparam int SOURCE_BITS = 5;
  localparam int SOURCE_IMMEDIATE = 24;
  localparam int SOURCES = 28;
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_SET = 3'd1;
  localparam logic [2:0] OP_ADD = 3'd2;
  localparam logic [2:0] OP_SUB = 3'd3;
  localparam logic [2:0] OP_AND = 3'd4;
  localparam logic [2:0] OP_OR = 3'd5;
  localparam logic [2:0] OP_XOR = 3'd6;
  localparam logic [2:0] OP_MAX = 3'd7;

  // Ring commands
  localparam int RING_BITS = 32;
  localparam int HOP_BITS = 7;
  localparam int COMMAND_ADDRESS_BITS = 11;
  localparam logic [3:0] TARGET_NOOP = 4'd0;
  localparam logic [3:0] TARGET_PROGRAM = 4'd1;
  localparam logic [3:0] TARGET_MATCH = 4'd2;
  localparam logic [3:0] TARGET_ACTION = 4'd3;
  localparam logic [3:0] TARGET_REGISTER = 4'd4;
  localparam logic [3:0] TARGET_CLEAR = 4'd5;

  // Registers
  localparam logic [7:0] REGISTER_GATEWAY_SKIP = 8'd0;

endpackage
