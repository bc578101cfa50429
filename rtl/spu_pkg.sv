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

  // one pixel from the matcher to the accumulator, cosmic stage and guide store
  typedef struct packed {
    logic        valid;
    logic [1:0]  camera;
    logic [15:0] data;
    logic        parity_error;
    logic        stamp_hit;
    logic [9:0]  stamp_address;
    logic [7:0]  stamp_entry;
    logic        stamp_fresh;
    logic        stamp_last;
    logic [4:0]  stamp_expected;
    logic [5:0]  block_tag;
    logic        first_block;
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

  // accumulator stage-3 result for the cosmic stage
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [1:0]  camera;
    logic [9:0]  address;
    logic [7:0]  entry;
    logic [4:0]  expected;
    logic        first_block;
    logic        saturated;
    logic [4:0]  count;
    logic [19:0] sum;
    logic [15:0] minimum;
    logic [15:0] maximum;
  } accumulate_result_t;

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
    logic        odd_width;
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
