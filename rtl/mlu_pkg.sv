// Shared sizes and field positions of the landing cluster.
package mlu_pkg;

  // LANDING
  localparam int LANDING_DEPTH = 7;          // entries per tile, and spine queue depth
  localparam int TILES = 8;

  // FLIT
  localparam int FLIT_WIDTH = 336;
  localparam int PAYLOAD_WIDTH = 256;
  localparam int ROUTE_LSB = 256;
  localparam int ROUTE_WIDTH = 64;
  localparam int INDEX_LSB = 320;
  localparam int KIND_BIT = 324;
  localparam int SIDEBAND_LSB = 320;
  localparam int SIDEBAND_WIDTH = 16;
  localparam int LAND_WIDTH = PAYLOAD_WIDTH + SIDEBAND_WIDTH;   // 272
  localparam int LAND_INDEX_LSB = PAYLOAD_WIDTH;                // index in land_data

  // GRID
  localparam int GRID_X_WIDTH = 4;
  localparam int GRID_Y_WIDTH = 2;

  // DESCRIPTORS
  localparam int DESCRIPTORS = 16;
  localparam int INDEX_WIDTH = 4;
  localparam int DESC_WIDTH = 64;
  localparam int ADDR_WIDTH = 15;            // landing address in 64-bit words
  localparam int COUNT_WIDTH = 8;
  localparam int BASE_LSB = 0;
  localparam int STRIDE_LSB = 15;
  localparam int X_COUNT_LSB = 30;
  localparam int Y_COUNT_LSB = 38;
  localparam int ROW_STRIDE_LSB = 46;
  localparam int DESC_FIELDS_WIDTH = ROW_STRIDE_LSB + ADDR_WIDTH;   // spare bits left out

  // CURSORS
  localparam int ROW_START_LSB = 0;
  localparam int WORD_ADDRESS_LSB = 15;
  localparam int FLIT_LSB = 30;
  localparam int ROW_LSB = 38;
  localparam int LAST_FLIT_BIT = 46;         // flit + 1 == x count
  localparam int LAST_ROW_BIT = 47;          // row + 1 == y count
  localparam int CURSOR_WIDTH = 48;

  // BANKS
  localparam int WORDS = 4;                  // 64-bit words per flit
  localparam int WORD_WIDTH = 64;
  localparam int CHECK_WIDTH = 8;
  localparam int CODE_WIDTH = WORD_WIDTH + CHECK_WIDTH;   // 72
  localparam int BANKS = 8;
  localparam int BANK_WIDTH = 3;
  localparam int BANK_ADDR_WIDTH = ADDR_WIDTH - BANK_WIDTH;  // 12
  localparam int SAME_BANK_WIDTH = 6;        // word pairs (j < k) of one flit

  // TEST
  localparam int TILE_CHAINS = 4;

endpackage
