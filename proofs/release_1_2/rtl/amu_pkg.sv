// Linaria-AMU shared definitions

package amu_pkg;

  // Sizing
  localparam int WAIT_ENTRIES = 12;
  localparam int SPINE_STAGES = 0;
  localparam int RSP_BUFFER_DEPTH = 5 + 2 * SPINE_STAGES;
  localparam int RSP_QUEUE_DEPTH = WAIT_ENTRIES + 8 + 2 * SPINE_STAGES;

  // Port widths
  localparam int HEADER_BITS = 35;
  localparam int LINK_HEADER_BITS = 32;
  localparam int OPERAND_BITS = 128;
  localparam int PAYLOAD_BITS = 81;

  // Opcodes
  localparam logic [2:0] OP_FETCH_ADD = 3'd0;
  localparam logic [2:0] OP_SWAP = 3'd1;
  localparam logic [2:0] OP_CAS = 3'd2;
  localparam logic [2:0] OP_DISABLED = 3'd7;

  // Sizes
  localparam logic [1:0] SIZE_32 = 2'd0;
  localparam logic [1:0] SIZE_64 = 2'd1;

  // Response status
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_HANDOFF = 3'd1;
  localparam logic [2:0] STATUS_NOT_PARKED = 3'd2;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd3;
  localparam logic [2:0] STATUS_UNSUPPORTED = 3'd4;
  localparam logic [2:0] STATUS_ABORT = 3'd5;

endpackage
