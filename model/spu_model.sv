package spu_model_pkg;

  localparam int CAMERAS = 4;
  localparam int ENTRIES = 256;
  localparam int TABLE_WORDS = 512;
  localparam int STAMP_WORDS = 1024;
  localparam int GUIDE_PIXELS = 256;

  localparam logic [31:0] ID_VALUE = 32'h5350_5531;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_GEOMETRY = 8'h04;
  localparam logic [7:0] REG_CADENCE = 8'h08;
  localparam logic [7:0] REG_APID = 8'h09;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h0A;
  localparam logic [7:0] REG_TABLE_DATA = 8'h0B;
  localparam logic [7:0] REG_CAMERA = 8'h0C;
  localparam logic [7:0] REG_CAPABILITY = 8'h10;
  localparam logic [7:0] REG_GUIDE_LOST = 8'h11;

  // camera flag bits
  localparam int FLAG_LINE = 0;
  localparam int FLAG_FRAME = 1;
  localparam int FLAG_MARKER_PARITY = 2;
  localparam int FLAG_FIFO_OVERFLOW = 3;
  localparam int FLAG_WINDOW_OVERFLOW = 4;
  localparam int FLAG_PIXEL_PARITY = 5;
  localparam int FLAG_STAMP_OVERRUN = 6;
  localparam int FLAG_GUIDE_OVERRUN = 7;

  // stamp quality bits, as packed into word 1 [7:4]
  localparam int QUALITY_SATURATED = 3;
  localparam int QUALITY_DROPPED = 2;
  localparam int QUALITY_PARITY = 1;
  localparam int QUALITY_OVERFLOW = 0;

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  // crc over every word but the last, then the two spare bytes
  function automatic logic [15:0] packet_crc(logic [31:0] words[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < words.size() - 1; index++) begin
      for (int byte_index = 3; byte_index >= 0; byte_index--) begin
        crc = crc16_byte(crc, words[index][byte_index*8 +: 8]);
      end
    end
    crc = crc16_byte(crc, 8'h00);
    crc = crc16_byte(crc, 8'h00);
    return crc;
  endfunction

  class spu_packet;
    bit guide;
    int camera;
    int entry;
    logic [31:0] words[$];
    logic [31:0] masks[$];

    function new(bit guide_kind, int camera_index, int entry_index);
      guide = guide_kind;
      camera = camera_index;
      entry = entry_index;
    endfunction

    function void add(logic [31:0] word, logic [31:0] mask);
      words.push_back(word);
      masks.push_back(mask);
    endfunction

    function string describe();
      return $sformatf("%s packet of camera %0d entry %0d (%0d words)",
                       guide ? "guide" : "stamp", camera, entry, words.size());
    endfunction
  endclass

  // a cadence queued at the stamp framer, with its last packet (null when it has none). The framer's busy
  // flag for it clears between earliest and latest. A cadence without packets waits for the one ahead of
  // it, and the cadence of a held stop for the cadence that the stop was held behind
  class stamp_walk;
    int camera;
    spu_packet last;
    stamp_walk ahead;
    stamp_walk held;
    realtime closed;
    realtime queued_latest;
    realtime third_sent;
    realtime last_sent;
    realtime earliest;
    realtime latest;

    function new(int camera_index, spu_packet last_packet);
      camera = camera_index;
      last = last_packet;
      ahead = null;
      held = null;
      closed = $realtime;
      queued_latest = $realtime;
      third_sent = -1;
      last_sent = -1;
      earliest = 0;
      latest = 0;
    endfunction
  endclass

  localparam realtime FOREVER = 1.0e15;

  // the matcher takes a frame end up to this long after the ingest has sampled its marker
  localparam realtime FRAME_LAG = 700.0;

  // one window as the loader captured it for a row
  typedef struct {
    int entry;
    logic [31:0] word0;
    logic [31:0] word1;
  } window_t;

  class spu_model;

    int row_windows;

    // registers
    logic [31:0] control;
    bit table_refused;
    logic [7:0] flags [CAMERAS];
    logic [31:0] geometry [CAMERAS];
    logic [11:0] cadence_setting;
    logic [31:0] apid;
    logic [8:0] table_address;

    // stamp table and entry state
    logic [31:0] table_word [TABLE_WORDS];
    bit table_known [TABLE_WORDS];
    logic [31:0] read_mask;
    bit written [ENTRIES];
    bit armed [ENTRIES];
    bit started [ENTRIES];
    bit pending [ENTRIES];
    logic [3:0] quality [ENTRIES];
    logic [3:0] quality_known [ENTRIES];

    // pixel memories
    int unsigned sum [STAMP_WORDS];
    int count [STAMP_WORDS];
    bit saturated [STAMP_WORDS];
    int minimum [STAMP_WORDS];
    int maximum [STAMP_WORDS];
    longint tag [STAMP_WORDS];
    bit sum_known [STAMP_WORDS];
    longint unsigned coadd [STAMP_WORDS];
    bit coadd_known [STAMP_WORDS];
    logic [15:0] guide_pixel [2*GUIDE_PIXELS];
    bit guide_known [2*GUIDE_PIXELS];

    // per camera
    bit waiting [CAMERAS];
    bit in_frame [CAMERAS];
    int row [CAMERAS];
    int column [CAMERAS];
    bit stopped [CAMERAS];
    bit processing [CAMERAS];
    bit frame_cut [CAMERAS];
    bit frame_parity [CAMERAS];
    bit frame_overflow [CAMERAS];
    int exposure [CAMERAS];
    int block [CAMERAS];
    int cadence_count [CAMERAS];
    int frame_count [CAMERAS];
    longint block_serial [CAMERAS];
    bit dropped_whole [CAMERAS];
    bit overflow_drop [CAMERAS];
    window_t kept [CAMERAS][$];

    // the loader's two row sets of each camera, by row parity
    window_t row_set [CAMERAS][2][$];
    int set_row [CAMERAS][2];
    bit set_overflow [CAMERAS][2];

    // packets in the order the block must send them, per camera
    spu_packet stamp_queue [CAMERAS][$];
    spu_packet guide_queue [CAMERAS][$];

    // guide walks in the order of their frame ends with the last packet of each, and the frames that found
    // their camera's walk running
    int guide_walks [$];
    spu_packet guide_walk_last [$];
    logic [7:0] guide_lost [CAMERAS];
    bit guide_lost_flag [CAMERAS];

    // a stop waits until the stamp framer has finished the camera's previous cadence and the stopped block
    // has been walked, and the cameras cannot start during the sweep after a core reset; a test whose frame
    // end falls too close to the end of either is reported here
    stamp_walk stamp_walks [$];
    stamp_walk held_behind [CAMERAS];
    int held_cycles [CAMERAS];
    realtime stamp_moves [$];
    realtime walks_free;
    realtime cycle;
    realtime sweep_first;
    realtime sweep_end;
    string problems [$];

    // counters for the bench's summary
    int stamp_samples;
    int guide_samples;
    int block_ends;
    int overflow_rows;

    function new(int windows);
      row_windows = windows;
      cycle = 13.333;
      for (int index = 0; index < TABLE_WORDS; index++) begin
        table_word[index] = 0;
        table_known[index] = 0;
      end
      for (int index = 0; index < STAMP_WORDS; index++) begin
        tag[index] = -1;
        coadd_known[index] = 0;
      end
      for (int index = 0; index < 2*GUIDE_PIXELS; index++) begin
        guide_known[index] = 0;
      end
      core_reset();
    endfunction

    // table fields
    function automatic int entry_camera(int entry);
      return int'(table_word[2*entry][30:29]);
    endfunction

    function automatic bit entry_guide(int entry);
      return table_word[2*entry][28];
    endfunction

    function automatic bit entry_enabled(int entry);
      return table_word[2*entry][31] === 1'b1;
    endfunction

    function automatic bit entry_of(int entry, int camera, bit guide_kind);
      return entry_enabled(entry) && entry_camera(entry) == camera && entry_guide(entry) == guide_kind;
    endfunction

    function automatic int words_per_row(logic [31:0] word0, logic [31:0] word1);
      int width;
      width = int'(word1[19:12]);
      return word0[27] ? (width + 1) / 2 : width;
    endfunction

    function automatic int guide_base(logic [31:0] word1);
      return int'({word1[29:23], 1'b0});
    endfunction

    function automatic int stamp_word_count(int entry);
      return int'(table_word[2*entry][11:0]) * words_per_row(table_word[2*entry], table_word[2*entry+1]);
    endfunction

    // a write to word 0 stops the entry and a write to word 1 arms it from both words: a guide entry when
    // enabled, a stamp entry only with 1 to 1,024 words
    function automatic bit may_start(int entry);
      logic [31:0] word0;
      int words;
      word0 = table_word[2*entry];
      if (!entry_enabled(entry)) begin
        return 0;
      end
      if (word0[28]) begin
        return 1;
      end
      words = stamp_word_count(entry);
      return words >= 1 && words <= STAMP_WORDS;
    endfunction

    function automatic int cadence_blocks();
      return cadence_setting == 0 ? 1 : int'(cadence_setting);
    endfunction

    function automatic longint current_tag(int camera);
      return (longint'(camera) << 32) | block_serial[camera];
    endfunction

    // the design keeps a 6-bit block tag for each camera, so samples left in a word by another camera, or by
    // the same camera 64 blocks or more before, may pass for current
    function automatic bit may_alias(longint word_tag, int camera);
      return (word_tag >> 32) != camera || current_tag(camera) - word_tag >= 64;
    endfunction

    // resets
    function void core_reset();
      control = 0;
      table_refused = 0;
      cadence_setting = 0;
      apid = 0;
      table_address = 0;
      for (int camera = 0; camera < CAMERAS; camera++) begin
        flags[camera] = 0;
        geometry[camera] = 0;
        waiting[camera] = 1;
        in_frame[camera] = 0;
        row[camera] = 0;
        column[camera] = 0;
        stopped[camera] = 0;
        processing[camera] = 0;
        exposure[camera] = 0;
        block[camera] = 0;
        cadence_count[camera] = 0;
        frame_count[camera] = 0;
        block_serial[camera] = 0;
        dropped_whole[camera] = 0;
        overflow_drop[camera] = 0;
        kept[camera].delete();
        for (int slot = 0; slot < 2; slot++) begin
          row_set[camera][slot].delete();
          set_row[camera][slot] = -1;
        end
        stamp_queue[camera].delete();
        guide_queue[camera].delete();
        held_behind[camera] = null;
        held_cycles[camera] = 0;
        guide_lost[camera] = 0;
        guide_lost_flag[camera] = 0;
      end
      guide_walks.delete();
      guide_walk_last.delete();
      stamp_walks.delete();
      stamp_moves.delete();
      walks_free = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        written[entry] = 0;
        armed[entry] = 0;
        started[entry] = 0;
        pending[entry] = 0;
        quality[entry] = 0;
        quality_known[entry] = 4'hF;
      end

      // writes in flight at the reset may or may not land, and the sweep after it clears every sum word
      for (int index = 0; index < STAMP_WORDS; index++) begin
        coadd_known[index] = 0;
        tag[index] = -1;
        sum[index] = 0;
        count[index] = 0;
        saturated[index] = 0;
        sum_known[index] = 1;
      end
      for (int index = 0; index < 2*GUIDE_PIXELS; index++) begin
        guide_known[index] = 0;
      end
    endfunction

    // the sweep of the sum words takes 1,024 cycles after the reset synchroniser's; the design sees a frame
    // end up to about 0.7 us after the model does, so a frame end near the sweep's end is left undecided
    function void core_released(real period);
      cycle = period;
      sweep_first = $realtime + 1024 * period - 700.0;
      sweep_end = $realtime + 1040 * period;
    endfunction

    function void camera_reset(int camera);
      if (in_frame[camera]) begin
        end_frame(camera, 1, 0);
      end else begin
        dropped_whole[camera] = 1;
      end
      waiting[camera] = 1;
    endfunction

    // register port
    // read_mask tells which bits of the value the model knows; the table holds arbitrary words until written
    function logic [31:0] read(logic [7:0] address);
      logic [31:0] value;
      value = 0;
      read_mask = 32'hFFFF_FFFF;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: value = control & 32'h0000_00F1;
        REG_STATUS: begin
          value[0] = table_refused;
          for (int camera = 0; camera < CAMERAS; camera++) begin
            value[4+camera] = processing[camera];
          end
        end
        REG_FLAGS: value = {flags[3], flags[2], flags[1], flags[0]};
        REG_GEOMETRY, REG_GEOMETRY + 1, REG_GEOMETRY + 2, REG_GEOMETRY + 3:
          value = geometry[address - REG_GEOMETRY] & 32'h0FFF_0FFF;
        REG_CADENCE: value = {20'h0, cadence_setting};
        REG_APID: value = apid & 32'h07FF_07FF;
        REG_TABLE_ADDR: value = {23'h0, table_address};
        REG_TABLE_DATA: begin
          value = table_word[table_address];
          read_mask = table_known[table_address] ? 32'hFFFF_FFFF : 32'h0;
          table_address++;
        end
        REG_CAMERA, REG_CAMERA + 1, REG_CAMERA + 2, REG_CAMERA + 3: begin
          value[3:0] = 4'(exposure[address - REG_CAMERA]);
          value[15:4] = 12'(block[address - REG_CAMERA]);
          value[31:16] = 16'(cadence_count[address - REG_CAMERA]);
        end
        REG_CAPABILITY: value = {16'h0, 8'd255, 8'(row_windows)};
        REG_GUIDE_LOST: value = {guide_lost[3], guide_lost[2], guide_lost[1], guide_lost[0]};
        default: value = 0;
      endcase
      return value;
    endfunction

    // returns 1 when a table write was refused
    function bit write(logic [7:0] address, logic [31:0] data);
      bit refused;
      int entry;
      refused = 0;
      case (address)
        REG_CONTROL: control = data & 32'h0000_00F1;
        REG_STATUS: if (data[0]) table_refused = 0;
        REG_FLAGS: begin
          for (int camera = 0; camera < CAMERAS; camera++) begin
            flags[camera] &= ~data[8*camera +: 8];
          end
        end
        REG_GEOMETRY, REG_GEOMETRY + 1, REG_GEOMETRY + 2, REG_GEOMETRY + 3:
          geometry[address - REG_GEOMETRY] = data & 32'h0FFF_0FFF;
        REG_CADENCE: cadence_setting = data[11:0];
        REG_APID: apid = data & 32'h07FF_07FF;
        REG_TABLE_ADDR: table_address = data[8:0];
        REG_TABLE_DATA: begin
          entry = int'(table_address[8:1]);
          if (pending[entry]) begin
            refused = 1;
            table_refused = 1;
          end else begin
            table_word[table_address] = data;
            table_known[table_address] = 1;
            started[entry] = 0;
            if (!table_address[0]) begin
              written[entry] = data[31];
              armed[entry] = 0;
            end else begin
              armed[entry] = written[entry] && may_start(entry);
            end
          end
          table_address++;
        end
        default: ;
      endcase
      return refused;
    endfunction

    // the bench marks a packet as sent once its last word has moved, and reports every stamp word that
    // moves; a cadence whose last packet has left the stamp queue keeps the times of that packet's last
    // word and of its last word but two, which are the words that bound the framer's pass
    function void packet_sent(int entry);
      realtime earlier [$];
      pending[entry] = 0;
      foreach (stamp_moves[index]) begin
        if (stamp_moves[index] < $realtime) begin
          earlier.push_back(stamp_moves[index]);
        end
      end
      foreach (stamp_walks[index]) begin
        stamp_walk walk;
        bit queued;
        walk = stamp_walks[index];
        if (walk.last == null || walk.last_sent >= 0) begin
          continue;
        end
        queued = 0;
        foreach (stamp_queue[walk.camera][position]) begin
          if (stamp_queue[walk.camera][position] == walk.last) begin
            queued = 1;
          end
        end
        if (!queued) begin
          walk.last_sent = $realtime;
          walk.third_sent = earlier.size() >= 2 ? earlier[earlier.size()-2] :
                            earlier.size() == 1 ? earlier[0] : $realtime - 2 * cycle;
        end
      end
    endfunction

    function void stamp_word_moved();
      stamp_moves.push_back($realtime);
      if (stamp_moves.size() > 4) begin
        void'(stamp_moves.pop_front());
      end
    endfunction

    // camera input, one call for each pixel that the ingest samples out of reset
    function void pixel(int camera, logic [15:0] data, bit line, bit frame, bit parity);
      bit parity_error;
      int width;
      int height;
      bit usable;

      parity_error = (^data ^ line ^ frame) != parity;

      // the marker that the ingest waits for ends a frame that it dropped whole, and is in any case the
      // camera's frame end, where the enables are sampled
      if (waiting[camera]) begin
        if (frame) begin
          waiting[camera] = 0;
          if (dropped_whole[camera]) begin
            dropped_whole[camera] = 0;
            start_frame(camera);
            end_frame(camera, 1);
          end else begin
            sample_enables(camera);
            load_first_rows(camera);
          end
        end
        return;
      end

      // after a FIFO overflow the ingest drops the frame up to its marker, where the matcher ends it as cut
      if (overflow_drop[camera]) begin
        if (frame) begin
          end_frame(camera, 1);
        end
        return;
      end

      if (!in_frame[camera]) begin
        start_frame(camera);
      end

      width = int'(geometry[camera][11:0]);
      height = int'(geometry[camera][27:16]);

      if (column[camera] == 0) begin
        take_row(camera, row[camera]);
      end

      // position checks
      if (processing[camera] && !stopped[camera]) begin
        if (column[camera] >= width) begin
          flags[camera][FLAG_LINE] = 1;
          stop(camera);
        end
        if (row[camera] >= height) begin
          flags[camera][FLAG_FRAME] = 1;
          stop(camera);
        end
      end

      // pixel and marker parity
      if (processing[camera] && parity_error) begin
        flags[camera][FLAG_PIXEL_PARITY] = 1;
        frame_parity[camera] = 1;
        if (line || frame) begin
          flags[camera][FLAG_MARKER_PARITY] = 1;
        end
      end

      usable = processing[camera] && !stopped[camera];
      if (usable) begin
        match(camera, data, parity_error);
      end

      if (processing[camera] && (line || frame) && parity_error) begin
        stop(camera);
      end

      // line end
      if (line || frame) begin
        if (processing[camera] && column[camera] + 1 != width) begin
          flags[camera][FLAG_LINE] = 1;
          stop(camera);
        end
        if (!frame) begin
          load_row(camera, row[camera] + 2);
        end
        row[camera]++;
        column[camera] = 0;
      end else begin
        column[camera]++;
      end

      if (frame) begin
        if (processing[camera] && row[camera] != height) begin
          flags[camera][FLAG_FRAME] = 1;
          frame_cut[camera] = 1;
        end
        end_frame(camera, 0);
      end
    endfunction

    function void stop(int camera);
      stopped[camera] = 1;
      frame_cut[camera] = 1;
    endfunction

    // the bench calls this at a pixel by which the camera's FIFO has surely overflowed; the pixels before it
    // must lie in no window, because the ports do not show where the overflow fell
    function void fifo_overflow(int camera);
      if (waiting[camera] || !in_frame[camera] || overflow_drop[camera]) begin
        return;
      end
      if (processing[camera]) begin
        flags[camera][FLAG_FIFO_OVERFLOW] = 1;
      end
      frame_cut[camera] = 1;
      overflow_drop[camera] = 1;
    endfunction

    function void start_frame(int camera);
      in_frame[camera] = 1;
      row[camera] = 0;
      column[camera] = 0;
      stopped[camera] = 0;
      frame_cut[camera] = 0;
      frame_parity[camera] = 0;
      frame_overflow[camera] = 0;

      start_guides(camera);
    endfunction

    // guide entries start at the frame start, which for the loader is the previous frame's end
    function void start_guides(int camera);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_of(entry, camera, 1) && armed[entry]) begin
          started[entry] = 1;
        end
      end
    endfunction

    // the loader takes a row's windows from the table and the started flags when it reads them
    function void load_row(int camera, int row_index);
      int slot;
      bit overflow;
      slot = row_index & 1;
      row_set[camera][slot].delete();
      set_row[camera][slot] = row_index;
      overflow = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [31:0] word0;
        int first_row;
        int height;
        word0 = table_word[2*entry];
        if (!entry_enabled(entry) || entry_camera(entry) != camera || !started[entry]) begin
          continue;
        end
        first_row = int'(word0[23:12]);
        height = int'(word0[11:0]);
        if (row_index < first_row || row_index >= first_row + height) begin
          continue;
        end
        if (row_set[camera][slot].size() < row_windows) begin
          window_t window;
          window.entry = entry;
          window.word0 = word0;
          window.word1 = table_word[2*entry+1];
          row_set[camera][slot].push_back(window);
        end else begin
          overflow = 1;
          if (!word0[28] && processing[camera]) begin
            quality[entry][QUALITY_OVERFLOW] = 1;
          end
        end
      end
      set_overflow[camera][slot] = overflow;
    endfunction

    function void load_first_rows(int camera);
      load_row(camera, 0);
      load_row(camera, 1);
    endfunction

    // the row's overflow flags rise with its first pixel
    function void take_row(int camera, int row_index);
      int slot;
      slot = row_index & 1;
      if (set_row[camera][slot] != row_index) begin
        load_row(camera, row_index);
      end
      kept[camera] = row_set[camera][slot];
      if (set_overflow[camera][slot] && processing[camera] && !stopped[camera]) begin
        flags[camera][FLAG_WINDOW_OVERFLOW] = 1;
        frame_overflow[camera] = 1;
        overflow_rows++;
      end
    endfunction

    function void match(int camera, logic [15:0] data, bit parity_error);
      int stamp_index;
      int guide_index;
      stamp_index = -1;
      guide_index = -1;
      for (int slot = 0; slot < kept[camera].size(); slot++) begin
        window_t window;
        int first_column;
        int width;
        window = kept[camera][slot];
        first_column = int'(window.word1[11:0]);
        width = int'(window.word1[19:12]);
        if (column[camera] < first_column || column[camera] >= first_column + width) begin
          continue;
        end
        if (!window.word0[28] && stamp_index < 0) begin
          stamp_index = slot;
        end
        if (window.word0[28] && guide_index < 0) begin
          guide_index = slot;
        end
      end
      if (stamp_index >= 0) begin
        stamp_sample(camera, kept[camera][stamp_index], data, parity_error);
      end
      if (guide_index >= 0) begin
        guide_sample(camera, kept[camera][guide_index], data, parity_error);
      end
    endfunction

    // a window loaded before its entry was rewritten may or may not still be matched, depending on
    // where the loader's scan stood at the write, so what it writes becomes unknown
    function bit stale(window_t window);
      return !started[window.entry];
    endfunction

    function void stamp_sample(int camera, window_t window, logic [15:0] data, bit parity_error);
      bit binned;
      int offset;
      int word_index;
      int address;
      bit first_sample;
      bit fresh;
      int unsigned new_sum;

      binned = window.word0[27];
      offset = column[camera] - int'(window.word1[11:0]);
      word_index = binned ? offset / 2 : offset;
      address = (int'(window.word1[31:22]) +
                 (row[camera] - int'(window.word0[23:12])) * words_per_row(window.word0, window.word1) +
                 word_index) % STAMP_WORDS;
      first_sample = !binned || offset % 2 == 0;
      if (stale(window)) begin
        sum_known[address] = 0;
        coadd_known[address] = 0;
        return;
      end
      fresh = (exposure[camera] == 0 && first_sample) || tag[address] != current_tag(camera) || count[address] == 0;
      if (exposure[camera] == 0 && first_sample) begin
        sum_known[address] = 1;
      end else if (fresh && count[address] > 0 && may_alias(tag[address], camera)) begin
        sum_known[address] = 0;
      end
      stamp_samples++;

      if (fresh) begin
        sum[address] = 0;
        count[address] = 0;
        saturated[address] = 0;
        minimum[address] = 16'hFFFF;
        maximum[address] = 0;
      end
      tag[address] = current_tag(camera);

      if (parity_error) begin
        quality[window.entry][QUALITY_PARITY] = 1;
      end else begin
        new_sum = sum[address] + int'(data);
        if (saturated[address] || new_sum > 20'hFFFFF) begin
          sum[address] = 20'hFFFFF;
          saturated[address] = 1;
        end else begin
          sum[address] = new_sum;
        end
        if (count[address] < 31) begin
          count[address]++;
        end
        if (int'(data) < minimum[address]) begin
          minimum[address] = int'(data);
        end
        if (int'(data) > maximum[address]) begin
          maximum[address] = int'(data);
        end
      end
    endfunction

    // block-end walk over every word of the camera's started stamp entries, which at a cadence end are the
    // entries that become pending. The design walks in the frame blanking and the model takes the walk as
    // instant, which holds while the walk ends before the camera's next frame reaches its words and no host
    // write to the camera's entries falls within it; the bench keeps to both
    function void end_block(int camera);
      longint ended;
      bit first_block;
      ended = current_tag(camera);
      first_block = block[camera] == 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [31:0] word0;
        logic [31:0] word1;
        int per_row;
        int width;
        int base;
        if (!entry_of(entry, camera, 0) || !started[entry]) begin
          continue;
        end
        word0 = table_word[2*entry];
        word1 = table_word[2*entry+1];
        per_row = words_per_row(word0, word1);
        width = int'(word1[19:12]);
        base = int'(word1[31:22]);
        for (int index = 0; index < stamp_word_count(entry); index++) begin
          int expected;
          expected = (word0[27] && !(width % 2 == 1 && index % per_row == per_row - 1)) ? 20 : 10;
          end_word(entry, (base + index) % STAMP_WORDS, ended, first_block, expected);
        end
      end
    endfunction

    // a word that a stale window may have written, or that holds another block's samples under a tag that
    // may pass for the ended block's, adds what the model cannot know
    function void end_word(int entry, int address, longint ended, bit first_block, int expected);
      bit known;
      bit sampled;
      longint unsigned total;
      block_ends++;
      sampled = tag[address] == ended && count[address] > 0;
      known = sum_known[address] && (sampled || count[address] == 0 || !may_alias(tag[address], ended >> 32));
      if (!known) begin
        if (!quality[entry][QUALITY_DROPPED]) begin
          quality_known[entry][QUALITY_DROPPED] = 0;
        end
        if (!quality[entry][QUALITY_SATURATED]) begin
          quality_known[entry][QUALITY_SATURATED] = 0;
        end
        coadd_known[address] = 0;
      end else begin
        if (!sampled || count[address] < expected) begin
          quality[entry][QUALITY_DROPPED] = 1;
          quality_known[entry][QUALITY_DROPPED] = 1;
        end
        if (sampled && saturated[address]) begin
          quality[entry][QUALITY_SATURATED] = 1;
          quality_known[entry][QUALITY_SATURATED] = 1;
          coadd[address] = 32'hFFFF_FFFF;
          coadd_known[address] = 1;
        end else begin
          total = first_block ? 0 : coadd[address];
          if (sampled && count[address] >= 3) begin
            total += sum[address] - minimum[address] - maximum[address];
          end
          coadd[address] = total > 32'hFFFF_FFFF ? 32'hFFFF_FFFF : total;
          coadd_known[address] = first_block || coadd_known[address];
        end
      end

      // the write-back clears every walked word
      tag[address] = ended;
      sum[address] = 0;
      count[address] = 0;
      saturated[address] = 0;
      sum_known[address] = 1;
    endfunction

    function void guide_sample(int camera, window_t window, logic [15:0] data, bit parity_error);
      int index;
      int half;
      index = (guide_base(window.word1) +
               (row[camera] - int'(window.word0[23:12])) * int'(window.word1[19:12]) +
               column[camera] - int'(window.word1[11:0])) % GUIDE_PIXELS;
      half = frame_count[camera] & 1;
      guide_pixel[half*GUIDE_PIXELS + index] = parity_error ? 16'h0 : data;
      guide_known[half*GUIDE_PIXELS + index] = !stale(window);
      guide_samples++;
    endfunction

    // a walk ends once its packets and those of every walk ahead of it have been sent; the search of the
    // table's remaining groups, up to 32 cycles, is taken as instant, so a frame end must not fall that close
    // to a walk's last packet
    function void retire_guide_walks();
      while (guide_walks.size() > 0) begin
        foreach (guide_queue[guide_walks[0]][index]) begin
          if (guide_queue[guide_walks[0]][index] == guide_walk_last[0]) begin
            return;
          end
        end
        void'(guide_walks.pop_front());
        void'(guide_walk_last.pop_front());
      end
    endfunction

    function bit guide_walk_running(int camera);
      retire_guide_walks();
      foreach (guide_walks[index]) begin
        if (guide_walks[index] == camera) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // frame end, from the frame marker or a camera reset that cuts the frame. A frame cut by a camera reset
    // ends in the design only at the next marker, so the model takes it as sent and keeps no walk for it
    function void end_frame(int camera, bit reset_cut, bit at_marker = 1);
      bit stopping;
      bit cadence_done;
      in_frame[camera] = 0;
      dropped_whole[camera] = 0;
      overflow_drop[camera] = 0;
      kept[camera].delete();

      if (processing[camera]) begin
        if (reset_cut) begin
          frame_cut[camera] = 1;
        end
        // a lost frame leaves the pending flags as they are, so an entry that has started since the frame
        // end taken last waits for the next frame end taken
        if (at_marker && guide_walk_running(camera)) begin
          guide_lost[camera]++;
          guide_lost_flag[camera] = 1;
        end else begin
          spu_packet last;
          last = null;
          for (int entry = 0; entry < ENTRIES; entry++) begin
            if (entry_of(entry, camera, 1) && started[entry]) begin
              pending[entry] = 1;
              last = guide_packet(camera, entry);
              guide_queue[camera].push_back(last);
            end
          end
          guide_lost_flag[camera] = 0;
          if (at_marker) begin
            guide_walks.push_back(camera);
            guide_walk_last.push_back(last);
          end
        end
        frame_count[camera]++;
        exposure[camera]++;

        // block end at exposure 9, and at a stop, which also ends the cadence without starting one
        stopping = !(control[0] && control[4+camera]);
        if (exposure[camera] == 10 || stopping) begin
          bit busy;
          cadence_done = exposure[camera] == 10 && block[camera] + 1 >= cadence_blocks();
          busy = stamp_framer_busy(camera);
          if (stopping && busy) begin
            foreach (stamp_walks[index]) begin
              if (stamp_walks[index].camera == camera) begin
                held_behind[camera] = stamp_walks[index];
              end
            end
            held_cycles[camera] = walk_cycles(camera);
          end else begin
            walks_free = max_time(walks_free, $realtime + FRAME_LAG + 18 * cycle) + walk_cycles(camera) * cycle;
          end
          end_block(camera);
          block_serial[camera]++;
          if (!stopping && busy) begin
            overrun(camera, cadence_done);
          end else if (cadence_done || stopping) begin
            end_cadence(camera);
          end
          if (exposure[camera] == 10) begin
            exposure[camera] = 0;
            if (cadence_done) begin
              block[camera] = 0;
              cadence_count[camera]++;
            end else begin
              block[camera]++;
            end
          end
          if (cadence_done && !stopping) begin
            start_cadence(camera);
          end
        end
      end

      sample_enables(camera);
      start_guides(camera);
      load_first_rows(camera);
    endfunction

    function void sample_enables(int camera);
      bit enable;
      enable = control[0] && control[4+camera];
      if (enable && !processing[camera] && $realtime < sweep_end) begin
        if ($realtime >= sweep_first) begin
          problems.push_back($sformatf("camera %0d enabled at a frame end close to the end of the sweep", camera));
        end
        enable = 0;
      end
      // the enables count as clear until a held stop has ended
      if (enable && !processing[camera] && stop_held(camera)) begin
        enable = 0;
      end
      if (enable && !processing[camera]) begin
        exposure[camera] = 0;
        block[camera] = 0;
        cadence_count[camera] = 0;
        block_serial[camera]++;
        start_cadence(camera);
      end
      processing[camera] = enable;
    endfunction

    function automatic realtime max_time(realtime first, realtime second);
      return first > second ? first : second;
    endfunction

    // the longest that a camera's block-end walk can take, in core cycles: drain, search and fill, the
    // host's accesses, and two slots for every word (each entry counted as two words at least), because
    // streaming cameras can take every other slot
    function automatic int walk_cycles(int camera);
      int total;
      total = 8 + 16 + 6 + 85;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_of(entry, camera, 0) && (started[entry] || armed[entry])) begin
          total += 2 * (stamp_word_count(entry) > 2 ? stamp_word_count(entry) : 2);
        end
      end
      return total;
    endfunction

    // the walk of a held stop queues when the framer has finished the cadence that it waited for, and ends
    // within its own bound after any walks queued ahead of it, of which the other held stops are counted whole
    function automatic realtime stop_latest(int camera, stamp_walk behind);
      int cycles;
      cycles = held_cycles[camera];
      for (int other = 0; other < CAMERAS; other++) begin
        if (other != camera && held_behind[other] != null) begin
          cycles += held_cycles[other];
        end
      end
      return max_time(walks_free, behind.latest + 2 * cycle) + cycles * cycle;
    endfunction

    // after a cadence's last packet the framer passes each remaining entry in three cycles, and nothing
    // delays it there. It took that packet's last word at least a cycle before the word moved, and after
    // the last word but two had moved. A cadence without packets takes the whole pass, 768 cycles, after
    // the cadence ahead of it. The framer takes cameras in the order of their cadence ends, and the model
    // forgets a cadence once the framer has surely finished it
    function void update_stamp_walks();
      foreach (stamp_walks[index]) begin
        stamp_walk walk;
        realtime first;
        realtime last;
        int remaining;
        walk = stamp_walks[index];
        if (walk.last != null) begin
          remaining = 3 * (ENTRIES - 1 - walk.last.entry) + 2;
          walk.earliest = walk.third_sent >= 0 ? walk.third_sent + remaining * cycle : FOREVER;
          walk.latest = walk.last_sent >= 0 ? walk.last_sent + remaining * cycle : FOREVER;
        end else begin
          first = walk.closed;
          last = walk.held != null ? stop_latest(walk.camera, walk.held) : walk.queued_latest;
          if (walk.ahead != null) begin
            first = max_time(first, walk.ahead.earliest);
            last = max_time(last, walk.ahead.latest);
          end
          if (walk.held != null) begin
            first = max_time(first, walk.held.earliest);
          end
          walk.earliest = first >= FOREVER ? FOREVER : first + 768 * cycle;
          walk.latest = last >= FOREVER ? FOREVER : last + 772 * cycle;
        end
      end
      while (stamp_walks.size() > 0 && stamp_walks[0].latest < $realtime) begin
        void'(stamp_walks.pop_front());
      end
    endfunction

    // the framer is busy with a camera from its cadence end until it has finished that cadence; a frame end
    // that the design may see on either side of that is reported
    function bit stamp_framer_busy(int camera);
      stamp_walk walk;
      update_stamp_walks();
      walk = null;
      foreach (stamp_walks[index]) begin
        if (stamp_walks[index].camera == camera) begin
          walk = stamp_walks[index];
        end
      end
      if (walk == null || $realtime >= walk.latest) begin
        return 0;
      end
      // the walk's first co-add write comes up to 20 cycles after the block end
      if ($realtime + FRAME_LAG + 20 * cycle < walk.earliest) begin
        return 1;
      end
      problems.push_back($sformatf("block end of camera %0d too close to the end of the stamp framer's pass", camera));
      return 1;
    endfunction

    // a held stop ends when the walk of the stopped block ends, which starts once the framer has finished
    // the cadence that the stop waited for
    function bit stop_held(int camera);
      realtime first;
      realtime last;
      if (held_behind[camera] == null) begin
        return 0;
      end
      update_stamp_walks();
      first = held_behind[camera].earliest >= FOREVER ? FOREVER : held_behind[camera].earliest + 2 * cycle;
      last = held_behind[camera].latest >= FOREVER ? FOREVER : stop_latest(camera, held_behind[camera]);
      if ($realtime + FRAME_LAG < first) begin
        return 1;
      end
      if ($realtime < last) begin
        problems.push_back($sformatf("camera %0d enabled at a frame end too close to the end of its held stop", camera));
      end
      held_behind[camera] = null;
      return 0;
    endfunction

    // a block end of a camera whose previous cadence is still being sent: the walk rewrites the co-adds under
    // the framer, which reads on and sends what it finds, and a cadence that ends then gets no packets of its
    // own and lends its quality flags to the packets still due. Its pending flags stay as they are, so an
    // entry that started with it is sent first at the next cadence end. The packet at the head may have been
    // read in part before the walk, so its co-adds and flags are not checked
    function void overrun(int camera, bit cadence_done);
      bit walked;
      walked = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_of(entry, camera, 0) && started[entry] && stamp_word_count(entry) > 0) begin
          walked = 1;
        end
      end
      if (walked || cadence_done) begin
        flags[camera][FLAG_STAMP_OVERRUN] = 1;
      end
      foreach (stamp_queue[camera][index]) begin
        spu_packet packet;
        logic [31:0] word0;
        logic [31:0] word1;
        int base;
        packet = stamp_queue[camera][index];
        word0 = table_word[2*packet.entry];
        word1 = table_word[2*packet.entry+1];
        base = int'(word1[31:22]);
        for (int word = 4; word < packet.words.size() - 1; word++) begin
          int address;
          address = (base + word - 4) % STAMP_WORDS;
          packet.words[word] = 32'(coadd[address]);
          packet.masks[word] = (index > 0 && coadd_known[address]) ? 32'hFFFF_FFFF : 32'h0;
        end
        if (index == 0) begin
          packet.masks[1][7:4] = 4'h0;
        end else if (cadence_done) begin
          packet.words[1][7:4] = quality[packet.entry];
          packet.masks[1][7:4] = quality_known[packet.entry];
        end
      end
    endfunction

    function void end_cadence(int camera);
      stamp_walk walk;
      walk = new(camera, null);
      walk.ahead = stamp_walks.size() > 0 ? stamp_walks[stamp_walks.size()-1] : null;
      walk.held = held_behind[camera];
      walk.queued_latest = walks_free;
      for (int other = 0; other < CAMERAS; other++) begin
        if (held_behind[other] != null) begin
          walk.queued_latest += held_cycles[other] * cycle;
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_of(entry, camera, 0) && started[entry]) begin
          pending[entry] = 1;
          walk.last = stamp_packet(camera, entry);
          stamp_queue[camera].push_back(walk.last);
        end
      end
      stamp_walks.push_back(walk);

    endfunction

    function void start_cadence(int camera);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_of(entry, camera, 0) && armed[entry]) begin
          started[entry] = 1;
          quality[entry] = 0;
          quality_known[entry] = 4'hF;
        end
      end
    endfunction

    function spu_packet stamp_packet(int camera, int entry);
      spu_packet packet;
      logic [31:0] word0;
      logic [31:0] word1;
      int words;
      int per_row;
      int base;
      packet = new(0, camera, entry);
      word0 = table_word[2*entry];
      word1 = table_word[2*entry+1];
      per_row = words_per_row(word0, word1);
      words = int'(word0[11:0]) * per_row;
      base = int'(word1[31:22]);
      packet.add({3'b000, 1'b0, 1'b1, apid[10:0], 2'b11, 14'h0}, 32'hFFFF_C000);
      packet.add({16'(4*words + 13), 8'(entry), quality[entry], 2'(camera), 1'b0, word0[27]},
                 {24'hFF_FFFF, quality_known[entry], 4'hF});
      packet.add(32'(cadence_count[camera]), 32'hFFFF_FFFF);
      packet.add({word0[23:12], word1[11:0], 8'(per_row)}, 32'hFFFF_FFFF);
      for (int index = 0; index < words; index++) begin
        int address;
        address = (base + index) % STAMP_WORDS;
        packet.add(32'(coadd[address]), coadd_known[address] ? 32'hFFFF_FFFF : 32'h0);
      end
      packet.add(32'h0, 32'hFFFF_0000);
      return packet;
    endfunction

    function spu_packet guide_packet(int camera, int entry);
      spu_packet packet;
      logic [31:0] word0;
      logic [31:0] word1;
      int pixels;
      int half;
      logic [15:0] value [2];
      bit known [2];
      packet = new(1, camera, entry);
      word0 = table_word[2*entry];
      word1 = table_word[2*entry+1];
      pixels = int'(word0[11:0]) * int'(word1[19:12]);
      half = frame_count[camera] & 1;
      packet.add({3'b000, 1'b0, 1'b1, apid[26:16], 2'b11, 14'h0}, 32'hFFFF_C000);
      packet.add({16'(4*((pixels + 1) / 2) + 13), 8'(entry),
                  guide_lost_flag[camera], frame_cut[camera], frame_parity[camera], frame_overflow[camera],
                  2'(camera), 1'b1, 1'b0}, 32'hFFFF_FFFF);
      packet.add(32'(frame_count[camera]), 32'hFFFF_FFFF);
      packet.add({word0[23:12], word1[11:0], word1[19:12]}, 32'hFFFF_FFFF);
      for (int index = 0; index < pixels; index += 2) begin
        for (int part = 0; part < 2; part++) begin
          int location;
          location = half*GUIDE_PIXELS + (guide_base(word1) + index + part) % GUIDE_PIXELS;
          if (index + part < pixels) begin
            value[part] = guide_pixel[location];
            known[part] = guide_known[location];
          end else begin
            value[part] = 0;
            known[part] = 1;
          end
        end
        packet.add({value[0], value[1]}, {{16{known[0]}}, {16{known[1]}}});
      end
      packet.add(32'h0, 32'hFFFF_0000);
      return packet;
    endfunction

  endclass

endpackage
