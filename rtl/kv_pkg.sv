package kv_pkg;

  // ingress beat
  localparam int DATA_W   = 128;
  localparam int ROPE_W   = 128;
  localparam int HEADER_W = 40;

  // header fields
  localparam int PAGE_W = 24;
  localparam int SLOT_W = 5;
  localparam int HDR_PAGE_LSB   = 0;
  localparam int HDR_SLOT_LSB   = 24;
  localparam int HDR_BEAT_LSB   = 29;
  localparam int HDR_END_BIT    = 34;
  localparam int HDR_LAYOUT_BIT = 35;

  // bursts, tags and the tracker
  localparam int ADDR_W    = 31;
  localparam int BURST_W   = 256;
  localparam int ENTRIES   = 16;
  localparam int ENTRY_W   = 4;
  localparam int COUNT_W   = 10;
  localparam int COUNT_GUARD = 880;
  localparam int TAG_W     = 9;
  localparam int EPOCH_W   = 2;
  localparam int SLICES    = 8;
  localparam int SLICE_W   = 3;
  localparam int PORTS     = 4;
  localparam int CREDITS   = 3;
  localparam int BUDGET_W  = 12;
  localparam int PERIOD_W  = 16;

  // bursts owed to a page per token (4 data + 1 scale) and per channel-major tile
  localparam int TOKEN_MAJOR_BURSTS = 5;
  localparam int TILE_BURSTS        = 132;

  // control that travels with a beat from admission to the buffer
  typedef struct packed {
    logic                key;        // K beat (rotated), else V
    logic [3:0]          half_beat;  // beat within its half, 0..15
    logic                cm;         // channel-major K tile beat
    logic [PAGE_W-1:0]   page;       // K page for K beats, V page for V beats
    logic [SLOT_W-1:0]   slot;
    logic [ENTRY_W-1:0]  entry;      // tracker entry of that page
    logic                bank;       // tile bank, channel-major beats only
    logic                flush;      // start the next queued flush command here
  } beat_ctrl_t;

  // flush command, admission to buffer
  typedef struct packed {
    logic                bank;
    logic [5:0]          count;      // valid slots, 1..32
    logic [PAGE_W-1:0]   page;
    logic [ENTRY_W-1:0]  entry;
    logic                keep;       // tile stays open after the flush
  } flush_cmd_t;

endpackage
