module cam_ingest
  import spu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cam_data,
  input  logic        cam_valid,
  input  logic        cam_line,
  input  logic        cam_frame,
  input  logic        cam_parity,
  input  logic        fifo_full,
  input  logic        fifo_open,
  output logic        fifo_write,
  output fifo_word_t  fifo_word
);

  // the ingest drops pixels until a frame marker (waiting), then writes a cut
  // notice in place of that marker (notice), then passes pixels (running); a
  // notice is owed for every frame marker that finds the FIFO closed or full,
  // and each is written once the FIFO has room
  typedef enum logic [1:0] {
    WAITING = 2'd0,
    NOTICE  = 2'd1,
    RUNNING = 2'd2
  } ingest_state_t;

  ingest_state_t state;
  ingest_state_t next_state;
  logic          overflow_seen;
  logic          next_overflow_seen;
  logic [7:0]    owed;
  logic [7:0]    next_owed;
  logic [7:0]    owed_left;
  logic          frame_dropped;
  logic          next_frame_dropped;

  logic        sample_valid;
  logic [15:0] sample_data;
  logic        sample_line;
  logic        sample_frame;
  logic        sample_parity;
  logic        held_valid;
  logic [15:0] held_data;
  logic        held_line;
  logic        held_frame;
  logic        held_parity;
  logic        pixel_valid;
  logic [15:0] pixel_data;
  logic        pixel_line;
  logic        pixel_frame;
  logic        pixel_parity;
  logic        parity_error;
  logic        writable;
  fifo_word_t  pixel_word;
  fifo_word_t  notice_word;

  // input stages without reset, as deep as the reset synchroniser, so that a
  // pixel sampled in the first camera clock after a reset ends still reaches
  // the ingest when it leaves reset
  always_ff @(posedge clk) begin
    sample_valid <= cam_valid;
    sample_data <= cam_data;
    sample_line <= cam_line;
    sample_frame <= cam_frame;
    sample_parity <= cam_parity;
    held_valid <= sample_valid;
    held_data <= sample_data;
    held_line <= sample_line;
    held_frame <= sample_frame;
    held_parity <= sample_parity;
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= held_data;
    pixel_line <= held_line;
    pixel_frame <= held_frame;
    pixel_parity <= held_parity;
  end

  // even parity over pixel and markers
  assign parity_error = pixel_parity ^ (^{pixel_data, pixel_line, pixel_frame});

  assign writable = fifo_open && !fifo_full;

  always_comb begin
    pixel_word = '0;
    pixel_word.parity_error = parity_error;
    pixel_word.frame = pixel_frame;
    pixel_word.line = pixel_line;
    pixel_word.data = pixel_data;
  end

  // the notice stands for the frame marker that ended a drop and is no pixel
  always_comb begin
    notice_word = '0;
    notice_word.overflow = overflow_seen;
    notice_word.cut = 1'b1;
    notice_word.frame = 1'b1;
    notice_word.line = 1'b1;
  end

  // notices still owed after this cycle's write, if any, with one more for a
  // marker that comes meanwhile; the count holds at 255, more than the frame
  // markers of the longest block-end walk
  always_comb begin
    owed_left = owed - 8'(writable);
    next_owed = owed_left;
    if (pixel_valid && pixel_frame && owed_left != 8'd255) begin
      next_owed = owed_left + 8'd1;
    end
  end

  // drop and notice control
  always_comb begin
    next_state = state;
    next_overflow_seen = overflow_seen;
    next_frame_dropped = frame_dropped;
    fifo_write = 1'b0;
    fifo_word = pixel_word;

    case (state)
      RUNNING: begin
        if (pixel_valid) begin
          if (writable) begin
            fifo_write = 1'b1;
          end else begin
            next_overflow_seen = overflow_seen | fifo_full;
            next_frame_dropped = 1'b0;
            next_state = pixel_frame ? NOTICE : WAITING;
          end
        end
      end

      WAITING: begin
        if (pixel_valid && pixel_frame) begin
          if (writable) begin
            fifo_write = 1'b1;
            fifo_word = notice_word;
            next_overflow_seen = 1'b0;
            next_state = RUNNING;
          end else begin
            next_overflow_seen = overflow_seen | fifo_full;
            next_frame_dropped = 1'b0;
            next_state = NOTICE;
          end
        end
      end

      default: begin
        // a pixel that comes while the notice of its frame is owed is
        // dropped, and so is the rest of that frame
        if (pixel_valid) begin
          if (pixel_frame) begin
            next_frame_dropped = 1'b0;
            if (!writable) begin
              next_overflow_seen = overflow_seen | fifo_full;
            end
          end else begin
            next_frame_dropped = 1'b1;
          end
        end
        if (writable) begin
          fifo_write = 1'b1;
          fifo_word = notice_word;
          if (next_owed == 8'd0) begin
            next_overflow_seen = 1'b0;
            next_state = (pixel_valid || frame_dropped) ? WAITING : RUNNING;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAITING;
      overflow_seen <= 1'b0;
      owed <= '0;
      frame_dropped <= 1'b0;
    end else begin
      state <= next_state;
      overflow_seen <= next_overflow_seen;
      frame_dropped <= next_frame_dropped;
      if (state == NOTICE) begin
        owed <= next_owed;
      end else if (next_state == NOTICE) begin
        owed <= 8'd1;
      end
    end
  end

  // the fifo takes a word only while open and not full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fifo_write || writable);
    end
  end

endmodule
