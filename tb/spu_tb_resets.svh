// the interface's 26.7 ns, which the core reset needs at both grades
localparam real RESET_MINIMUM = 26.667;

// lengths of a camera, the host and the core reset
typedef real reset_lengths_t [3];

// times counted in core cycles of the 75 MHz grade scale with the core period; the factor is exactly 1 at
// 13.333 ns
function automatic real period_scale();
  return core_period / 13.333;
endfunction

// the grade's own period, from its frequency in whole MHz, so that 13.333 ns stands for 1000 / 75 ns
function automatic real grade_period();
  return 1000.0 / $floor(1000.0 / core_period + 0.5);
endfunction

function automatic real round_up_to_ps(real length);
  return $ceil(length * 1000.0 - 0.001) / 1000.0;
endfunction

// each reset's minimum at this grade: two core periods for a camera reset, and for the host reset three
// core periods and two crossing bounds of one core period less the two host cycles of its synchroniser
function automatic reset_lengths_t minimum_lengths();
  reset_lengths_t lengths;
  lengths[0] = round_up_to_ps(2.0 * grade_period());
  lengths[1] = round_up_to_ps(5.0 * grade_period() - 2.0 * host_period);
  lengths[2] = RESET_MINIMUM;
  return lengths;
endfunction

// one core period less than the minimum, or the minimum where that leaves nothing (the host at 100 MHz)
function automatic reset_lengths_t shorter_lengths();
  reset_lengths_t lengths;
  lengths = minimum_lengths();
  foreach (lengths[kind]) begin
    if (lengths[kind] - core_period > 0.0) begin
      lengths[kind] = lengths[kind] - core_period;
    end
  end
  return lengths;
endfunction

function automatic real length_of(int index, reset_lengths_t lengths);
  return index < 4 ? lengths[0] : lengths[index - 3];
endfunction

function automatic real longest(logic [5:0] resets, reset_lengths_t lengths);
  real length;
  length = 0.0;
  for (int index = 0; index < 6; index++) begin
    if (resets[index] && length_of(index, lengths) > length) begin
      length = length_of(index, lengths);
    end
  end
  return length;
endfunction

// windows on the first columns of every row, so that the last word of each line, over which the sweeps
// assert their resets, lies in no window
task automatic program_reset_layout();
  for (int camera = 0; camera < CAMERAS; camera++) begin
    write_entry(camera * 4 + 0, guide_word0(camera, 0, 3), guide_word1(camera * 64, 8, 8));
    write_entry(camera * 4 + 1, stamp_word0(camera, 0, 0, 3), stamp_word1(camera * 64, 6, 30));
    write_entry(camera * 4 + 2, stamp_word0(camera, 1, 1, 2), stamp_word1(camera * 64 + 24, 8, 40));
  end
endtask

task automatic start_reset_traffic(int rows, int frames);
  frame_plan plan;
  realtime period;
  realtime start;
  power_up();
  tiny_frame();
  setup_block(64, rows, 1);
  program_reset_layout();
  enable_cameras(4'hF);
  tiny_frame();
  stamp_ready_percent = 70;
  guide_ready_percent = 70;

  plan = new(rows, 64);
  period = frame_period(plan);
  start = first_start();
  for (int frame = 0; frame < frames; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_queue[camera].push_back(frame_at(plan, start + frame * period));
    end
  end
endtask

// the host writes everything again after a core reset, and the next frame marker of each camera samples
// the enables
task automatic restore_after_core_reset(int rows);
  rewrite_programmed();
  setup_block(64, rows, 1);
  enable_cameras(4'hF);
endtask

// the counters are read early in the next frame, clear of every frame end, because the model counts a
// frame end some cycles before the design does
task automatic check_status_in_next_frame();
  wait_row(0, frames_started[0] + 1, 0);
  #(2000);
  check_status();
endtask

function automatic void drive_resets(logic [5:0] resets, logic level);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (resets[camera]) begin
      cam_rst_n[camera] = level;
    end
  end
  if (resets[4]) begin
    host_rst_n = level;
  end
  if (resets[5]) begin
    core_rst_n = level;
  end
endfunction

localparam logic [5:0] RESET_HOST = 6'b01_0000;
localparam logic [5:0] RESET_CORE = 6'b10_0000;
localparam logic [5:0] RESET_ALL = 6'b11_1111;

// the resets are asserted in one instant and each is released at its own length, shortest first
task automatic pulse_resets(logic [5:0] resets, reset_lengths_t lengths);
  logic [5:0] held;
  real released;
  drive_resets(resets, 0);
  held = resets;
  released = 0.0;
  while (held != 0) begin
    real next;
    logic [5:0] group;
    next = longest(held, lengths);
    for (int index = 0; index < 6; index++) begin
      if (held[index] && length_of(index, lengths) < next) begin
        next = length_of(index, lengths);
      end
    end
    group = 0;
    for (int index = 0; index < 6; index++) begin
      if (held[index] && length_of(index, lengths) == next) begin
        group[index] = 1;
      end
    end
    #(next - released);
    drive_resets(group, 1);
    held = held & ~group;
    released = next;
  end
endtask

// stalls end and ready is held high over the release of a core reset, so that a word left in an output
// register would move
task automatic open_streams_over_release(realtime lead);
  int stamp_percent;
  int guide_percent;
  #(lead);
  stamp_percent = stamp_ready_percent;
  guide_percent = guide_ready_percent;
  stamp_ready_percent = 100;
  guide_ready_percent = 100;
  stamp_stall = 0;
  guide_stall = 0;
  @(posedge core_rst_n);
  repeat (6) @(posedge core_clk);
  stamp_ready_percent = stamp_percent;
  guide_ready_percent = guide_percent;
endtask

// the last word of the current row is sampled at camera edge 0 and written into the FIFO at edge 3. The
// reset is asserted 1 ns after the given core clock edge that follows the write, or 5 ns before the write
// for cycle -1, and a read of ID is raised as it ends
task automatic reset_in_transfer(int camera, int cycle, logic [5:0] resets);
  logic [31:0] value;
  do begin
    @(posedge cam_clk[camera]);
  end while (!(cam_valid[camera] && cam_line[camera]));
  repeat (2) @(posedge cam_clk[camera]);
  if (cycle < 0) begin
    #(camera_period[camera] - 5.0);
  end else begin
    @(posedge cam_clk[camera]);
    repeat (cycle) @(posedge core_clk);
    #(1.0);
  end
  note($sformatf("resets %b asserted at core cycle %0d of camera %0d's transfer", resets, cycle, camera));
  pulse_resets(resets, minimum_lengths());
  host_access(0, REG_ID, 0, value, 32'hFFFF_FFFF, 1);
endtask

task automatic test_reset_transfer();
  int rows;
  rows = 3;
  run_limit = 4ms;
  start_reset_traffic(rows, 31);

  // camera resets, two a frame on the last words of rows 0 and 1
  for (int point = 0; point < 8; point++) begin
    wait_row(point % 4, 4 + point / 2, point % 2);
    reset_in_transfer(point % 4, point - 1, 6'(1 << (point % 4)));
  end
  mid_frame(8);
  check_status();

  // camera resets while a FIFO holds a word that the matcher may not take yet, behind the markers of
  // frames 8, 10, 12 and 14
  held_word_sweep(rows, 7);

  // core resets after the first cadence end, each followed by a frame that is processed whole
  for (int point = 0; point < 8; point++) begin
    int frame;
    frame = 17 + 2 * point;
    wait_row(point % 4, frame, 0);
    reset_in_transfer(point % 4, point - 1, RESET_CORE);
    restore_after_core_reset(rows);
    mid_frame(frame + 2);
    check_status();
  end
  wait_queues_empty();
  check_and_clear_flags();
endtask

// the reset is asserted a little after the given edge of its own domain's clock, counted from the rise of
// reg_req, or before the request for cycle -1. The access reads or writes TABLE_ADDR, which only
// TABLE_DATA uses, so the sweep leaves the traffic alone
task automatic handshake_with_reset(bit write, int cycle, logic [5:0] resets);
  logic [31:0] value;
  fork
    begin
      if (cycle < 0) begin
        @(posedge host_clk);
      end
      host_access(write, REG_TABLE_ADDR, $urandom_range(511), value);
    end
    begin
      if (cycle >= 0) begin
        @(posedge reg_req);
        repeat (cycle) begin
          if (resets[5]) begin
            @(posedge core_clk);
          end else begin
            @(posedge host_clk);
          end
        end
      end
      #(resets[5] ? 1.0 : 3.0);
      pulse_resets(resets, minimum_lengths());
    end
  join
  check_register(REG_TABLE_ADDR);
endtask

task automatic test_reset_handshake();
  realtime raised;
  realtime span;
  int host_cycles;
  int core_cycles;
  int rows;
  rows = 3;
  run_limit = 2ms;
  start_reset_traffic(rows, 6);
  mid_frame(4);

  // one handshake measured from the rise of reg_req to the fall of reg_ack
  fork
    write_register(REG_TABLE_ADDR, 0);
    begin
      @(posedge reg_req);
      raised = $realtime;
      @(negedge reg_ack);
      span = $realtime - raised;
    end
  join
  host_cycles = int'(span / host_period) + 1;
  core_cycles = int'(span / core_period) + 1;
  $display("handshake of %0.1f ns: %0d host and %0d core cycles swept", span, host_cycles + 2, core_cycles + 2);

  // host resets while the cameras stream and the framers send
  for (int cycle = -1; cycle <= host_cycles; cycle++) begin
    handshake_with_reset(1, cycle, RESET_HOST);
    handshake_with_reset(0, cycle, RESET_HOST);
  end
  done_crossing_sweep(host_cycles);
  check_status_in_next_frame();

  // core resets, then every reset together; after the first the cameras stream but nothing is processed
  for (int cycle = -1; cycle <= core_cycles; cycle++) begin
    handshake_with_reset(1, cycle, RESET_CORE);
    handshake_with_reset(0, cycle, RESET_CORE);
  end
  for (int cycle = -1; cycle <= core_cycles; cycle++) begin
    handshake_with_reset(1, cycle, RESET_ALL);
    handshake_with_reset(0, cycle, RESET_ALL);
  end
  check_status_in_next_frame();
  restore_after_core_reset(rows);
  wait_queues_empty();
  check_and_clear_flags();
endtask

// time of the last rising core_clk edge
realtime core_edge_time;

always @(posedge core_clk) begin
  core_edge_time = $realtime;
end

// alignments that the rising edges of host_clk take against those of core_clk: 2 at 13.333 ns, 1 at 10 ns
function automatic int clock_alignments();
  for (int count = 1; count < 4; count++) begin
    real cycles;
    cycles = count * host_period / core_period;
    if (cycles - $floor(cycles) < 0.01 || $ceil(cycles) - cycles < 0.01) begin
      return count;
    end
  end
  return 4;
endfunction

// a rising host_clk edge whose distance from the last core_clk edge lies in the given part of a core period
task automatic align_to_core(int alignment, int alignments);
  for (int attempt = 0; attempt < 4 * alignments; attempt++) begin
    @(posedge host_clk);
    if (int'($floor(($realtime - core_edge_time) * alignments / core_period)) == alignment) begin
      return;
    end
  end
  fail($sformatf("no host_clk edge found at alignment %0d of %0d", alignment, alignments));
endtask

// a read cut by a host reset asserted at the given offset after a host_clk edge, counted from the rise of
// reg_req. The host drops the request when it is reset, and raises a read of another register as the
// reset ends, whose acknowledge must carry that register's value
task automatic read_cut_by_host_reset(logic [7:0] cut_address, logic [7:0] next_address, int cycle,
                                      real offset, real length);
  logic [31:0] value;
  bit cut;
  cut = 0;
  @(negedge host_clk);
  reg_write = 0;
  reg_addr = cut_address;
  reg_wdata = 0;
  reg_req = 1;
  fork
    begin
      do begin
        @(posedge host_clk);
      end while (!reg_ack && !cut);
      @(negedge host_clk);
      if (!cut) begin
        reg_req = 0;
      end
    end
  join_none
  repeat (cycle) @(posedge host_clk);
  #(offset);
  note($sformatf("read of register %h cut by a host reset of %0.3f ns in host cycle %0d", cut_address, length,
                 cycle));
  cut = 1;
  host_rst_n = 0;
  reg_req = 0;
  #(length);
  host_rst_n = 1;
  host_access(0, next_address, 0, value, 32'hFFFF_FFFF, 1);
endtask

// host resets of the minimum length over every host cycle in which the core can hold done for a cut read,
// each asserted 3 ns after a host_clk edge, and ending 1 ns before one, at every alignment of the clocks.
// The read alternates between ID and CAPABILITY, whose values differ
task automatic done_crossing_sweep(int host_cycles);
  reset_lengths_t lengths;
  real offsets [2];
  int alignments;
  int point;
  lengths = minimum_lengths();
  offsets[0] = 3.0;
  offsets[1] = host_period - 1.0 - lengths[1];
  while (offsets[1] < 0.0) begin
    offsets[1] += host_period;
  end
  alignments = clock_alignments();
  point = 0;
  for (int alignment = 0; alignment < alignments; alignment++) begin
    for (int cycle = 1; cycle <= host_cycles; cycle++) begin
      foreach (offsets[index]) begin

        // the done of the access before clears first, so that the port takes the request at once, as in
        // the measured handshake
        repeat (4) @(posedge host_clk);
        if (alignments > 1) begin
          align_to_core(alignment, alignments);
        end
        if (point % 2 == 0) begin
          read_cut_by_host_reset(REG_ID, REG_CAPABILITY, cycle, offsets[index], lengths[1]);
        end else begin
          read_cut_by_host_reset(REG_CAPABILITY, REG_ID, cycle, offsets[index], lengths[1]);
        end
        point++;
      end
    end
  end
endtask

// time of the camera edge that samples the frame marker of the current frame, or 0 if none is queued
task automatic find_marker(int camera, output realtime marker);
  int index;
  @(negedge cam_clk[camera]);
  #(1.0);
  index = -1;
  for (int position = 0; position < cycle_queue[camera].size(); position++) begin
    if (cycle_queue[camera][position].valid && cycle_queue[camera][position].frame) begin
      index = position;
      break;
    end
  end
  if (index < 0) begin
    fail($sformatf("no frame marker of camera %0d in sight", camera));
    marker = 0;
    return;
  end
  marker = $realtime - 1.0 + (index + 1.5) * camera_period[camera];
endtask

// the longest of the selected resets ends 1 ns before the camera edge that samples the frame marker of the
// current frame, so that the marker falls in the first camera cycle after them. A register request is
// raised in the instant it ends when the host or core reset is among them, or when access is set
task automatic reset_until_marker(int camera, reset_lengths_t lengths, logic [5:0] resets, bit access = 0);
  realtime marker;
  real length;
  logic [31:0] value;
  length = longest(resets, lengths);
  find_marker(camera, marker);
  if (marker == 0) begin
    return;
  end
  if (marker - 1.0 - length < $realtime) begin
    fail($sformatf("frame marker of camera %0d too close for a reset of %0.1f ns", camera, length));
    return;
  end
  fork
    if (resets[5]) begin
      open_streams_over_release(marker - 10.0 - $realtime);
    end
  join_none
  #(marker - 1.0 - length - $realtime);
  note($sformatf("resets %b low for %0.3f ns before camera %0d's marker", resets, length, camera));
  pulse_resets(resets, lengths);
  if (resets[5] || resets[4] || access) begin
    host_access(0, REG_ID, 0, value, 32'hFFFF_FFFF, 1);
  end
endtask

task automatic host_reset_with_write(real length);
  logic [31:0] ignored;
  @(posedge host_clk);
  #(7.0);
  host_rst_n = 0;
  #(length);
  host_rst_n = 1;
  host_access(1, REG_TABLE_ADDR, $urandom_range(511), ignored, 32'hFFFF_FFFF, 1);
  check_register(REG_TABLE_ADDR);
endtask

// each reset alone and all together at the grade's minimum length and one core clock period shorter
task automatic test_reset_length();
  int rows;
  int frame;
  real forced;
  reset_lengths_t lengths [2];
  rows = 2;
  run_limit = 4ms;
  start_reset_traffic(rows, 25);
  lengths[0] = minimum_lengths();
  lengths[1] = shorter_lengths();
  if ($value$plusargs("reset_ns=%f", forced)) begin
    lengths[0] = '{forced, forced, forced};
    lengths[1] = lengths[0];
  end

  // camera resets alone over the frame marker, one a frame, with the counters read in the next frame
  for (int point = 0; point < 8; point++) begin
    wait_row(point % 4, 4 + point, 1);
    reset_until_marker(point % 4, lengths[point / 4], 6'(1 << (point % 4)));
    check_status_in_next_frame();
  end

  // host resets alone, with a write raised as each ends
  host_reset_with_write(lengths[0][1]);
  host_reset_with_write(lengths[1][1]);
  check_status_in_next_frame();

  // core resets alone and every reset together, each over camera 0's frame marker with a read raised as
  // it ends. Both streams stall from the frame end before, so that the reset cuts packets with words
  // waiting in the output registers, and the second frame after it is processed
  frame = 14;
  for (int point = 0; point < 4; point++) begin
    wait_row(0, frame - 1, 0);
    #(2000);
    stamp_stall = 1;
    guide_stall = 1;
    wait_row(0, frame, 1);
    reset_until_marker(0, lengths[point % 2], point < 2 ? RESET_CORE : RESET_ALL);
    restore_after_core_reset(rows);
    wait_row(0, frame + 2, 0);
    #(2000);
    check_status();
    frame += 3;
  end
  wait_queues_empty();
  check_and_clear_flags();
  walk_resets(lengths[0]);
endtask

// one reset at a given time, with a register request raised in the instant it ends: a TABLE_ADDR write
// after the host reset alone, else a read of ID
task automatic reset_at(realtime when, reset_lengths_t lengths, logic [5:0] resets);
  logic [31:0] value;
  if (when < $realtime) begin
    fail($sformatf("resets %b due at %0.3f us, which has passed", resets, when / 1000.0));
    return;
  end
  #(when - $realtime);
  note($sformatf("resets %b low for %0.3f ns", resets, longest(resets, lengths)));
  pulse_resets(resets, lengths);
  if (resets == RESET_HOST) begin
    host_access(1, REG_TABLE_ADDR, $urandom_range(511), value, 32'hFFFF_FFFF, 1);
    check_register(REG_TABLE_ADDR);
  end else begin
    host_access(0, REG_ID, 0, value, 32'hFFFF_FFFF, 1);
  end
endtask

// resets within block-end walks. The cameras run 256-pixel frames 187.5 core cycles apart (2.5 us at
// 75 MHz), camera 0 first, with 218 stamp words each, and all stop at the end of one frame. A walk takes
// about 240 cycles by the specification's budget, so the walks run back to back in the blanking at both
// grades. In the first round a core reset ends just before camera 3's marker. From then on camera 0 runs
// 750 cycles later, last, and in the second round camera 1 is reset in its own walk, cameras 2, 3 and 0
// just before their markers, which end their frames in the first cycle after, the host between, and
// cameras 3 and 0 in their own walks. Every reset lasts its given length and is followed by a register
// request in the instant it ends
task automatic walk_resets(reset_lengths_t lengths);
  frame_plan plan;
  realtime period;
  realtime start;
  realtime marker;
  realtime offset [CAMERAS];
  real scale;
  int first;

  // one more frame of the old size, processed and stopped at its end
  enable_cameras(4'h0);
  plan = new(2, 64);
  start = $realtime + 2000;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(frame_at(plan, start));
  end
  wait_queues_empty();

  // cameras stopped: the new size and one long stamp a camera on row 1
  set_geometry(256, 2);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    write_entry(64 + camera, stamp_word0(camera, 0, 1, 1), stamp_word1(256 + 192 * camera, 192, 0));
  end

  // the first frame starts after the last one's blanking, so that every camera keeps its offset
  plan = new(2, 256);
  period = frame_period(plan);
  start = $realtime + SLOT * camera_period[0] + 5000;
  first = frames_started[0] + 1;
  scale = period_scale();
  offset = '{0.0, 2500.0 * scale, 5000.0 * scale, 7500.0 * scale};
  for (int frame = 0; frame < 7; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_queue[camera].push_back(frame_at(plan, start + frame * period + offset[camera] +
                                             (camera == 0 && frame >= 3 ? 10000.0 * scale : 0.0)));
    end
  end

  // frame first is not processed and first + 1 is, then stops with a core reset in its walks
  mid_frame(first);
  enable_cameras(4'hF);
  mid_frame(first + 1);
  check_status();
  enable_cameras(4'h0);
  reset_until_marker(3, lengths, RESET_CORE);
  rewrite_programmed();
  setup_block(256, 2, 1);
  enable_cameras(4'hF);

  // frames first + 3 to first + 5 are processed, and stop with the second round
  mid_frame(first + 3);
  check_status();
  mid_frame(first + 5);
  check_status();
  enable_cameras(4'h0);
  find_marker(1, marker);
  reset_at(marker + 1200 * scale, lengths, 6'b00_0010);
  reset_until_marker(2, lengths, 6'b00_0100, 1);
  reset_until_marker(3, lengths, 6'b00_1000, 1);
  reset_at(marker + 5800 * scale, lengths, RESET_HOST);
  reset_until_marker(0, lengths, 6'b00_0001, 1);
  reset_at(marker + 9000 * scale, lengths, 6'b00_1000);
  reset_at(marker + 12000 * scale, lengths, 6'b00_0001);
  wait_queues_empty();
  #(5000);
  check_status();
  check_and_clear_flags();
endtask

// the first pixel of the next frame goes right behind the marker of the current frame, so that the FIFO
// holds it while the loader scans row 0 and the matcher may not take it. Points 0 to 7 assert the camera
// reset at eight offsets spread over one core cycle, 75 core cycles after the word was written. Points 8 to
// 13 assert it 5 ns before the write, 1 ns after it, and 1 ns after each of the next four core clock edges,
// while the write pointer crosses
task automatic reset_behind_marker(int camera, int frame, int rows, int point);
  int index;
  cycle_t cycle;
  wait_row(camera, frame, rows - 1);
  index = -1;
  for (int position = 0; position < cycle_queue[camera].size(); position++) begin
    if (cycle_queue[camera][position].valid && cycle_queue[camera][position].frame) begin
      index = position;
      break;
    end
  end
  if (index < 0) begin
    fail($sformatf("no frame marker of camera %0d in sight", camera));
    return;
  end
  cycle.valid = 1;
  cycle.data = 16'($urandom);
  cycle.line = 0;
  cycle.frame = 0;
  cycle.parity = ^cycle.data;
  cycle.progress = -2;
  cycle_queue[camera].insert(index + 1, cycle);

  // marker, then the pixel at edge 0, written at edge 3
  do begin
    @(posedge cam_clk[camera]);
  end while (!(cam_valid[camera] && cam_frame[camera]));
  repeat (3) @(posedge cam_clk[camera]);
  if (point == 8) begin
    #(camera_period[camera] - 5.0);
  end else begin
    @(posedge cam_clk[camera]);
    if (point < 8) begin
      #(1000.0 * period_scale());
      @(posedge core_clk);
      #((0.4 + 1.6 * point) * period_scale());
    end else begin
      repeat (point - 9) @(posedge core_clk);
      #(1.0);
    end
  end
  note($sformatf("camera %0d reset at point %0d behind its marker", camera, point));
  pulse_resets(6'(1 << camera), minimum_lengths());
endtask

// camera resets that meet a word the read side can see, in four rounds over the cameras, from the frame
// after first_frame on. The FIFO's own assertion fails if its empty flag moves between two core clock
// edges. The frame after each reset is dropped up to its marker, and the one after that is processed
// whole and checked
task automatic held_word_sweep(int rows, int first_frame);
  for (int round = 0; round < 4; round++) begin
    int frame;
    frame = first_frame + 1 + 2 * round;
    fork
      reset_behind_marker(0, frame, rows, 4 * round);
      reset_behind_marker(1, frame, rows, 1 + 4 * round);
      if (round < 3) reset_behind_marker(2, frame, rows, 2 + 4 * round);
      if (round < 3) reset_behind_marker(3, frame, rows, 3 + 4 * round);
    join
    mid_frame(frame + 2);
    check_status();
  end
endtask

task automatic test_reset_edge();
  int rows;
  rows = 2;
  run_limit = 2ms;
  start_reset_traffic(rows, 11);
  held_word_sweep(rows, 3);
  wait_queues_empty();
  check_and_clear_flags();
endtask
