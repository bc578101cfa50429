module stamp_framer
  import spu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] apid,
  input  logic [31:0] cadence_count [CAMERAS],

  // cadence ends and the block-end walk
  input  logic [3:0]  hold_start,
  input  logic [3:0]  cadence_close,
  output logic [3:0]  cadence_taken,
  input  logic [3:0]  close_held,
  input  logic        block_done,
  input  logic [1:0]  block_done_camera,
  input  logic        block_done_cadence,
  input  logic [3:0]  walk_pending,
  output logic [3:0]  busy,

  // entry state
  output logic [7:0]  entry_lookup,
  input  entry_info_t entry_info,
  input  logic [3:0]  entry_quality,
  output logic        entry_sent,
  output logic [7:0]  entry_sent_index,

  // stamp table
  output logic        table_request,
  output logic [8:0]  table_address,
  input  logic        table_grant,
  input  logic        table_valid,
  input  logic [31:0] table_data,

  // co-add memory
  output logic        coadd_read_request,
  output logic [9:0]  coadd_read_address,
  input  logic        coadd_read_grant,
  input  logic        coadd_read_valid,
  input  logic [31:0] coadd_read_data,
  input  logic        coadd_write,
  input  logic [1:0]  coadd_write_camera,
  output logic [3:0]  overrun_set,

  // east stream
  output logic [31:0] stamp_data,
  output logic        stamp_valid,
  output logic        stamp_last,
  input  logic        stamp_ready
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_LOOKUP,
    WALK_CHECK,
    WALK_TABLE0,
    WALK_TABLE1,
    WALK_TABLE_WAIT,
    WALK_SIZE,
    WALK_HEADER,
    WALK_READ,
    WALK_READ_WAIT,
    WALK_TRAILER,
    WALK_NEXT
  } walk_state_t;

  // cadence ends
  logic [3:0]  armed;
  logic [3:0]  skipped;
  logic [3:0]  cadence_walked;
  logic [3:0]  queue_push;
  logic [31:0] cadence_number [CAMERAS];
  logic [31:0] stop_number [CAMERAS];
  logic [1:0]  queue [CAMERAS];
  logic [2:0]  queue_count;
  logic [1:0]  queue_next [CAMERAS];
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic [3:0]  walk_done;

  // walk
  walk_state_t state;
  logic [1:0]  walk_camera;
  logic [7:0]  entry;
  logic        match;
  logic        unused_started;
  logic [3:0]  quality;
  logic [1:0]  words_received;
  logic [11:0] first_row;
  logic [11:0] height;
  logic [11:0] first_column;
  logic [7:0]  width;
  logic        binned;
  logic [9:0]  base;
  logic [7:0]  words_per_row;
  logic [19:0] multiplicand;
  logic [7:0]  multiplier;
  logic [19:0] word_total;
  logic [19:0] word_index;
  logic        word_final;
  logic [1:0]  header_index;
  logic [13:0] sequence_count;
  logic [15:0] crc;
  logic [9:0]  coadd_address;
  logic [15:0] packet_length;
  logic [31:0] header_word;

  // output
  logic        push;
  logic        push_last;
  logic [31:0] push_data;
  logic        push_ready;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic [15:0] crc_final;

  // a cadence is queued when the walk of its last block is done; a cadence
  // that ends while the camera's previous one is still being sent is not
  // queued, and raises the overrun flag like its co-add writes
  always_comb begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      cadence_walked[camera] = block_done && block_done_cadence && block_done_camera == 2'(camera);
    end
  end

  assign queue_push = cadence_walked & ~armed & ~skipped;

  // the cadence ends that the framer takes: a skipped one leaves the entries'
  // pending flags as they are
  assign cadence_taken = cadence_close & ~armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_number <= '{default: '0};
      stop_number <= '{default: '0};
      busy <= '0;
      armed <= '0;
      skipped <= '0;
      overrun_set <= '0;
    end else begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        // a stop that waits for the framer keeps its number until it is closed,
        // because the camera's counts step after its frame end
        if (hold_start[camera]) begin
          stop_number[camera] <= cadence_count[camera];
        end
        if (cadence_close[camera] && !armed[camera]) begin
          cadence_number[camera] <= close_held[camera] ? stop_number[camera] : cadence_count[camera];
        end
        overrun_set[camera] <= (cadence_close[camera] && armed[camera]) ||
                               (coadd_write && coadd_write_camera == 2'(camera) && armed[camera]);
      end

      busy <= (busy | cadence_close) & ~walk_done;
      armed <= (armed | queue_push) & ~walk_done;
      skipped <= (skipped | (cadence_close & armed)) & ~cadence_walked;
    end
  end

  // queue of cameras in the order in which their walks are done
  always_comb begin
    queue_next = queue;
    queue_count_next = queue_count;
    if (queue_pop) begin
      for (int slot = 0; slot < CAMERAS - 1; slot++) begin
        queue_next[slot] = queue[slot+1];
      end
      queue_count_next = queue_count - 3'd1;
    end
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (queue_push[camera] && queue_count_next < 3'(CAMERAS)) begin
        queue_next[queue_count_next[1:0]] = 2'(camera);
        queue_count_next = queue_count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '{default: '0};
      queue_count <= '0;
    end else begin
      queue <= queue_next;
      queue_count <= queue_count_next;
    end
  end

  // geometry of the entry
  assign words_per_row = binned ? 8'((9'(width) + 9'd1) >> 1) : width;
  assign coadd_address = base + word_index[9:0];
  assign packet_length = {word_total[13:0], 2'b00} + 16'd13;
  assign word_final = (word_index == word_total - 20'd1);

  always_comb begin
    case (header_index)
      2'd0: header_word = {3'b000, 1'b0, 1'b1, apid, 2'b11, sequence_count};
      2'd1: header_word = {packet_length, entry, quality, walk_camera, KIND_STAMP, binned};
      2'd2: header_word = cadence_number[walk_camera];
      default: header_word = {first_row, first_column, words_per_row};
    endcase
  end

  // a pending entry is always started
  assign unused_started = entry_info.started;

  // requests
  assign entry_lookup = entry;
  assign queue_pop = (state == WALK_IDLE) && (queue_count != 3'd0);
  assign table_request = (state == WALK_TABLE0) || (state == WALK_TABLE1);
  assign table_address = {entry, state == WALK_TABLE1};
  assign coadd_read_request = (state == WALK_READ) && push_ready;
  assign coadd_read_address = coadd_address;

  // words into the output buffer
  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_data = header_word;
    crc_start = crc;
    case (state)
      WALK_HEADER: begin
        push = push_ready;
        if (header_index == 2'd0) begin
          crc_start = 16'hFFFF;
        end
      end
      WALK_READ_WAIT: begin
        push = coadd_read_valid;
        push_data = coadd_read_data;
      end
      WALK_TRAILER: begin
        push = push_ready;
        push_last = 1'b1;
        push_data = {16'h0000, crc_final};
      end
      default: begin
      end
    endcase
  end

  crc16 #(
    .DATA_WIDTH (32)
  ) u_crc_word (
    .crc_in  (crc_start),
    .data    (push_data),
    .crc_out (crc_next)
  );

  // the two spare bytes ahead of the CRC
  crc16 #(
    .DATA_WIDTH (16)
  ) u_crc_spare (
    .crc_in  (crc),
    .data    (16'h0000),
    .crc_out (crc_final)
  );

  // walk over the entries of one camera
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      walk_camera <= '0;
      walk_done <= '0;
      entry <= '0;
      match <= 1'b0;
      quality <= '0;
      words_received <= '0;
      first_row <= '0;
      height <= '0;
      first_column <= '0;
      width <= '0;
      binned <= 1'b0;
      base <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      word_total <= '0;
      word_index <= '0;
      header_index <= '0;
      sequence_count <= '0;
      crc <= '0;
      entry_sent <= 1'b0;
      entry_sent_index <= '0;
    end else begin
      walk_done <= '0;
      entry_sent <= 1'b0;

      if (table_valid) begin
        if (words_received == 2'd0) begin
          binned <= table_data[27];
          first_row <= table_data[23:12];
          height <= table_data[11:0];
        end else begin
          base <= table_data[31:22];
          width <= table_data[19:12];
          first_column <= table_data[11:0];
        end
        words_received <= words_received + 2'd1;
      end

      if (push) begin
        crc <= crc_next;
      end

      case (state)
        WALK_IDLE: begin
          if (queue_pop) begin
            walk_camera <= queue[0];
            entry <= '0;
            state <= WALK_LOOKUP;
          end
        end
        WALK_LOOKUP: begin
          match <= entry_info.pending && entry_info.kind == KIND_STAMP && entry_info.camera == walk_camera;
          quality <= entry_quality;
          state <= WALK_CHECK;
        end
        WALK_CHECK: begin
          words_received <= '0;
          state <= match ? WALK_TABLE0 : WALK_NEXT;
        end
        WALK_TABLE0: begin
          if (table_grant) begin
            state <= WALK_TABLE1;
          end
        end
        WALK_TABLE1: begin
          if (table_grant) begin
            state <= WALK_TABLE_WAIT;
          end
        end
        WALK_TABLE_WAIT: begin
          if (words_received == 2'd2) begin
            multiplicand <= 20'(height);
            multiplier <= words_per_row;
            word_total <= '0;
            state <= WALK_SIZE;
          end
        end
        WALK_SIZE: begin
          if (multiplier != 8'd0) begin
            if (multiplier[0]) begin
              word_total <= word_total + multiplicand;
            end
            multiplicand <= multiplicand << 1;
            multiplier <= multiplier >> 1;
          end else begin
            word_index <= '0;
            header_index <= '0;
            state <= WALK_HEADER;
          end
        end
        WALK_HEADER: begin
          if (push) begin
            header_index <= header_index + 2'd1;
            if (header_index == 2'd0) begin
              sequence_count <= sequence_count + 14'd1;
            end
            if (header_index == 2'd3) begin
              state <= (word_total == 20'd0) ? WALK_TRAILER : WALK_READ;
            end
          end
        end
        WALK_READ: begin
          if (coadd_read_request && coadd_read_grant) begin
            state <= WALK_READ_WAIT;
          end
        end
        WALK_READ_WAIT: begin
          if (coadd_read_valid) begin
            word_index <= word_index + 20'd1;
            state <= word_final ? WALK_TRAILER : WALK_READ;
          end
        end
        WALK_TRAILER: begin
          if (push) begin
            entry_sent <= 1'b1;
            entry_sent_index <= entry;
            state <= WALK_NEXT;
          end
        end
        WALK_NEXT: begin
          if (entry == 8'd255) begin
            walk_done[walk_camera] <= 1'b1;
            state <= WALK_IDLE;
          end else begin
            entry <= entry + 8'd1;
            state <= WALK_LOOKUP;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  skid_buffer #(
    .WIDTH (33)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_data   ({push_last, push_data}),
    .in_ready  (push_ready),
    .out_valid (stamp_valid),
    .out_data  ({stamp_last, stamp_data}),
    .out_ready (stamp_ready)
  );

  // interface rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_read_expected : assert (!coadd_read_valid || state == WALK_READ_WAIT);
      a_table_expected : assert (!table_valid || words_received != 2'd2);

      // co-adds are read only after the walk of the cadence's last block is done
      a_queued_after_walk : assert ((queue_push & walk_pending) == 4'b0000);
      a_read_after_walk : assert (!coadd_read_request || armed[walk_camera]);
    end
  end

endmodule
