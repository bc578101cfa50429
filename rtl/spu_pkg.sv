package spu_pkg;

  localparam int CAMERAS = 4;
  localparam int ENTRIES = 256;
  localparam int FIFO_WIDTH = 21;

  // camera FIFO word
  typedef struct packed {
    logic        overflow;
    logic        cut;
    logic        parity_error;
    logic        frame;
    logic        line;
    logic [15:0] data;
  } fifo_word_t;

  // one pixel from the matcher to the accumulator and guide store
  typedef struct packed {
    logic        valid;
    logic [1:0]  camera;
    logic [15:0] data;
    logic        parity_error;
    logic        stamp_hit;
    logic [9:0]  stamp_address;
    logic [7:0]  stamp_entry;
    logic        stamp_fresh;
    logic [5:0]  block_tag;
    logic        guide_hit;
    logic [8:0]  guide_address;
  } pixel_token_t;

  // sum word in the sum banks
  typedef struct packed {
    logic [5:0]  tag;
    logic        saturated;
    logic [4:0]  count;
    logic [19:0] sum;
  } sum_word_t;

  // block end of a camera, from the matcher, one bit of ended for each camera;
  // closed marks a cadence end whose entries become pending at once
  typedef struct packed {
    logic [3:0] ended;
    logic [3:0] closed;
    logic [5:0] tag;
    logic       first_block;
    logic       cadence;
    logic       stop;
    logic       held;
  } block_end_t;

  // one word of the block-end walk, offered to the accumulator's stage 0
  typedef struct packed {
    logic       valid;
    logic       sweep;
    logic [9:0] address;
    logic [5:0] tag;
    logic [7:0] entry;
    logic       pair;
    logic       first_block;
    logic       copy;
    logic [1:0] camera;
  } walk_slot_t;

  // stamp-table entry as the block keeps it beside the memory
  typedef struct packed {
    logic       started;
    logic       pending;
    logic [1:0] camera;
    logic       kind;
  } entry_info_t;

  // one window of a camera's row set, as the loader writes it
  typedef struct packed {
    logic        kind;
    logic        binned;
    logic [11:0] first_column;
    logic [12:0] end_column;
    logic [9:0]  row_base;
    logic [7:0]  entry;
  } window_slot_t;

  localparam logic KIND_STAMP = 1'b0;
  localparam logic KIND_GUIDE = 1'b1;

  // quality flag bits, as in the stamp packet
  localparam int QUALITY_SATURATED = 3;
  localparam int QUALITY_DROPPED = 2;
  localparam int QUALITY_PARITY = 1;
  localparam int QUALITY_OVERFLOW = 0;

  // camera flag bits, as in the FLAGS register
  localparam int FLAG_LINE = 0;
  localparam int FLAG_FRAME = 1;
  localparam int FLAG_MARKER_PARITY = 2;
  localparam int FLAG_FIFO_OVERFLOW = 3;
  localparam int FLAG_WINDOW_OVERFLOW = 4;
  localparam int FLAG_PIXEL_PARITY = 5;
  localparam int FLAG_STAMP_OVERRUN = 6;
  localparam int FLAG_GUIDE_OVERRUN = 7;

endpackage
