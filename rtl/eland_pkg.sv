package eland_pkg;

  // fallback segments per tile, set from the first synthesis
  localparam int SEGMENTS = 256;
  localparam int SIDE_SEGMENTS = SEGMENTS / 4;

  // streams
  localparam int DATA_WIDTH = 64;
  localparam int STREAMS = 8;
  localparam int SIDE_STREAMS = 3;
  localparam int SLOTS = 16;
  localparam int TILES = 8;

  // control chain fields
  localparam int SLOT_WIDTH = 4;
  localparam int NODE_WIDTH = 4;
  localparam int WORD_INDEX_WIDTH = 6;
  localparam int WORD_WIDTH = 32;

  // slot table entry (enable and source) and segment select
  localparam int ENTRY_WIDTH = 4;
  localparam int SELECT_WIDTH = 4;

  // configuration words of a tile
  localparam int SLOT_WORDS = 16;
  localparam int SELECT_WORDS = SEGMENTS / 8;
  localparam int SELECT_BASE = 16;

  // scan chains of a tile: 0 and 1 on VDD_XB, 2 and 3 on VDD
  localparam int TILE_CHAINS = 4;
  localparam int SLICE_CHAINS = 5;

  // power sequencer states, as read from the status register
  localparam logic [2:0] PWR_OFF = 3'd0;
  localparam logic [2:0] PWR_WAIT_UP = 3'd1;
  localparam logic [2:0] PWR_POWERED = 3'd2;
  localparam logic [2:0] PWR_UP_RESET = 3'd3;
  localparam logic [2:0] PWR_UP_RELEASE = 3'd4;
  localparam logic [2:0] PWR_ON = 3'd5;
  localparam logic [2:0] PWR_DOWN = 3'd6;
  localparam logic [2:0] PWR_WAIT_DOWN = 3'd7;

endpackage
