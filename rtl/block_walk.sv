module block_walk
  import spu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // block ends and the cameras
  input  block_end_t  block_end,
  input  logic [3:0]  framer_busy,
  output logic [3:0]  walk_hold,
  output logic [3:0]  walk_pending,
  output logic [3:0]  enable_block,
  output logic [3:0]  hold_start,
  output logic [3:0]  cadence_close,
  output logic [3:0]  close_held,
  output logic [3:0]  cadence_copy,
  output logic        walk_done,
  output logic [1:0]  walk_done_camera,
  output logic        walk_done_cadence,

  // entry search
  output logic [1:0]  search_camera,
  output logic        search_pending,
  output logic [3:0]  search_group,
  input  logic [15:0] search_hits,
  output logic [7:0]  entry_lookup,
  input  logic        entry_started,

  // stamp table
  output logic        table_request,
  output logic [8:0]  table_address,
  input  logic        table_grant,
  input  logic        table_valid,
  input  logic [31:0] table_data,

  // accumulator stage 0
  output walk_slot_t  slot,
  input  logic        slot_grant,
  input  logic        slot_busy
);

  // the accumulator has written a frame's last samples this many cycles after its block end
  localparam int DRAIN_CYCLES = 8;

  // entries between the search and the word counters, enough to cover the
  // read latency at two cycles an entry
  localparam int FETCH_DEPTH = 4;

  // an entry's geometry, with its last column and row counted from 0
  typedef struct packed {
    logic [7:0]  entry;
    logic [9:0]  base;
    logic [7:0]  last_column;
    logic [11:0] last_row;
    logic        binned;
    logic        odd;
  } geometry_t;

  typedef struct packed {
    logic       valid;
    logic       word;
    logic [7:0] entry;
  } table_read_t;

  // block ends of each camera
  logic [3:0]  block_end_camera;
  logic [3:0]  hold_now;
  logic [5:0]  end_tag [CAMERAS];
  logic [3:0]  end_first_block;
  logic [3:0]  end_cadence;
  logic [3:0]  held;
  logic [3:0]  walk_waiting;
  logic [3:0]  ready;
  logic [3:0]  queued;
  logic [3:0]  stop_open;
  logic [3:0]  drain_delay [DRAIN_CYCLES];
  logic [3:0]  draining;
  logic [3:0]  arrived;
  logic [3:0]  queue_push;
  logic [1:0]  queue [CAMERAS];
  logic [2:0]  queue_count;
  logic [1:0]  queue_next [CAMERAS];
  logic [2:0]  queue_count_next;
  logic        queue_pop;

  // walk of one block end
  logic        sweeping;
  logic [9:0]  sweep_address;
  logic        walking;
  logic [1:0]  walk_camera;
  logic [5:0]  walk_tag;
  logic        walk_first_block;
  logic        walk_cadence;
  logic        walk_finished;

  // entry search
  logic        search_active;
  logic        group_loaded;
  logic [3:0]  group;
  logic [15:0] group_hits;
  logic [15:0] group_lowest;
  logic        search_found;
  logic [3:0]  search_offset;
  logic [7:0]  found_entry;
  logic        accept;

  // table reads
  logic        issue_valid;
  logic        issue_word;
  logic [7:0]  issue_entry;
  logic        issue_free;
  table_read_t table_read [3];
  logic        header_binned;
  logic        header_empty;
  logic [11:0] header_last_row;
  logic [7:0]  width;
  logic [1:0]  unused_table_bits;
  logic        geometry_arrived;
  logic        geometry_kept;
  geometry_t   geometry_next;
  logic [2:0]  fetched;

  // geometry queue
  geometry_t   geometry [FETCH_DEPTH];
  logic [2:0]  geometry_count;
  logic [1:0]  geometry_read;
  logic [1:0]  geometry_write;
  logic        geometry_take;

  // word counters
  logic        word_valid;
  logic [9:0]  word_address;
  logic [7:0]  word_column;
  logic [11:0] word_row;
  logic [7:0]  word_entry;
  logic [7:0]  word_last_column;
  logic [11:0] word_last_row;
  logic        word_binned;
  logic        word_odd;
  logic        last_column;
  logic        last_row;
  logic        word_step;
  logic        entry_end;

  // a stop waits aside while the framer still sends the camera's previous
  // cadence; the matcher decides this with the event, so that the cadence
  // close reaches the 256 entries straight from its register
  assign block_end_camera = block_end.ended;
  assign hold_now = block_end.held ? block_end.ended : 4'b0000;

  always_comb begin
    draining = '0;
    for (int stage = 0; stage < DRAIN_CYCLES; stage++) begin
      draining = draining | drain_delay[stage];
    end
  end

  assign arrived = drain_delay[DRAIN_CYCLES-1] | ready;
  assign queue_push = arrived & ~(held & framer_busy);

  // the matcher covers the cycle of the block end itself from its own register
  assign walk_hold = walk_waiting;
  assign walk_pending = walk_waiting | (block_end_camera & ~hold_now);

  // a held stop is closed the cycle after it is queued, which is still before
  // its walk searches the pending entries
  assign enable_block = {4{sweeping}} | stop_open;
  assign hold_start = hold_now;
  assign cadence_close = block_end.closed | close_held;
  assign cadence_copy = queue_push & end_cadence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_tag <= '{default: '0};
      end_first_block <= '0;
      end_cadence <= '0;
      held <= '0;
      walk_waiting <= '0;
      close_held <= '0;
      ready <= '0;
      stop_open <= '0;
      drain_delay <= '{default: '0};
    end else begin
      close_held <= queue_push & held;

      drain_delay[0] <= block_end_camera;
      for (int stage = 1; stage < DRAIN_CYCLES; stage++) begin
        drain_delay[stage] <= drain_delay[stage-1];
      end

      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (block_end_camera[camera]) begin
          end_tag[camera] <= block_end.tag;
          end_first_block[camera] <= block_end.first_block;
          end_cadence[camera] <= block_end.cadence;
          held[camera] <= hold_now[camera];
          if (block_end.stop) begin
            stop_open[camera] <= 1'b1;
          end
        end else if (queue_push[camera]) begin
          held[camera] <= 1'b0;
        end

        ready[camera] <= arrived[camera] && !queue_push[camera];

        if (walk_finished && walk_camera == 2'(camera)) begin
          stop_open[camera] <= 1'b0;
        end

        // from the block end, or from the queueing of a held stop, to the done report
        if ((block_end_camera[camera] && !hold_now[camera]) || (queue_push[camera] && held[camera])) begin
          walk_waiting[camera] <= 1'b1;
        end else if (walk_finished && walk_camera == 2'(camera)) begin
          walk_waiting[camera] <= 1'b0;
        end
      end
    end
  end

  // queue of block ends in the order they were queued, lowest camera first in one cycle
  always_comb begin
    queue_next = queue;
    queue_count_next = queue_count;
    if (queue_pop) begin
      for (int position = 0; position < CAMERAS - 1; position++) begin
        queue_next[position] = queue[position+1];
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

  assign queue_pop = !walking && !sweeping && queue_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '{default: '0};
      queue_count <= '0;
      queued <= '0;
    end else begin
      queue <= queue_next;
      queue_count <= queue_count_next;
      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (queue_push[camera]) begin
          queued[camera] <= 1'b1;
        end else if (queue_pop && queue[0] == 2'(camera)) begin
          queued[camera] <= 1'b0;
        end
      end
    end
  end

  // entry search: the register file filters the next group of sixteen entries
  // while the hits of the current group are taken one by one
  assign search_camera = walk_camera;
  assign search_pending = walk_cadence;
  assign search_group = group_loaded ? group + 4'd1 : group;
  assign search_found = group_loaded && group_hits != 16'd0;
  assign found_entry = {group, search_offset};

  // lowest hit, each bit from an or of the bits below it so that no carry chain forms
  always_comb begin
    group_lowest[0] = group_hits[0];
    for (int position = 1; position < 16; position++) begin
      group_lowest[position] = group_hits[position] && !(|(group_hits & ((16'd1 << position) - 16'd1)));
    end
    search_offset = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (group_lowest[position]) begin
        search_offset = search_offset | 4'(position);
      end
    end
  end

  assign issue_free = !issue_valid || (issue_word && table_grant);
  assign accept = search_active && search_found && issue_free && fetched < 3'(FETCH_DEPTH);

  // two reads on port 0 of the stamp table for each entry found
  assign table_request = issue_valid;
  assign table_address = {issue_entry, issue_word};

  // the table's data arrives three cycles after the grant, in grant order
  assign width = table_data[19:12];
  assign unused_table_bits = table_data[21:20];
  assign entry_lookup = table_read[2].entry;
  assign geometry_arrived = table_valid && table_read[2].word;

  // a host write between the two reads clears the started flag, so the
  // geometry counts only if the entry is still started after both
  assign geometry_kept = geometry_arrived && entry_started && !header_empty && width != 8'd0;

  // a binned row of w pixels has (w + 1) / 2 words, so its last word is (w - 1) / 2
  always_comb begin
    geometry_next.entry = table_read[2].entry;
    geometry_next.base = table_data[31:22];
    geometry_next.last_column = header_binned ? (width - 8'd1) >> 1 : width - 8'd1;
    geometry_next.last_row = header_last_row;
    geometry_next.binned = header_binned;
    geometry_next.odd = header_binned && width[0];
  end

  // word counters
  assign last_column = word_column == word_last_column;
  assign last_row = word_row == word_last_row;
  assign word_step = slot_grant && !sweeping && word_valid;
  assign entry_end = word_step && last_column && last_row;
  assign geometry_take = geometry_count != 3'd0 && (!word_valid || entry_end);

  assign walk_finished = walking && !search_active && fetched == 3'd0 && !word_valid && !slot_busy &&
                         !table_read[0].valid && !table_read[1].valid && !table_read[2].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      walking <= 1'b0;
      walk_camera <= '0;
      walk_tag <= '0;
      walk_first_block <= 1'b0;
      walk_cadence <= 1'b0;
      walk_done <= 1'b0;
      walk_done_camera <= '0;
      walk_done_cadence <= 1'b0;
      search_active <= 1'b0;
      group_loaded <= 1'b0;
      group <= '0;
      group_hits <= '0;
      issue_valid <= 1'b0;
      issue_word <= 1'b0;
      issue_entry <= '0;
      table_read <= '{default: '0};
      header_binned <= 1'b0;
      header_empty <= 1'b0;
      header_last_row <= '0;
      fetched <= '0;
      geometry <= '{default: '0};
      geometry_count <= '0;
      geometry_read <= '0;
      geometry_write <= '0;
      word_valid <= 1'b0;
      word_address <= '0;
      word_column <= '0;
      word_row <= '0;
      word_entry <= '0;
      word_last_column <= '0;
      word_last_row <= '0;
      word_binned <= 1'b0;
      word_odd <= 1'b0;
    end else begin
      walk_done <= 1'b0;

      // sum words cleared after the core reset, one a cycle
      if (sweeping && slot_grant) begin
        sweep_address <= sweep_address + 10'd1;
        if (sweep_address == 10'd1023) begin
          sweeping <= 1'b0;
        end
      end

      // start and end of a walk
      if (queue_pop) begin
        walking <= 1'b1;
        walk_camera <= queue[0];
        walk_tag <= end_tag[queue[0]];
        walk_first_block <= end_first_block[queue[0]];
        walk_cadence <= end_cadence[queue[0]];
        search_active <= 1'b1;
        group_loaded <= 1'b0;
        group <= '0;
      end else if (walk_finished) begin
        walking <= 1'b0;
        walk_done <= 1'b1;
        walk_done_camera <= walk_camera;
        walk_done_cadence <= walk_cadence;
      end

      // search
      if (search_active) begin
        if (!group_loaded) begin
          group_loaded <= 1'b1;
          group_hits <= search_hits;
        end else if (search_found) begin
          if (accept) begin
            group_hits <= group_hits & ~group_lowest;
          end
        end else begin
          group <= group + 4'd1;
          group_hits <= search_hits;
          if (group == 4'd15) begin
            search_active <= 1'b0;
          end
        end
      end

      // table reads
      if (accept) begin
        issue_valid <= 1'b1;
        issue_word <= 1'b0;
        issue_entry <= found_entry;
      end else if (issue_valid && table_grant) begin
        if (issue_word) begin
          issue_valid <= 1'b0;
        end else begin
          issue_word <= 1'b1;
        end
      end

      table_read[0].valid <= issue_valid && table_grant;
      table_read[0].word <= issue_word;
      table_read[0].entry <= issue_entry;
      table_read[1] <= table_read[0];
      table_read[2] <= table_read[1];

      if (table_valid && !table_read[2].word) begin
        header_binned <= table_data[27];
        header_empty <= table_data[11:0] == 12'd0;
        header_last_row <= table_data[11:0] - 12'd1;
      end

      fetched <= fetched + 3'(accept) - 3'(geometry_take) - 3'(geometry_arrived && !geometry_kept);

      // geometry queue, a ring of FETCH_DEPTH entries
      if (geometry_kept) begin
        geometry[geometry_write] <= geometry_next;
        geometry_write <= geometry_write + 2'd1;
      end
      if (geometry_take) begin
        geometry_read <= geometry_read + 2'd1;
      end
      geometry_count <= geometry_count + 3'(geometry_kept) - 3'(geometry_take);

      // words of the current entry, row by row
      if (geometry_take) begin
        word_valid <= 1'b1;
        word_entry <= geometry[geometry_read].entry;
        word_last_column <= geometry[geometry_read].last_column;
        word_last_row <= geometry[geometry_read].last_row;
        word_binned <= geometry[geometry_read].binned;
        word_odd <= geometry[geometry_read].odd;
        word_address <= geometry[geometry_read].base;
        word_column <= '0;
        word_row <= '0;
      end else if (word_step) begin
        word_address <= word_address + 10'd1;
        if (last_column) begin
          word_column <= '0;
          word_row <= word_row + 12'd1;
          if (last_row) begin
            word_valid <= 1'b0;
          end
        end else begin
          word_column <= word_column + 8'd1;
        end
      end
    end
  end

  // word offered to the accumulator
  always_comb begin
    slot.valid = sweeping || word_valid;
    slot.sweep = sweeping;
    slot.address = sweeping ? sweep_address : word_address;
    slot.tag = sweeping ? 6'd0 : walk_tag;
    slot.entry = word_entry;
    slot.pair = word_binned && !(word_odd && last_column);
    slot.first_block = walk_first_block;
    slot.copy = walk_cadence;
    slot.camera = walk_camera;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_table_in_order : assert (table_valid == table_read[2].valid);
      a_waiting : assert (walk_waiting == (((draining | ready) & ~held) | queued | (walking ? 4'b0001 << walk_camera : 4'b0000)));
      a_grant_on_request : assert (!slot_grant || slot.valid);
      a_geometry_room : assert (!geometry_kept || geometry_take || geometry_count != 3'(FETCH_DEPTH));
      a_one_block_end : assert ((block_end.ended & (held | ready | draining | queued | stop_open |
                                (walking ? 4'b0001 << walk_camera : 4'b0000))) == 4'b0000);
      a_queue_room : assert (4'(queue_count) + 4'($countones(queue_push)) - 4'(queue_pop) <= 4'(CAMERAS));
    end
  end

endmodule
