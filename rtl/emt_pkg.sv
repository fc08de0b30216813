// Sizing, encodings and the check-code tables of Cedar-EMT
package emt_pkg;

  // Slots per bucket, 4 or 2. A build can set EMT_SLOTS on the command line to take the
  // other value without editing this file.
`ifndef EMT_SLOTS
`define EMT_SLOTS 4
`endif
  parameter int SLOTS = `EMT_SLOTS;

  // table sizes
  localparam int SLOT_BITS = (SLOTS == 4) ? 2 : 1;
  localparam int WAY_GROUPS = 16 / SLOTS;
  localparam int WAY_GROUP_BITS = (SLOTS == 4) ? 2 : 3;
  localparam int WAY_INDEX_BITS = 8 + WAY_GROUP_BITS;
  localparam int OVERFLOW_GROUPS = 4 / SLOTS;
  localparam int OVERFLOW_INDEX_BITS = (SLOTS == 4) ? 8 : 9;
  localparam int PROBE_SLOTS = 2 * SLOTS;

  // hash seeds
  localparam int WAY_SEED_BITS = 104 + WAY_INDEX_BITS - 1;
  localparam int OVERFLOW_SEED_BITS = 104 + OVERFLOW_INDEX_BITS - 1;
  localparam logic [127:0] SEED0_DEFAULT = 128'h6d5a56da255b0ec24167253d43a38fb0;
  localparam logic [127:0] SEED1_DEFAULT = 128'hd0ca2bcbae7b30b477cb2da38030f20c;
  localparam logic [127:0] SEED2_DEFAULT = 128'h6a42b73bbeac01fa9e3779b97f4a7c15;

  // opcodes and table codes
  localparam logic [3:0] OP_LOOKUP = 4'd1;
  localparam logic [3:0] OP_WRITE_HEAD = 4'd2;
  localparam logic [3:0] OP_WRITE_KEY = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;
  localparam logic [3:0] OP_SEED = 4'd5;
  localparam logic [1:0] TABLE_OVERFLOW = 2'd2;

  // error codes
  localparam logic [2:0] ERROR_OPCODE = 3'd1;
  localparam logic [2:0] ERROR_NOT_STAGED = 3'd2;
  localparam logic [2:0] ERROR_TABLE = 3'd3;
  localparam logic [2:0] ERROR_BUCKET = 3'd4;
  localparam logic [2:0] ERROR_SLOT = 3'd5;
  localparam logic [2:0] ERROR_SELECT = 3'd6;

  // Control bits of a request as it moves down the pipeline. They sit in ungated registers,
  // and all but sweep are cleared in reset. The kind bits are set only for a beat without an
  // error, and sweep marks the clear write that each reset cycle issues in place of a beat.
  typedef struct packed {
    logic valid;
    logic sweep;
    logic lookup;
    logic write;
    logic read;
    logic seed;
  } control_t;

  // Fields of a request, in registers gated by its control bits
  typedef struct packed {
    logic [2:0]  tag;
    logic [3:0]  op;
    logic        error;
    logic [2:0]  code;
    logic        discarded;
    logic [1:0]  table_code;
    logic [11:0] bucket;
    logic [1:0]  slot;
  } request_t;

  // Bank group and slot of each macro. A macro row holds nine facing pairs numbered from west
  // to east, pair 4 belongs to the overflow table, and side 0 is the western macro of a pair.
  function automatic int way_pair_group(int pair);
    int position;
    position = (pair < 4) ? pair : pair - 1;
    return (SLOTS == 4) ? position / 2 : position;
  endfunction

  function automatic int way_pair_slot(int pair, int side);
    int position;
    position = (pair < 4) ? pair : pair - 1;
    return (SLOTS == 4) ? (position % 2) * 2 + side : side;
  endfunction

  function automatic int overflow_pair_group(int row);
    return (SLOTS == 4) ? 0 : row;
  endfunction

  function automatic int overflow_pair_slot(int row, int side);
    return (SLOTS == 4) ? 2 * row + side : side;
  endfunction

  // Position in the 127-bit Hamming codeword of each of the 120 data bits
  function automatic logic [119:0][6:0] data_positions();
    logic [119:0][6:0] positions;
    int index;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [119:0][6:0] DATA_POSITIONS = data_positions();

  // Data bits covered by each check bit c[0] to c[6]
  function automatic logic [6:0][119:0] check_masks();
    logic [6:0][119:0] masks;
    for (int check = 0; check < 7; check++) begin
      for (int index = 0; index < 120; index++) begin
        masks[check][index] = DATA_POSITIONS[index][check];
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][119:0] CHECK_MASKS = check_masks();

endpackage
