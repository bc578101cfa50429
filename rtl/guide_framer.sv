module guide_framer
  import spu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        global_enable,
  input  logic [10:0] apid,
  input  logic [3:0]  frame_end,
  output logic [3:0]  frame_taken,
  input  logic [31:0] frame_count [CAMERAS],
  input  logic [3:0]  frame_flags [CAMERAS],

  // entry state: the search finds the camera's pending guide entries,
  // sixteen entries a cycle
  output logic [1:0]  search_camera,
  output logic [3:0]  search_group,
  input  logic [15:0] search_hits,
  output logic        entry_sent,
  output logic [7:0]  entry_sent_index,

  // stamp table
  output logic        table_request,
  output logic [8:0]  table_address,
  input  logic        table_grant,
  input  logic        table_valid,
  input  logic [31:0] table_data,

  // guide memory
  output logic        guide_csb1,
  output logic [7:0]  guide_addr1,
  input  logic [31:0] guide_dout1,
  output logic [1:0]  readout_busy [CAMERAS],
  output logic [7:0]  lost_count [CAMERAS],

  // north stream
  output logic [31:0] guide_data,
  output logic        guide_valid,
  output logic        guide_last,
  input  logic        guide_ready
);

  // memories are read this many cycles after the frame end, when the pipeline has drained
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_GROUP,
    WALK_FIND,
    WALK_TABLE0,
    WALK_TABLE1,
    WALK_TABLE_WAIT,
    WALK_SIZE,
    WALK_HEADER,
    WALK_READ,
    WALK_READ_WAIT,
    WALK_TRAILER
  } walk_state_t;

  // frame ends
  logic [3:0]  busy;
  logic [3:0]  accepted;
  logic [3:0]  lost;
  logic [3:0]  lost_flag;
  logic [3:0]  drain_delay [DRAIN_CYCLES];
  logic [3:0]  queue_push;
  logic [31:0] frame_number [CAMERAS];
  logic [3:0]  flags [CAMERAS];
  logic [3:0]  half;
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
  logic [3:0]  group;
  logic [15:0] group_hits;
  logic [15:0] group_lowest;
  logic [3:0]  group_offset;
  logic [1:0]  ignored_unused;
  logic [1:0]  words_received;
  logic [11:0] first_row;
  logic [11:0] height;
  logic [11:0] first_column;
  logic [7:0]  width;
  logic [6:0]  base_word;
  logic [19:0] multiplicand;
  logic [7:0]  multiplier;
  logic [19:0] pixel_total;
  logic [19:0] word_total;
  logic [19:0] word_index;
  logic        word_final;
  logic [1:0]  header_index;
  logic [13:0] sequence_count;
  logic [15:0] crc;
  logic [15:0] packet_length;
  logic [31:0] header_word;

  // guide memory read
  logic        read_issue;
  logic        read_at_pins;
  logic        read_at_data;
  logic        pixel_valid;
  logic [31:0] pixel_word;
  logic [31:0] pixel_data;

  // output
  logic        push;
  logic        push_last;
  logic [31:0] push_data;
  logic        push_ready;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic [15:0] crc_final;

  // frame ends are taken once per camera until its walk is done; only a frame
  // end that is taken makes the camera's started guide entries pending
  assign accepted = frame_end & ~busy;
  assign frame_taken = accepted;
  assign lost = frame_end & busy;
  assign queue_push = drain_delay[DRAIN_CYCLES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_delay <= '{default: '0};
      frame_number <= '{default: '0};
      flags <= '{default: '0};
      half <= '0;
      busy <= '0;
      lost_count <= '{default: '0};
      lost_flag <= '0;
    end else begin
      drain_delay[0] <= accepted;
      for (int stage = 1; stage < DRAIN_CYCLES; stage++) begin
        drain_delay[stage] <= drain_delay[stage-1];
      end

      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (accepted[camera]) begin
          frame_number[camera] <= frame_count[camera];
          flags[camera] <= {lost_flag[camera], frame_flags[camera][2:0]};
          half[camera] <= frame_count[camera][0];
        end
        if (lost[camera]) begin
          lost_count[camera] <= lost_count[camera] + 8'd1;
        end
      end

      busy <= (busy | accepted) & ~walk_done;

      // a lost frame is flagged in the packets of the next frame taken
      lost_flag <= (lost_flag | lost) & ~accepted;
    end
  end

  always_comb begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      readout_busy[camera][0] = busy[camera] && !half[camera];
      readout_busy[camera][1] = busy[camera] && half[camera];
    end
  end

  // queue of cameras in order of their frame ends, lowest camera first in one cycle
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
  assign packet_length = {word_total[13:0], 2'b00} + 16'd13;
  assign word_final = (word_index == word_total - 20'd1);

  always_comb begin
    case (header_index)
      2'd0: header_word = {3'b000, 1'b0, 1'b1, apid, 2'b11, sequence_count};
      2'd1: header_word = {packet_length, entry, flags[walk_camera], walk_camera, KIND_GUIDE, 1'b0};
      2'd2: header_word = frame_number[walk_camera];
      default: header_word = {first_row, first_column, width};
    endcase
  end

  // base bits 31:30 are ignored
  assign ignored_unused = table_data[31:30];

  // the search covers one group of sixteen entries at a time; the hits of a
  // group are taken one by one, lowest entry first, each bit of the lowest
  // from an or of the bits below it so that no carry chain forms
  assign search_camera = walk_camera;
  assign search_group = group;

  always_comb begin
    group_lowest[0] = group_hits[0];
    for (int position = 1; position < 16; position++) begin
      group_lowest[position] = group_hits[position] && !(|(group_hits & ((16'd1 << position) - 16'd1)));
    end
    group_offset = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (group_lowest[position]) begin
        group_offset = group_offset | 4'(position);
      end
    end
  end

  // requests
  assign queue_pop = (state == WALK_IDLE) && (queue_count != 3'd0);
  assign table_request = (state == WALK_TABLE0) || (state == WALK_TABLE1);
  assign table_address = {entry, state == WALK_TABLE1};
  assign read_issue = (state == WALK_READ) && push_ready;

  // port 1 flops have no reset, so that a core reset never moves a macro pin
  // between clock edges; the base is even, so a pixel pair is one word
  always_ff @(posedge clk) begin
    guide_csb1 <= !read_issue;
    guide_addr1 <= {half[walk_camera], base_word + word_index[6:0]};
  end

  // read data is captured two cycles after the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_pins <= 1'b0;
      read_at_data <= 1'b0;
      pixel_valid <= 1'b0;
      pixel_word <= '0;
    end else begin
      read_at_pins <= read_issue;
      read_at_data <= read_at_pins;
      pixel_valid <= read_at_data;
      if (read_at_data) begin
        pixel_word <= guide_dout1;
      end
    end
  end

  // an odd last pixel leaves the low half empty
  assign pixel_data = (word_final && pixel_total[0]) ? {pixel_word[31:16], 16'h0000} : pixel_word;

  // words into the output buffer
  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_data = header_word;
    crc_start = crc;
    case (state)
      WALK_HEADER: begin
        push = push_ready && (header_index != 2'd0 || global_enable);
        if (header_index == 2'd0) begin
          crc_start = 16'hFFFF;
        end
      end
      WALK_READ_WAIT: begin
        push = pixel_valid;
        push_data = pixel_data;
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
      group <= '0;
      group_hits <= '0;
      words_received <= '0;
      first_row <= '0;
      height <= '0;
      first_column <= '0;
      width <= '0;
      base_word <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      pixel_total <= '0;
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
          first_row <= table_data[23:12];
          height <= table_data[11:0];
        end else begin
          base_word <= table_data[29:23];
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
            group <= '0;
            state <= WALK_GROUP;
          end
        end
        // the camera's frame end is not taken again until the walk is done,
        // so no entry of the camera becomes pending while the hits wait here
        WALK_GROUP: begin
          group_hits <= search_hits;
          state <= WALK_FIND;
        end
        WALK_FIND: begin
          words_received <= '0;
          if (group_hits != 16'd0) begin
            entry <= {group, group_offset};
            group_hits <= group_hits & ~group_lowest;
            state <= WALK_TABLE0;
          end else if (group == 4'd15) begin
            walk_done[walk_camera] <= 1'b1;
            state <= WALK_IDLE;
          end else begin
            group <= group + 4'd1;
            state <= WALK_GROUP;
          end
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
            multiplier <= width;
            pixel_total <= '0;
            state <= WALK_SIZE;
          end
        end
        WALK_SIZE: begin
          if (multiplier != 8'd0) begin
            if (multiplier[0]) begin
              pixel_total <= pixel_total + multiplicand;
            end
            multiplicand <= multiplicand << 1;
            multiplier <= multiplier >> 1;
          end else begin
            word_total <= (pixel_total + 20'd1) >> 1;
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
          if (read_issue) begin
            state <= WALK_READ_WAIT;
          end
        end
        WALK_READ_WAIT: begin
          if (pixel_valid) begin
            word_index <= word_index + 20'd1;
            state <= word_final ? WALK_TRAILER : WALK_READ;
          end
        end
        WALK_TRAILER: begin
          if (push) begin
            entry_sent <= 1'b1;
            entry_sent_index <= entry;
            state <= WALK_FIND;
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
    .out_valid (guide_valid),
    .out_data  ({guide_last, guide_data}),
    .out_ready (guide_ready)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_table_expected : assert (!table_valid || words_received != 2'd2);
      a_pixel_expected : assert (!pixel_valid || state == WALK_READ_WAIT);
    end
  end

endmodule
