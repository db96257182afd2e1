// Shared field positions and widths
package kl_pkg;

  // Hit record
  localparam int HIT_WIDTH = 256;
  localparam int FP_WIDTH = 32;
  localparam int INDEX_WIDTH = 20;
  localparam int TAG_WIDTH = 16;
  localparam int UNORM16_WIDTH = 16;
  localparam int HIT_DISTANCE_LSB = 0;
  localparam int HIT_CONE_WIDTH_LSB = 32;
  localparam int HIT_CONE_SPREAD_LSB = 64;
  localparam int HIT_EDGE_LENGTH_LSB = 96;
  localparam int HIT_U_LSB = 128;
  localparam int HIT_V_LSB = 144;
  localparam int HIT_SUBTRI_LSB = 160;
  localparam int HIT_NBR0_LSB = 180;
  localparam int HIT_NBR1_LSB = 200;
  localparam int HIT_NBR2_LSB = 220;
  localparam int HIT_TAG_LSB = 240;
  localparam logic [INDEX_WIDTH-1:0] INDEX_NONE = 20'hFFFFF;

  // Depth, row and agreed edges
  localparam int MAX_DEPTH = 5;
  localparam int DEPTH_WIDTH = 3;
  localparam int ROW_WIDTH = 6;
  localparam int EDGES_WIDTH = 3 * DEPTH_WIDTH;

  // Settings
  localparam int BIAS_WIDTH = 4;
  localparam int BASE_WIDTH = 32;

  // Row beat
  localparam int BEAT_WIDTH = 512;
  localparam int BEAT_TAG_LSB = 0;
  localparam int BEAT_SUBTRI_LSB = 16;
  localparam int BEAT_DEPTH_LSB = 36;
  localparam int BEAT_ROW_LSB = 39;
  localparam int BEAT_COUNT_LSB = 45;
  localparam int BEAT_DISPLACEMENT_LSB = 64;
  localparam int DISPLACEMENT_WIDTH = 11;
  localparam int ROW_VALUES = 33;

  // Cache words and slots
  localparam int WORD_VALUES = 11;
  localparam int WORD_WIDTH = WORD_VALUES * DISPLACEMENT_WIDTH;
  localparam int SLOTS = 32;
  localparam int SLOT_WIDTH = 5;

  // Register map
  localparam int REG_ADDR_WIDTH = 4;
  localparam int REG_DATA_WIDTH = 32;
  localparam logic [REG_ADDR_WIDTH-1:0] REG_ID = 4'h0;
  localparam logic [REG_ADDR_WIDTH-1:0] REG_LOD_BIAS = 4'h1;
  localparam logic [REG_ADDR_WIDTH-1:0] REG_BLOCK_BASE = 4'h2;
  localparam logic [REG_ADDR_WIDTH-1:0] REG_INVALIDATE = 4'h3;
  localparam logic [15:0] ID_MAGIC = 16'h4B4C;

  // FP32
  localparam logic [FP_WIDTH-1:0] FP_QUIET_NAN = 32'h7FC0_0000;

endpackage
