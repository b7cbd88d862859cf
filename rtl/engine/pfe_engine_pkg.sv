// Engine constants

package pfe_engine_pkg;

  // Configuration opcodes
  localparam logic [2:0] OPCODE_TABLE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_TABLE_READ = 3'd2;
  localparam logic [2:0] OPCODE_CLEAR_SLOT = 3'd3;
  localparam logic [2:0] OPCODE_CLEAR_ALL = 3'd4;
  localparam logic [2:0] OPCODE_BIST = 3'd5;
  localparam logic [2:0] OPCODE_STATUS = 3'd6;
  localparam logic [2:0] OPCODE_RESERVED = 3'd7;

  // Stream geometry
  localparam int LANES = 16;
  localparam int OFFSET_BITS = 28;
  localparam int CARRY_BITS = 24;

  // Context word fields below the match vector
  localparam int CARRY_LSB = 0;
  localparam int REAL_LSB = 24;
  localparam int OFFSET_LSB = 26;
  localparam int VECTOR_LSB = 54;

  // Buffer sizes
  localparam int WRITEBACK_DEPTH = 2;
  localparam int VECTOR_DEPTH = 8;
  localparam int QUEUE_DEPTH = 32;

endpackage
