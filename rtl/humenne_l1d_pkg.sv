// Humenne-L1D package

package humenne_l1d_pkg;

  // Sizes
  parameter int NUM_BANKS = 8;
  parameter int NUM_CORES = 8;
  parameter int BANK_BITS = $clog2(NUM_BANKS);
  parameter int CORE_BITS = $clog2(NUM_CORES);
  parameter int NUM_SETS = 32;
  parameter int SET_BITS = $clog2(NUM_SETS);
  parameter int NUM_MISS_ENTRIES = 4;
  parameter int ENTRY_BITS = $clog2(NUM_MISS_ENTRIES);

  // Widths
  parameter int ADDR_WIDTH = 34;
  parameter int OP_WIDTH = 4;
  parameter int BE_WIDTH = 8;
  parameter int WORD_WIDTH = 64;
  parameter int REQ_TAG_WIDTH = 6;
  parameter int ROW_WIDTH = 128;
  parameter int BEAT_WIDTH = 256;
  parameter int LINE_ADDR_WIDTH = ADDR_WIDTH - 6;
  parameter int DATA_ADDR_WIDTH = 8;
  parameter int AXI_ID_WIDTH = BANK_BITS + ENTRY_BITS;

  // Request address fields
  parameter int ADDR_HALF_BIT = 2;
  parameter int ADDR_WORD_BIT = 3;
  parameter int ADDR_ROW_LSB = 4;
  parameter int ADDR_BANK_LSB = 6;
  parameter int ADDR_SET_LSB = ADDR_BANK_LSB + BANK_BITS;
  parameter int ADDR_TAG_LSB = ADDR_SET_LSB + SET_BITS;
  parameter int TAG_WIDTH = ADDR_WIDTH - ADDR_TAG_LSB;

  // Tag word fields
  parameter int TW_WAY_WIDTH = TAG_WIDTH + 2;
  parameter int TW_VALID = 0;
  parameter int TW_DIRTY = 1;
  parameter int TW_TAG_LSB = 2;
  parameter int TW_WAY1_LSB = TW_WAY_WIDTH;
  parameter int TW_PARITY = 2 * TW_WAY_WIDTH;
  parameter int TW_LRU = TW_PARITY + 1;
  parameter int TAG_WORD_WIDTH = TW_LRU + 1;

  // Opcodes
  parameter logic [OP_WIDTH-1:0] OP_LOAD = 4'd0;
  parameter logic [OP_WIDTH-1:0] OP_STORE = 4'd1;
  parameter logic [OP_WIDTH-1:0] OP_ADD32 = 4'd2;
  parameter logic [OP_WIDTH-1:0] OP_ADD64 = 4'd3;
  parameter logic [OP_WIDTH-1:0] OP_SMIN32 = 4'd4;
  parameter logic [OP_WIDTH-1:0] OP_SMIN64 = 4'd5;
  parameter logic [OP_WIDTH-1:0] OP_UMIN32 = 4'd6;
  parameter logic [OP_WIDTH-1:0] OP_UMIN64 = 4'd7;
  parameter logic [OP_WIDTH-1:0] OP_SMAX32 = 4'd8;
  parameter logic [OP_WIDTH-1:0] OP_SMAX64 = 4'd9;
  parameter logic [OP_WIDTH-1:0] OP_UMAX32 = 4'd10;
  parameter logic [OP_WIDTH-1:0] OP_UMAX64 = 4'd11;
  parameter logic [OP_WIDTH-1:0] OP_CAS32 = 4'd12;
  parameter logic [OP_WIDTH-1:0] OP_CAS64 = 4'd13;
  parameter logic [OP_WIDTH-1:0] OP_RESERVED14 = 4'd14;
  parameter logic [OP_WIDTH-1:0] OP_RESERVED15 = 4'd15;

  // AXI constants
  parameter logic [7:0] AXI_LEN = 8'd1;
  parameter logic [2:0] AXI_SIZE = 3'd5;
  parameter logic [1:0] AXI_BURST = 2'b01;
  parameter logic [3:0] AXI_CACHE = 4'b0011;
  parameter logic [2:0] AXI_PROT = 3'b000;

  // Register map
  parameter int REG_ADDR_WIDTH = 8;
  parameter int REG_DATA_WIDTH = 32;
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CONFIG = 8'h04;
  parameter logic [7:0] REG_FLUSH = 8'h08;
  parameter logic [7:0] REG_STATUS = 8'h0C;
  parameter logic [7:0] REG_PARITY_ERRORS = 8'h10;
  parameter logic [7:0] REG_AXI_READ_ERRORS = 8'h14;
  parameter logic [7:0] REG_AXI_WRITE_ERRORS = 8'h18;
  parameter logic [7:0] REG_PARITY_INFO = 8'h1C;
  parameter logic [31:0] ID_VALUE = 32'h4C31_4408;

  // Helpers
  function automatic logic op_is_atomic(input logic [OP_WIDTH-1:0] op);
    return (op >= OP_ADD32) && (op <= OP_CAS64);
  endfunction

  function automatic logic op_is_reserved(input logic [OP_WIDTH-1:0] op);
    return (op == OP_RESERVED14) || (op == OP_RESERVED15);
  endfunction

endpackage
