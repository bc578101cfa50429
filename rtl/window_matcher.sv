module window_matcher
  import spu_pkg::*;
#(
  parameter int ROW_WINDOWS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [3:0]                     fifo_empty,
  input  fifo_word_t                     fifo_word [CAMERAS],
  output logic [3:0]                     fifo_read,
  input  logic                           global_enable,
  input  logic [3:0]                     camera_enable,
  input  logic [11:0]                    line_width [CAMERAS],
  input  logic [11:0]                    frame_height [CAMERAS],
  input  logic [11:0]                    cadence_blocks,
  input  logic [3:0]                     walk_hold,
  input  logic [3:0]                     enable_block,
  input  logic [3:0]                     framer_busy,
  output logic [3:0]                     load_request,
  output logic [11:0]                    load_row [CAMERAS],
  output logic [3:0]                     load_set,
  output logic [1:0]                     load_priority [CAMERAS],
  input  logic                           set_clear,
  input  logic                           set_write,
  input  logic                           set_done,
  input  logic [1:0]                     set_camera,
  input  logic                           set_select,
  input  logic [$clog2(ROW_WINDOWS)-1:0] set_slot,
  input  window_slot_t                   set_slot_data,
  input  logic [3:0]                     window_overflow,
  output pixel_token_t                   token,
  output logic [3:0]                     frame_end,
  output block_end_t                     block_end,
  output logic [3:0]                     cadence_start,
  output logic [3:0]                     processing,
  output logic [3:0]                     exposure [CAMERAS],
  output logic [11:0]                    block [CAMERAS],
  output logic [31:0]                    cadence_count [CAMERAS],
  output logic [31:0]                    frame_count [CAMERAS],
  output logic [3:0]                     frame_flags [CAMERAS],
  output logic [5:0]                     camera_flag_set [CAMERAS]
);

  // window sets
  window_slot_t          slot_data [CAMERAS][2][ROW_WINDOWS];
  logic [ROW_WINDOWS-1:0] slot_valid [CAMERAS][2];

  // camera position and state
  logic [11:0] column [CAMERAS];
  logic [11:0] row [CAMERAS];
  logic        stopped [CAMERAS];
  logic        past_height [CAMERAS];
  logic        current_set [CAMERAS];
  logic [1:0]  set_ready [CAMERAS];
  logic [1:0]  request_pending [CAMERAS];
  logic [1:0]  request_renewed [CAMERAS];
  logic [11:0] request_row [CAMERAS][2];
  logic [1:0]  set_overflow [CAMERAS];

  // exposure counting
  logic [5:0]  block_tag [CAMERAS];

  // pop decision
  logic [3:0]  needs_set;
  logic [3:0]  eligible;
  logic [1:0]  last_grant;
  logic        grant_valid;
  logic [1:0]  grant_camera;
  logic [15:0] pop_data;
  logic        pop_parity;

  // per-camera outcome of a pop
  logic [3:0]  pop_notice;
  logic [3:0]  pop_pixel;
  logic [3:0]  pop_line_end;
  logic [3:0]  pop_frame_end;
  logic [3:0]  pop_outside;
  logic [3:0]  pop_line_error;
  logic [3:0]  pop_height_error;
  logic [3:0]  pop_marker_parity;
  logic [3:0]  pop_stop;
  logic [3:0]  next_processing;
  logic [3:0]  next_request_allowed;
  logic [3:0]  row_overflow;

  // compare stage
  logic        compare_valid;
  logic        compare_pixel;
  logic [1:0]  compare_camera;
  logic        compare_set;
  logic [11:0] compare_column;
  logic [15:0] compare_data;
  logic        compare_parity;
  logic        compare_active;
  logic        compare_frame_done;
  logic        compare_was_processing;
  logic        compare_next_processing;
  logic        compare_cut;
  logic        compare_overflow;

  window_slot_t           bank [ROW_WINDOWS];
  logic [ROW_WINDOWS-1:0] bank_valid;
  logic [ROW_WINDOWS-1:0] covered;
  logic [ROW_WINDOWS-1:0] stamp_candidates;
  logic [ROW_WINDOWS-1:0] guide_candidates;
  logic [ROW_WINDOWS-1:0] stamp_lowest;
  logic [ROW_WINDOWS-1:0] guide_lowest;
  window_slot_t           stamp_window;
  window_slot_t           guide_window;

  // address stage
  logic        address_valid;
  logic        address_pixel;
  logic [1:0]  address_camera;
  logic [7:0]  address_column;
  logic [15:0] address_data;
  logic        address_parity;
  logic        address_stamp_hit;
  logic        address_guide_hit;
  logic        address_binned;
  logic [7:0]  address_stamp_first_column;
  logic [9:0]  address_stamp_row_base;
  logic [7:0]  address_stamp_entry;
  logic [7:0]  address_guide_first_column;
  logic [7:0]  address_guide_row_base;
  logic        address_frame_done;
  logic        address_was_processing;
  logic        address_next_processing;
  logic        address_cut;
  logic        address_overflow;

  logic [7:0]  stamp_offset;
  logic [7:0]  guide_offset;
  logic [11:0] blocks_per_cadence;
  logic        block_is_last;
  logic        cadence_complete;
  logic        address_ending;
  logic        address_stop;
  logic        address_block_end;
  pixel_token_t token_next;

  // event register, one cycle behind the pulses
  logic        event_valid;
  logic [1:0]  event_camera;
  logic        event_was_processing;
  logic        event_next_processing;
  logic        event_cadence_complete;

  // pop decision
  always_comb begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      needs_set[camera] = processing[camera] && !stopped[camera] && !past_height[camera];
      eligible[camera] = !fifo_empty[camera] && (!needs_set[camera] || set_ready[camera][current_set[camera]]);

      // counters step one cycle after a frame-end pulse, so a camera pauses for
      // the cycle after its frame end
      if (compare_valid && compare_frame_done && compare_camera == 2'(camera)) begin
        eligible[camera] = 1'b0;
      end

      // the next frame waits in the FIFO from its block end until the walk has
      // ended every word of the camera; a stopped camera makes no tokens, and
      // holding it would delay its frame ends and so the next enable's scans
      if (processing[camera] &&
          (walk_hold[camera] || (block_end.ended[camera] && !block_end.stop) || (address_block_end && address_camera == 2'(camera)))) begin
        eligible[camera] = 1'b0;
      end
    end
  end

  // round robin
  always_comb begin
    grant_valid = 1'b0;
    grant_camera = 2'd0;
    for (int step = 1; step <= CAMERAS; step++) begin
      if (!grant_valid && eligible[2'(last_grant + 2'(step))]) begin
        grant_valid = 1'b1;
        grant_camera = 2'(last_grant + 2'(step));
      end
    end
  end

  always_comb begin
    fifo_read = 4'd0;
    if (grant_valid) begin
      fifo_read[grant_camera] = 1'b1;
    end
  end

  assign pop_data = fifo_word[grant_camera].data;
  assign pop_parity = fifo_word[grant_camera].parity_error;

  // line and frame checks
  always_comb begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      pop_notice[camera] = fifo_read[camera] && fifo_word[camera].cut;
      pop_pixel[camera] = fifo_read[camera] && !fifo_word[camera].cut;
      pop_line_end[camera] = pop_pixel[camera] && (fifo_word[camera].line || fifo_word[camera].frame);
      pop_frame_end[camera] = pop_notice[camera] || (pop_pixel[camera] && fifo_word[camera].frame);
      pop_outside[camera] = column[camera] >= line_width[camera] || past_height[camera];
      pop_line_error[camera] = pop_pixel[camera] && (column[camera] >= line_width[camera] || (pop_line_end[camera] && column[camera] + 12'd1 != line_width[camera]));
      pop_height_error[camera] = pop_pixel[camera] && (past_height[camera] || (fifo_word[camera].frame && row[camera] + 12'd1 != frame_height[camera]));
      pop_marker_parity[camera] = pop_line_end[camera] && fifo_word[camera].parity_error;
      pop_stop[camera] = pop_line_error[camera] || (pop_pixel[camera] && past_height[camera]) || pop_marker_parity[camera];
      next_processing[camera] = global_enable && camera_enable[camera] && !enable_block[camera] &&
                                !(block_end.ended[camera] && block_end.stop);
      next_request_allowed[camera] = processing[camera] && !stopped[camera] && !pop_stop[camera] && {1'b0, row[camera]} + 13'd2 < {1'b0, frame_height[camera]};
      row_overflow[camera] = pop_pixel[camera] && column[camera] == 12'd0 && needs_set[camera] && set_overflow[camera][current_set[camera]];
    end
  end

  // the loader finds an overflow while it scans a row ahead; it is flagged when
  // the row's first pixel is taken, so rows that the frame never reaches, or
  // reaches stopped, set no flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        set_overflow[camera] <= 2'b00;
      end
    end else begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int select = 0; select < 2; select++) begin
          if (set_clear && set_camera == 2'(camera) && set_select == 1'(select)) begin
            set_overflow[camera][select] <= 1'b0;
          end else if (window_overflow[camera] && set_select == 1'(select)) begin
            set_overflow[camera][select] <= 1'b1;
          end else if (row_overflow[camera] && current_set[camera] == 1'(select)) begin
            set_overflow[camera][select] <= 1'b0;
          end
        end
      end
    end
  end

  // camera state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      for (int camera = 0; camera < CAMERAS; camera++) begin
        column[camera] <= 12'd0;
        row[camera] <= 12'd0;
        stopped[camera] <= 1'b0;
        past_height[camera] <= 1'b0;
        processing[camera] <= 1'b0;
        current_set[camera] <= 1'b0;
      end
    end else begin
      if (grant_valid) begin
        last_grant <= grant_camera;
      end
      for (int camera = 0; camera < CAMERAS; camera++) begin
        past_height[camera] <= row[camera] >= frame_height[camera];
        if (pop_frame_end[camera]) begin
          column[camera] <= 12'd0;
          row[camera] <= 12'd0;
          stopped[camera] <= 1'b0;
          past_height[camera] <= frame_height[camera] == 12'd0;
          processing[camera] <= next_processing[camera];
          current_set[camera] <= !current_set[camera];
        end else if (pop_line_end[camera]) begin
          column[camera] <= 12'd0;
          row[camera] <= row[camera] + 12'd1;
          stopped[camera] <= stopped[camera] || pop_stop[camera];
          past_height[camera] <= {1'b0, row[camera]} + 13'd1 >= {1'b0, frame_height[camera]};
          current_set[camera] <= !current_set[camera];
        end else if (pop_pixel[camera]) begin
          column[camera] <= column[camera] + 12'd1;
          stopped[camera] <= stopped[camera] || pop_stop[camera];
        end
      end
    end
  end

  // load requests and set readiness, kept per set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        set_ready[camera] <= 2'b00;
        request_pending[camera] <= 2'b00;
        request_renewed[camera] <= 2'b00;
        request_row[camera][0] <= 12'd0;
        request_row[camera][1] <= 12'd0;
      end
    end else begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int select = 0; select < 2; select++) begin
          logic this_set_current;
          logic request_now;
          logic [11:0] request_now_row;
          logic clear_ready;
          logic cancel;

          this_set_current = current_set[camera] == 1'(select);
          request_now = 1'b0;
          request_now_row = 12'd0;
          clear_ready = 1'b0;
          cancel = 1'b0;

          // a frame end loads row 0 into the set used next and row 1 into the other
          if (pop_frame_end[camera]) begin
            clear_ready = 1'b1;
            cancel = !next_processing[camera];
            request_now_row = this_set_current ? 12'd1 : 12'd0;
            request_now = next_processing[camera] && request_now_row < frame_height[camera];
          end else if (pop_line_end[camera] && this_set_current) begin
            clear_ready = 1'b1;
            request_now_row = row[camera] + 12'd2;
            request_now = next_request_allowed[camera];
          end

          request_renewed[camera][select] <= request_now;
          if (request_now) begin
            request_pending[camera][select] <= 1'b1;
            request_row[camera][select] <= request_now_row;
          end else if (cancel) begin
            request_pending[camera][select] <= 1'b0;
          end else if (set_clear && set_camera == 2'(camera) && set_select == 1'(select) && !request_renewed[camera][select]) begin
            // the loader took this request; a request renewed at the edge it was taken stays pending
            request_pending[camera][select] <= 1'b0;
          end

          if (clear_ready || request_now) begin
            set_ready[camera][select] <= 1'b0;
          end else if (set_done && set_camera == 2'(camera) && set_select == 1'(select) && !request_pending[camera][select]) begin
            set_ready[camera][select] <= 1'b1;
          end
        end
      end
    end
  end

  // requests to the loader, the set in use first
  always_comb begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      logic present;

      present = request_pending[camera][current_set[camera]] ? current_set[camera] : !current_set[camera];
      load_request[camera] = |request_pending[camera];
      load_set[camera] = present;
      load_row[camera] = request_row[camera][present];
      if (request_row[camera][present] == 12'd0) begin
        load_priority[camera] = 2'd0;
      end else if (request_row[camera][present] == 12'd1) begin
        load_priority[camera] = 2'd2;
      end else begin
        load_priority[camera] = 2'd1;
      end
    end
  end

  // compare stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_pixel <= 1'b0;
      compare_frame_done <= 1'b0;
    end else begin
      compare_valid <= grant_valid;
      compare_pixel <= |pop_pixel;
      compare_frame_done <= |pop_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    compare_camera <= grant_camera;
    compare_set <= current_set[grant_camera];
    compare_column <= column[grant_camera];
    compare_data <= pop_data;
    compare_parity <= pop_parity;
    compare_active <= processing[grant_camera] && !stopped[grant_camera] && !pop_outside[grant_camera];
    compare_was_processing <= processing[grant_camera];
    compare_next_processing <= next_processing[grant_camera];
    compare_cut <= |pop_notice || stopped[grant_camera] || pop_stop[grant_camera] || pop_height_error[grant_camera];
    compare_overflow <= row_overflow[grant_camera];
  end

  // window sets, one gated register bank per slot
  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_camera
    for (genvar select = 0; select < 2; select++) begin : g_set
      for (genvar slot = 0; slot < ROW_WINDOWS; slot++) begin : g_slot
        logic         write_slot;
        logic         slot_clk;
        window_slot_t slot_register;

        assign write_slot = set_write && set_camera == 2'(camera) && set_select == 1'(select) && set_slot == $clog2(ROW_WINDOWS)'(slot);

        clock_gate u_gate (
          .clk         (clk),
          .enable      (write_slot),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          slot_register <= set_slot_data;
        end

        assign slot_data[camera][select][slot] = slot_register;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            slot_valid[camera][select][slot] <= 1'b0;
          end else if (set_clear && set_camera == 2'(camera) && set_select == 1'(select)) begin
            slot_valid[camera][select][slot] <= 1'b0;
          end else if (write_slot) begin
            slot_valid[camera][select][slot] <= 1'b1;
          end
        end
      end
    end
  end

  // compare with every slot of the pixel's set, lowest slot of each kind wins
  always_comb begin
    bank_valid = slot_valid[compare_camera][compare_set];
    stamp_window = '0;
    guide_window = '0;
    for (int slot = 0; slot < ROW_WINDOWS; slot++) begin
      bank[slot] = slot_data[compare_camera][compare_set][slot];
      covered[slot] = bank_valid[slot] && bank[slot].first_column <= compare_column && {1'b0, compare_column} < bank[slot].end_column;
      stamp_candidates[slot] = covered[slot] && bank[slot].kind == KIND_STAMP;
      guide_candidates[slot] = covered[slot] && bank[slot].kind == KIND_GUIDE;
    end
    stamp_lowest = stamp_candidates & (~stamp_candidates + 1'b1);
    guide_lowest = guide_candidates & (~guide_candidates + 1'b1);
    for (int slot = 0; slot < ROW_WINDOWS; slot++) begin
      if (stamp_lowest[slot]) begin
        stamp_window = stamp_window | bank[slot];
      end
      if (guide_lowest[slot]) begin
        guide_window = guide_window | bank[slot];
      end
    end
  end

  // address stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_pixel <= 1'b0;
      address_frame_done <= 1'b0;
      address_block_end <= 1'b0;
      address_stamp_hit <= 1'b0;
      address_guide_hit <= 1'b0;
    end else begin
      address_valid <= compare_valid;
      address_pixel <= compare_valid && compare_pixel;
      address_frame_done <= compare_valid && compare_frame_done;
      address_block_end <= compare_valid && compare_frame_done && compare_was_processing &&
                           (exposure[compare_camera] == 4'd9 || !compare_next_processing);
      address_stamp_hit <= compare_valid && compare_pixel && compare_active && |stamp_candidates;
      address_guide_hit <= compare_valid && compare_pixel && compare_active && |guide_candidates;
    end
  end

  always_ff @(posedge clk) begin
    address_camera <= compare_camera;
    address_column <= compare_column[7:0];
    address_data <= compare_data;
    address_parity <= compare_parity;
    address_binned <= stamp_window.binned;
    address_stamp_first_column <= stamp_window.first_column[7:0];
    address_stamp_row_base <= stamp_window.row_base;
    address_stamp_entry <= stamp_window.entry;
    address_guide_first_column <= guide_window.first_column[7:0];
    address_guide_row_base <= guide_window.row_base[7:0];
    address_was_processing <= compare_was_processing;
    address_next_processing <= compare_next_processing;
    address_cut <= compare_cut;
    address_overflow <= compare_overflow;
  end

  // a hit lies less than 256 columns from the window start, so eight bits of offset suffice
  assign stamp_offset = address_column - address_stamp_first_column;
  assign guide_offset = address_column - address_guide_first_column;

  // cadence position of the pixel's camera
  assign blocks_per_cadence = cadence_blocks == 12'd0 ? 12'd1 : cadence_blocks;
  assign block_is_last = {1'b0, block[address_camera]} + 13'd1 >= {1'b0, blocks_per_cadence};
  assign cadence_complete = address_was_processing && exposure[address_camera] == 4'd9 && block_is_last;
  assign address_ending = address_valid && address_frame_done;

  // a processing camera's block ends at exposure 9 and where it stops; a stop
  // also ends the cadence
  assign address_stop = address_was_processing && !address_next_processing;

  // pixel token
  always_comb begin
    token_next = '0;
    token_next.valid = address_pixel;
    token_next.camera = address_camera;
    token_next.data = address_data;
    token_next.parity_error = address_parity;
    token_next.stamp_hit = address_stamp_hit;
    token_next.guide_hit = address_guide_hit;
    token_next.block_tag = block_tag[address_camera];
    if (address_stamp_hit) begin
      token_next.stamp_entry = address_stamp_entry;
      if (address_binned) begin
        token_next.stamp_address = address_stamp_row_base + {3'd0, stamp_offset[7:1]};
        token_next.stamp_fresh = exposure[address_camera] == 4'd0 && !stamp_offset[0];
      end else begin
        token_next.stamp_address = address_stamp_row_base + {2'd0, stamp_offset};
        token_next.stamp_fresh = exposure[address_camera] == 4'd0;
      end
    end
    if (address_guide_hit) begin
      token_next.guide_address = {frame_count[address_camera][0], address_guide_row_base + guide_offset};
    end
  end

  // token and event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
      frame_end <= 4'd0;
      block_end <= '0;
      cadence_start <= 4'd0;
      event_valid <= 1'b0;
      event_camera <= 2'd0;
      event_was_processing <= 1'b0;
      event_next_processing <= 1'b0;
      event_cadence_complete <= 1'b0;
    end else begin
      token <= token_next;
      frame_end <= 4'd0;
      cadence_start <= 4'd0;
      if (address_ending) begin
        frame_end[address_camera] <= address_was_processing;
        cadence_start[address_camera] <= address_next_processing && (cadence_complete || !address_was_processing);
      end
      block_end.ended <= address_block_end ? 4'b0001 << address_camera : 4'b0000;
      block_end.closed <= address_block_end && (cadence_complete || address_stop) && !(address_stop && framer_busy[address_camera]) ?
                          4'b0001 << address_camera : 4'b0000;
      block_end.tag <= block_tag[address_camera];
      block_end.first_block <= block[address_camera] == 12'd0;
      block_end.cadence <= cadence_complete || address_stop;
      block_end.stop <= address_stop;
      block_end.held <= address_stop && framer_busy[address_camera];
      event_valid <= address_ending;
      event_camera <= address_camera;
      event_was_processing <= address_was_processing;
      event_next_processing <= address_next_processing;
      event_cadence_complete <= cadence_complete;
    end
  end

  // exposure counters step one cycle after the pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        exposure[camera] <= 4'd0;
        block[camera] <= 12'd0;
        block_tag[camera] <= 6'd0;
        cadence_count[camera] <= 32'd0;
        frame_count[camera] <= 32'd0;
      end
    end else if (event_valid) begin
      if (event_next_processing && !event_was_processing) begin
        exposure[event_camera] <= 4'd0;
        block[event_camera] <= 12'd0;
        block_tag[event_camera] <= block_tag[event_camera] + 6'd1;
        cadence_count[event_camera] <= 32'd0;
      end else if (event_was_processing) begin
        if (exposure[event_camera] == 4'd9) begin
          exposure[event_camera] <= 4'd0;
          block_tag[event_camera] <= block_tag[event_camera] + 6'd1;
          if (event_cadence_complete) begin
            block[event_camera] <= 12'd0;
            cadence_count[event_camera] <= cadence_count[event_camera] + 32'd1;
          end else begin
            block[event_camera] <= block[event_camera] + 12'd1;
          end
        end else begin
          exposure[event_camera] <= exposure[event_camera] + 4'd1;
        end
      end
      if (event_was_processing) begin
        frame_count[event_camera] <= frame_count[event_camera] + 32'd1;
      end
    end
  end

  // frame flags {0, cut, parity, overflow}, restarted after each frame end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        frame_flags[camera] <= 4'd0;
      end
    end else begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        logic [3:0] contribution;

        contribution = 4'd0;
        if (address_camera == 2'(camera)) begin
          contribution[2] = address_ending && address_cut;
          contribution[1] = address_pixel && address_parity;
          contribution[0] = address_pixel && address_overflow;
        end
        if (event_valid && event_camera == 2'(camera)) begin
          frame_flags[camera] <= contribution;
        end else begin
          frame_flags[camera] <= frame_flags[camera] | contribution;
        end
      end
    end
  end

  // camera flags, only while the camera is processing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        camera_flag_set[camera] <= 6'd0;
      end
    end else begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        logic [5:0] flags;

        flags = 6'd0;
        flags[FLAG_LINE] = pop_line_error[camera];
        flags[FLAG_FRAME] = pop_height_error[camera];
        flags[FLAG_MARKER_PARITY] = pop_marker_parity[camera];
        flags[FLAG_FIFO_OVERFLOW] = pop_notice[camera] && fifo_word[camera].overflow;
        flags[FLAG_WINDOW_OVERFLOW] = row_overflow[camera];
        flags[FLAG_PIXEL_PARITY] = pop_pixel[camera] && fifo_word[camera].parity_error;
        camera_flag_set[camera] <= processing[camera] ? flags : 6'd0;
      end
    end
  end

  // a popped pixel that needs a window set finds it loaded
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        assert (!(fifo_read[camera] && needs_set[camera]) || set_ready[camera][current_set[camera]]);
      end
    end
  end

  // a processing camera whose block end waits for its walk is never picked
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_pick_while_walked : assert ((fifo_read & processing & (walk_hold | (block_end.stop ? 4'b0000 : block_end.ended))) == 4'b0000);
    end
  end

  // the loader never changes a set while a pixel is compared with it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(compare_valid && compare_pixel && compare_active && (set_clear || set_write) && set_camera == compare_camera && set_select == compare_set));
    end
  end

endmodule
