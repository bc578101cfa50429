// reset lengths of the sweeps and the interface's minimum
localparam real RESET_LENGTH = 320.0;
localparam real RESET_MINIMUM = 26.667;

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
// for cycle -1
task automatic reset_in_transfer(int camera, int cycle, logic [5:0] resets);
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
  drive_resets(resets, 0);
  #(RESET_LENGTH);
  drive_resets(resets, 1);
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
      drive_resets(resets, 0);
      #(RESET_LENGTH);
      drive_resets(resets, 1);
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
  check_status_in_next_frame();

  // core resets; after the first the cameras stream but nothing is processed
  for (int cycle = -1; cycle <= core_cycles; cycle++) begin
    handshake_with_reset(1, cycle, RESET_CORE);
    handshake_with_reset(0, cycle, RESET_CORE);
  end
  check_status_in_next_frame();
  restore_after_core_reset(rows);
  wait_queues_empty();
  check_and_clear_flags();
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

// the selected resets end 1 ns before the camera edge that samples the frame marker of the current frame,
// so that the marker falls in the first camera cycle after them. A register request is raised in the
// instant they end when the host or core reset is among them, or when access is set
task automatic reset_until_marker(int camera, real length, logic [5:0] resets, bit access = 0);
  realtime marker;
  logic [31:0] value;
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
  note($sformatf("resets %b low for %0.1f ns before camera %0d's marker", resets, length, camera));
  drive_resets(resets, 0);
  #(length);
  drive_resets(resets, 1);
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

// each reset alone and all together at the minimum length and one core clock period shorter
task automatic test_reset_length();
  int rows;
  int frame;
  real lengths [2];
  rows = 2;
  run_limit = 4ms;
  start_reset_traffic(rows, 25);
  lengths = '{RESET_MINIMUM, RESET_MINIMUM - core_period};
  if ($value$plusargs("reset_ns=%f", lengths[0])) begin
    lengths[1] = lengths[0];
  end

  // camera resets alone over the frame marker, one a frame, with the counters read in the next frame
  for (int point = 0; point < 8; point++) begin
    wait_row(point % 4, 4 + point, 1);
    reset_until_marker(point % 4, lengths[point / 4], 6'(1 << (point % 4)));
    check_status_in_next_frame();
  end

  // host resets alone, with a write raised as each ends
  host_reset_with_write(lengths[0]);
  host_reset_with_write(lengths[1]);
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
task automatic reset_at(realtime when, real length, logic [5:0] resets);
  logic [31:0] value;
  if (when < $realtime) begin
    fail($sformatf("resets %b due at %0.3f us, which has passed", resets, when / 1000.0));
    return;
  end
  #(when - $realtime);
  note($sformatf("resets %b low for %0.1f ns", resets, length));
  drive_resets(resets, 0);
  #(length);
  drive_resets(resets, 1);
  if (resets == RESET_HOST) begin
    host_access(1, REG_TABLE_ADDR, $urandom_range(511), value, 32'hFFFF_FFFF, 1);
    check_register(REG_TABLE_ADDR);
  end else begin
    host_access(0, REG_ID, 0, value, 32'hFFFF_FFFF, 1);
  end
endtask

// resets within block-end walks. The cameras run 256-pixel frames 2.5 us apart, camera 0 first, with 218
// stamp words each, and all stop at the end of one frame. Their walks then run back to back in the
// blanking, about 3.3 us each, from about 0.6 us after the first camera's frame end. In the first round a
// core reset ends just before camera 3's marker. From then on camera 0 runs 10 us later, last, and in the
// second round camera 1 is reset in its own walk, cameras 2, 3 and 0 just before their markers, which end
// their frames in the first cycle after, the host between, and cameras 3 and 0 in their own walks. Every
// reset lasts the given length and is followed by a register request in the instant it ends
task automatic walk_resets(real length);
  frame_plan plan;
  realtime period;
  realtime start;
  realtime marker;
  realtime offset [CAMERAS];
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
  offset = '{0.0, 2500.0, 5000.0, 7500.0};
  for (int frame = 0; frame < 7; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_queue[camera].push_back(frame_at(plan, start + frame * period + offset[camera] +
                                             (camera == 0 && frame >= 3 ? 10000.0 : 0.0)));
    end
  end

  // frame first is not processed and first + 1 is, then stops with a core reset in its walks
  mid_frame(first);
  enable_cameras(4'hF);
  mid_frame(first + 1);
  check_status();
  enable_cameras(4'h0);
  reset_until_marker(3, length, RESET_CORE);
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
  reset_at(marker + 1200, length, 6'b00_0010);
  reset_until_marker(2, length, 6'b00_0100, 1);
  reset_until_marker(3, length, 6'b00_1000, 1);
  reset_at(marker + 5800, length, RESET_HOST);
  reset_until_marker(0, length, 6'b00_0001, 1);
  reset_at(marker + 9000, length, 6'b00_1000);
  reset_at(marker + 12000, length, 6'b00_0001);
  wait_queues_empty();
  #(5000);
  check_status();
  check_and_clear_flags();
endtask

// the first pixel of the next frame goes right behind the marker of the current frame, so that the FIFO
// holds it while the loader scans row 0 and the matcher may not take it. Points 0 to 7 assert the camera
// reset at eight offsets within one core cycle, about 1 us after the word was written. Points 8 to 13
// assert it 5 ns before the write, 1 ns after it, and 1 ns after each of the next four core clock edges,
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
      #(1000.0);
      @(posedge core_clk);
      #(0.4 + 1.6 * point);
    end else begin
      repeat (point - 9) @(posedge core_clk);
      #(1.0);
    end
  end
  note($sformatf("camera %0d reset at point %0d behind its marker", camera, point));
  drive_resets(6'(1 << camera), 0);
  #(RESET_LENGTH);
  drive_resets(6'(1 << camera), 1);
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
