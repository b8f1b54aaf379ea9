// Fragment merging unit package

package fmu_pkg;

  // Sizes
  localparam int LANES = 2;
  localparam int PORT_LANES = 4;
  localparam int LANE_SETS = (PORT_LANES + LANES - 1) / LANES;
  localparam int LANE_BITS = 160;
  localparam int RECORD_BITS = 128;
  localparam int SLOTS = 256;
  localparam int SLOT_BITS = 8;
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int BANK_ENTRIES = 128;
  localparam int INDEX_BITS = 7;
  localparam int ENTRY_BITS = 64;
  localparam int POSITION_BITS = 9;
  localparam int TILES = 2;
  localparam int PRIM_BITS = 24;
  localparam int KEY_BITS = 61;
  localparam int HASH_BITS = 8;
  localparam int COVERAGE_BITS = 16;
  localparam int DEPTH_BITS = 24;
  localparam int DEPTH_HIGH_BITS = 16;

  // Pending buffer geometry
  localparam int PQ_PAIRS = 4;
  localparam int PQ_WORDS = 64;
  localparam int PQ_WORD_BITS = 6;
  localparam int PQ_QUEUE_DEPTH = 8;

  // Flags that load a group at a time, so that each group can take one clock gate
  localparam int GATE_BITS = 16;

  // Quad lane fields
  localparam int LANE_VALID = 0;
  localparam int LANE_TILE_END = 1;
  localparam int LANE_TILE = 2;
  localparam int LANE_QX_LSB = 3;
  localparam int LANE_QX_MSB = 6;
  localparam int LANE_QY_LSB = 7;
  localparam int LANE_QY_MSB = 10;
  localparam int LANE_COVERAGE_LSB = 11;
  localparam int LANE_COVERAGE_MSB = 26;
  localparam int LANE_ZMIN_LSB = 27;
  localparam int LANE_ZMIN_MSB = 50;
  localparam int LANE_ZMAX_LSB = 51;
  localparam int LANE_ZMAX_MSB = 74;
  localparam int LANE_PRIM_LSB = 75;
  localparam int LANE_PRIM_MSB = 98;
  localparam int LANE_KEY_LSB = 99;
  localparam int LANE_KEY_MSB = 159;

  // Invocation record fields
  localparam int RECORD_VALID = 0;
  localparam int RECORD_MERGED = 1;
  localparam int RECORD_TILE = 2;
  localparam int RECORD_QX_LSB = 3;
  localparam int RECORD_QX_MSB = 6;
  localparam int RECORD_QY_LSB = 7;
  localparam int RECORD_QY_MSB = 10;
  localparam int RECORD_COVERAGE_LSB = 11;
  localparam int RECORD_COVERAGE_MSB = 26;
  localparam int RECORD_SECOND_LSB = 27;
  localparam int RECORD_SECOND_MSB = 42;
  localparam int RECORD_PRIM_LSB = 43;
  localparam int RECORD_PRIM_MSB = 66;
  localparam int RECORD_KEY_LSB = 67;
  localparam int RECORD_KEY_MSB = 127;

  // Scoreboard entry fields
  localparam int ENTRY_COVERAGE_LSB = 0;
  localparam int ENTRY_COVERAGE_MSB = 15;
  localparam int ENTRY_OWNER_LSB = 16;
  localparam int ENTRY_OWNER_MSB = 23;
  localparam int ENTRY_ZMIN_LSB = 24;
  localparam int ENTRY_ZMIN_MSB = 39;
  localparam int ENTRY_ZMAX_LSB = 40;
  localparam int ENTRY_ZMAX_MSB = 55;
  localparam int ENTRY_HASH_LSB = 56;
  localparam int ENTRY_HASH_MSB = 63;

  // Pending buffer operations, one-hot
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_ALLOCATE = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;

  // Quad as carried from intake to the merge stage
  typedef struct packed {
    logic        valid;
    logic        tile_end;
    logic        tile;
    logic [3:0]  qx;
    logic [3:0]  qy;
    logic [15:0] coverage;
    logic [15:0] zmin;
    logic [15:0] zmax;
    logic [23:0] prim;
    logic [60:0] key;
    logic [7:0]  hash;
    logic        key_prev_ok;
    logic        depth_ok;
  } quad_t;

  // Scoreboard entry, packed to the field positions above
  typedef struct packed {
    logic [7:0]  hash;
    logic [15:0] zmax;
    logic [15:0] zmin;
    logic [7:0]  owner;
    logic [15:0] coverage;
  } entry_t;

endpackage
