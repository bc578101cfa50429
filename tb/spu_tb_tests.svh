longint core_cycles;

always @(posedge core_clk) begin
  core_cycles++;
end

// between two tests of one run every packet is collected and the bench's own settings return to their
// defaults; the next test's power-up then resets the design, which keeps only its memories
task automatic next_scenario();
  stamp_stall = 0;
  guide_stall = 0;
  expect_all_sent(200us);
  check_fifo_flags();
  fifo_flags_open = 0;
  stamp_ready_percent = 100;
  guide_ready_percent = 100;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    ignore_camera[0][camera] = 0;
    ignore_camera[1][camera] = 0;
    frames_started[camera] = 0;
    frames_done[camera] = 0;
    progress[camera] = 0;
  end
  programmed.delete();
  camera_period = '{80.0, 80.0, 80.0, 80.0};
  scenario_start = $realtime;
endtask

// one-pixel frames: the first gives each ingest its frame marker, the second samples the enables
task automatic tiny_frame(logic [3:0] cameras = 4'hF);
  frame_plan plan;
  plan = new(1, 1);
  plan.slot = SLOT + 1;
  plan.blank = 0;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (cameras[camera]) begin
      frame_queue[camera].push_back(plan.copy());
    end
  end
endtask

// real frames start after both one-pixel frames, and the first of them is processed
function automatic realtime first_start();
  return $realtime + 2 * (SLOT + 1) * 81.0 + 1000;
endfunction

// a delay set for 13.333 ns, kept in core cycles at any core period
function automatic real core_time(real delay);
  return delay * (core_period / 13.333);
endfunction

// number of each camera's first frame after its enabling frame
int first_frame [CAMERAS];

// One-pixel frames after the enable. A frame end within the clear of the sum words after the core reset
// takes the enables as clear, so frames are added until one ends after the clear. A frame that would end
// in the window where the model cannot judge it waits until the clear is over.
task automatic enabling_frames(logic [3:0] cameras = 4'hF);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (cameras[camera]) begin
      real period;
      realtime earliest;
      bit enabling;
      period = camera_period[camera];
      earliest = $realtime + (queued_clocks(camera) + 0.5) * period;
      enabling = 0;
      while (!enabling) begin
        frame_plan plan;
        plan = new(1, 1);
        plan.slot = SLOT + 1;
        plan.blank = 0;
        if (earliest > model.sweep_end) begin
          enabling = 1;
        end else if (earliest + 9 * period >= model.sweep_first) begin
          plan.start = model.sweep_end + period;
          enabling = 1;
        end
        frame_queue[camera].push_back(plan);
        earliest += plan.clocks() * period + period;
      end
      first_frame[camera] = frames_started[camera] + frame_queue[camera].size() + 1;
    end
  end
endtask

task automatic setup_block(int width, int height, int cadence);
  set_geometry(width, height);
  write_register(REG_CADENCE, cadence);
  write_register(REG_APID, {5'h0, 11'h2A5, 5'h0, 11'h155});
endtask

task automatic check_status();
  check_register(REG_STATUS);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    check_register(REG_CAMERA + camera);
  end
endtask

task automatic check_and_clear_flags();
  check_register(REG_FLAGS);
  write_register(REG_FLAGS, 32'hFFFF_FFFF);
  check_register(REG_FLAGS);
endtask

// parity errors at random pixels that carry no marker, in rows 2 and later, so that they come after the
// host has read the flags in row 1
function automatic void add_parity_errors(frame_plan plan, int count);
  for (int index = 0; index < count; index++) begin
    int row;
    int column;
    row = $urandom_range(plan.rows - 1, 2);
    column = $urandom_range(plan.width - 2);
    plan.parity_flip[row * ROW_KEY + column] = 1;
  end
endfunction

function automatic frame_plan frame_at(frame_plan plan, realtime start);
  frame_plan copy;
  copy = plan.copy();
  copy.start = start;
  return copy;
endfunction

// workload: four-row frames of 240 pixels on every camera with one-block cadences, host traffic in every
// frame, table rewrites while the cameras stream, and the send-pending cases on entries 5 and 7. A row
// holds at most six windows, two under the smallest ROW_WINDOWS, because a rewritten entry may still be
// counted on a row that the loader had already filled
task automatic program_workload_layout(int camera);
  int entry;
  int words;
  int pixels;
  entry = 16 + camera * 16;
  words = camera * 200;
  pixels = camera * 64;

  // stamps, one over the frame's last pixel and one of odd binned width
  write_entry(entry + 0, stamp_word0(camera, 0, 0, 2), stamp_word1(words + 0, 8, 10));
  write_entry(entry + 1, stamp_word0(camera, 1, 2, 2), stamp_word1(words + 16, 9, 40));
  write_entry(entry + 2, stamp_word0(camera, 0, 0, 1), stamp_word1(words + 26, 1, 0));
  write_entry(entry + 3, stamp_word0(camera, 1, 2, 2), stamp_word1(words + 27, 8, 232));
  write_entry(entry + 4, stamp_word0(camera, 1, 0, 2), stamp_word1(words + 35, 16, 100));
  write_entry(entry + 5, stamp_word0(camera, 0, 1, 2), stamp_word1(words + 51, 8, 14));
  write_entry(entry + 9, stamp_word0(camera, 0, 0, 1), stamp_word1(words + 67, 2, 62));

  // guide windows, one overlapping another and one over a stamp
  write_entry(entry + 6, guide_word0(camera, 0, 2), guide_word1(pixels + 0, 6, 60));
  write_entry(entry + 7, guide_word0(camera, 2, 2), guide_word1(pixels + 12, 8, 200));
  write_entry(entry + 8, guide_word0(camera, 1, 1), guide_word1(pixels + 28, 4, 63));

  // the two that move
  write_entry(entry + 10, stamp_word0(camera, 0, 0, 2), stamp_word1(words + 150, 5, 160));
  write_entry(entry + 11, guide_word0(camera, 2, 2), guide_word1(pixels + 56, 4, 220));
endtask

// entries 10 and 11 of a camera move inside their own rows, columns and words
task automatic move_windows(int camera);
  int entry;
  int height;
  int width;
  bit binned;
  int per_row;
  entry = 16 + camera * 16 + 10;
  if (!model.pending[entry]) begin
    height = $urandom_range(2, 1);
    width = $urandom_range(10, 1);
    binned = $urandom_range(1);
    per_row = binned ? (width + 1) / 2 : width;
    write_entry(entry, stamp_word0(camera, binned, $urandom_range(2 - height), height),
                stamp_word1(camera * 200 + 150 + $urandom_range(49 - height * per_row), width,
                            $urandom_range(190 - width, 150)));
    check_register(REG_STATUS);
  end
  entry = 16 + camera * 16 + 11;
  if (!model.pending[entry]) begin
    height = $urandom_range(2, 1);
    width = $urandom_range(4, 1);
    write_entry(entry, guide_word0(camera, 2 + $urandom_range(2 - height), height),
                guide_word1(camera * 64 + 56, width, $urandom_range(230 - width, 215)));
    check_register(REG_STATUS);
  end
endtask

task automatic test_workload();
  frame_plan plan;
  realtime period;
  realtime start;
  int frames;
  camera_period = '{80.0, 80.4, 79.6, 80.2};
  frames = 21;
  run_limit = 4ms;
  power_up();
  tiny_frame();
  setup_block(240, 4, 1);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    program_workload_layout(camera);
  end
  write_entry(7, stamp_word0(1, 0, 3, 1), stamp_word1(820, 4, 192));
  stamp_ready_percent = 75;
  guide_ready_percent = 75;

  // frame 3 runs with the windows in place but nothing enabled, so nothing may leave
  tiny_frame();
  plan = new(4, 240);
  plan.gap_percent = 4;
  period = frame_period(plan);
  start = first_start();
  for (int frame = 0; frame < frames; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_plan copy;
      copy = frame_at(plan, start + frame * period);
      add_parity_errors(copy, 1);
      frame_queue[camera].push_back(copy);
    end
  end
  mid_frame(3);
  check_status();
  enable_cameras(4'hF);

  // frames 4 to 13 are the first cadence and 14 to 23 the second
  for (int frame = 4; frame <= frames + 2; frame++) begin
    mid_frame(frame);
    check_status();
    if (frame % 3 == 0) begin
      check_and_clear_flags();
    end
    if (frame % 4 == 1 && (frame < 12 || frame > 16)) begin
      move_windows($urandom_range(3));
    end

    // entry 5 written mid-cadence sends nothing until the next cadence ends
    if (frame == 8) begin
      write_entry(5, stamp_word0(0, 1, 3, 1), stamp_word1(800, 6, 192));
      check_register(REG_STATUS);
    end

    // the east port stalls over the first cadence end; entry 7 is rewritten while its packet waits
    if (frame == 13) begin
      wait_row(0, 13, 3);
      stamp_stall = 1;
    end
    if (frame == 14) begin
      if (!model.pending[7]) begin
        fail("entry 7 should be waiting to be sent");
      end
      write_entry(7, stamp_word0(1, 0, 3, 1), stamp_word1(820, 2, 2));
      check_register(REG_STATUS);
      check_register(REG_TABLE_ADDR);
      write_register(REG_TABLE_ADDR, 14);
      check_register(REG_TABLE_DATA);
      check_register(REG_TABLE_DATA);
    end
    if (frame == 15) begin
      stamp_stall = 0;
      write_register(REG_STATUS, 0);
      check_register(REG_STATUS);
      write_register(REG_STATUS, 1);
      check_register(REG_STATUS);
    end

    // short stalls of both streams
    if (frame >= 17) begin
      repeat (4) begin
        stamp_stall = $urandom_range(1);
        guide_stall = $urandom_range(1);
        #(core_time($urandom_range(3000, 500)));
      end
      stamp_stall = 0;
      guide_stall = 0;
    end
  end
  wait_queues_empty();
endtask

// the core clock's period as simulated, which the rounding of its half can set apart from core_period
task automatic simulated_core_period(output real period);
  realtime rise;
  @(posedge core_clk);
  rise = $realtime;
  @(posedge core_clk);
  period = $realtime - rise;
endtask

// the low half before the rising edge at rise_at is stretched to fit, and the clock runs at period from there
task automatic move_camera_clock(int camera, real period, realtime rise_at);
  realtime rise;
  realtime high;
  @(posedge cam_clk[camera]);
  rise = $realtime;
  @(negedge cam_clk[camera]);
  high = $realtime - rise;
  @(posedge cam_clk[camera]);
  #(0.5);
  camera_period[camera] = 2.0 * (rise_at - ($realtime - 0.5 + high));
  @(negedge cam_clk[camera]);
  #(0.5);
  camera_period[camera] = period;
endtask

// camera clocks moved to one period, with their rising edges at the given offsets from a base time 0.3
// core periods after a core_clk edge
task automatic move_camera_clocks(real period, real offsets [CAMERAS]);
  real core_edge_period;
  real slowest;
  realtime base;

  // a camera that still drives the blanking of its last frame would present its next frame an edge late
  for (int camera = 0; camera < CAMERAS; camera++) begin
    while (cycle_queue[camera].size() > 0) begin
      @(negedge cam_clk[camera]);
    end
  end

  slowest = 0;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (camera_period[camera] > slowest) begin
      slowest = camera_period[camera];
    end
  end
  simulated_core_period(core_edge_period);
  base = $realtime + ($ceil((2.5 * slowest + 5.0) / core_edge_period) + 0.3) * core_edge_period;
  fork
    move_camera_clock(0, period, base + offsets[0]);
    move_camera_clock(1, period, base + offsets[1]);
    move_camera_clock(2, period, base + offsets[2]);
    move_camera_clock(3, period, base + offsets[3]);
  join
endtask

// Core cycles from the present camera edge, which presents the timed words, to the first guide packet after
// it, and that packet's camera (-1 if none came). The guide stream must be idle at the edge.
task automatic time_guide_packet(output int cycles, output int camera);
  longint edge_cycle;
  int words;
  int waited;
  edge_cycle = core_cycles;
  camera = -1;
  if (guide_valid || guide_words.size() > 0) begin
    fail("the guide stream is busy at the timed camera edge");
  end
  while (!guide_valid && core_cycles - edge_cycle < 20000) begin
    @(negedge core_clk);
  end
  cycles = int'(core_cycles - edge_cycle);
  words = 0;
  waited = 0;
  while (guide_valid && words < 2 && waited < 100) begin
    @(posedge core_clk);
    waited++;
    if (guide_valid && guide_ready) begin
      words++;
      if (words == 2) begin
        camera = int'(guide_data[3:2]);
      end
    end
  end
endtask

// throughput: a window over what the cameras offer, a flood, and the take of the core timed at the ports
//
// Window. Every camera runs at 3.006 core periods (40.08 ns at 13.333 ns) with 385 pixels in each 512-clock
// line, so the four together offer 1540 pixels in 1539 core cycles. Each line opens with a burst of 24
// pixels and the rest is spread evenly. Over rows 4 to 11 the pixels offered are counted against core
// cycles, and no FIFO may overflow. This bounds the core's rate from below only to within the 128 words of
// the four FIFOs, about 1%.
//
// Take. The ports show a take only through the guide packet that follows a frame end, at a latency that the
// bench does not know. The camera clocks are put in phase at exactly three core periods, so that every
// camera edge lies at the same point of a core cycle, and a 64 x 3 frame ends with 104 pixels of every
// camera back to back. The four FIFOs then hold words from the first of those pixels to the frame markers,
// and the core must take them one a cycle, 412 words after the first in 412 cycles. The burst is timed from
// the camera edge of its first pixels to the first guide packet, and so is a frame before it whose marker
// pixels reach an idle core alone. Both timings contain the same input and guide latencies, which cancel in
// their difference.
task automatic test_throughput();
  frame_plan plan;
  frame_plan flood;
  realtime period;
  realtime start;
  longint offered_before;
  longint offered_after;
  longint cycles_before;
  longint cycles_after;
  longint rate;
  logic [31:0] flags_value;
  real phases [CAMERAS];
  real offsets [CAMERAS];
  real core_edge_period;
  frame_plan calibration;
  frame_plan lead;
  frame_plan burst;
  int frame;
  int burst_pixels;
  int taken;
  int calibration_cycles;
  int calibration_camera;
  int burst_cycles;
  int burst_camera;
  int cycles;

  // clocks set one element at a time, because Verilator 5.046 fills an assignment pattern whose first
  // element is a constant and whose others are function calls with zeros
  phases = '{0.0, 9.7, 21.1, 30.4};
  for (int camera = 0; camera < CAMERAS; camera++) begin
    camera_period[camera] = core_time(40.08);
    camera_phase[camera] = core_time(phases[camera]);
  end
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(385, 12, 1);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    write_entry(camera * 4 + 0, stamp_word0(camera, 0, 2, 6), stamp_word1(camera * 128, 12, 30 + camera));
    write_entry(camera * 4 + 1, stamp_word0(camera, 1, 6, 6), stamp_word1(camera * 128 + 72, 16, 300));
    write_entry(camera * 4 + 2, guide_word0(camera, 5, 6), guide_word1(camera * 64, 10, 200 + 7 * camera));
  end
  enable_cameras(4'hF);

  enabling_frames();
  stamp_ready_percent = 90;
  guide_ready_percent = 90;

  plan = new(12, 385);
  plan.slot = 512;
  plan.burst = 24;
  plan.even_gaps = 1;
  period = frame_period(plan);
  start = first_start();
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(frame_at(plan, start));
  end

  wait_row(0, first_frame[0], 4);
  offered_before = offered[0] + offered[1] + offered[2] + offered[3];
  cycles_before = core_cycles;
  wait_frames_done(0, first_frame[0]);
  offered_after = offered[0] + offered[1] + offered[2] + offered[3];
  cycles_after = core_cycles;
  #(core_time(3000));
  read_register(REG_FLAGS, flags_value);
  rate = (1000 * (offered_after - offered_before)) / (cycles_after - cycles_before);
  $display("throughput window: %0d pixels offered in %0d core cycles", offered_after - offered_before,
           cycles_after - cycles_before);
  if (flags_value[FLAG_FIFO_OVERFLOW] || flags_value[8 + FLAG_FIFO_OVERFLOW] ||
      flags_value[16 + FLAG_FIFO_OVERFLOW] || flags_value[24 + FLAG_FIFO_OVERFLOW]) begin
    fail($sformatf("a camera FIFO overflowed in the throughput window (FLAGS %h)", flags_value));
  end else begin
    $display("throughput window: %0d pixels offered per 1000 core cycles", rate);
  end
  check_and_clear_flags();
  wait_queues_empty();
  expect_all_sent(100us);

  // with every camera sending back to back the FIFOs must overflow and say so
  fifo_flags_open = 1;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    ignore_camera[0][camera] = 1;
    ignore_camera[1][camera] = 1;
  end
  flood = plan.copy();
  flood.burst = 385;
  flood.rows = 2;
  start = $realtime + 1000;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(frame_at(flood, start));
  end
  wait_frames_done(0, first_frame[0] + 1);
  #(core_time(3000));
  read_register(REG_FLAGS, flags_value);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (!flags_value[8 * camera + FLAG_FIFO_OVERFLOW]) begin
      fail($sformatf("camera %0d flooded its FIFO but FLAGS reads %h", camera, flags_value));
    end
  end

  // take of the core
  wait_queues_empty();
  expect_all_sent(100us);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    ignore_camera[0][camera] = 0;
    ignore_camera[1][camera] = 0;
  end
  write_register(REG_FLAGS, 32'hFFFF_FFFF);
  check_register(REG_FLAGS);
  fifo_flags_open = 0;
  stamp_ready_percent = 100;
  guide_ready_percent = 100;
  set_geometry(64, 3);
  simulated_core_period(core_edge_period);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    offsets[camera] = 0.0;
  end
  move_camera_clocks(3.0 * core_edge_period, offsets);

  // calibration frame, one pixel every eight clocks; then the burst frame, whose last 40 pixels of row 1
  // and whole row 2 come back to back, one idle clock after the sparse pixels before them
  calibration = new(3, 64);
  calibration.slot = 512;
  calibration.even_gaps = 1;
  lead = new(2, 64);
  lead.slot = 512;
  lead.even_gaps = 1;
  lead.blank = 0;
  lead.frame_marker = 0;
  lead.length[1] = 24;
  lead.line_drop[1] = 0;
  burst = new(2, 64);
  burst.slot = 0;
  burst.blank = 0;
  burst.length[0] = 40;
  burst_pixels = 40 + 64;
  taken = CAMERAS * (burst_pixels - 1);
  frame = frames_started[0] + 1;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(calibration.copy());
    frame_queue[camera].push_back(lead.copy());
    frame_queue[camera].push_back(burst.copy());
  end

  wait_row(0, frame, 2);
  do begin
    @(posedge cam_clk[0]);
  end while (!cam_valid[0] || !cam_frame[0]);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (!cam_valid[camera] || !cam_frame[camera]) begin
      fail($sformatf("camera %0d does not present its calibration marker at camera 0's edge", camera));
    end
  end
  time_guide_packet(calibration_cycles, calibration_camera);

  wait_row(0, frame + 2, 0);
  @(posedge cam_clk[0]);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (!cam_valid[camera]) begin
      fail($sformatf("camera %0d does not present its first burst pixel at camera 0's edge", camera));
    end
  end
  time_guide_packet(burst_cycles, burst_camera);

  cycles = burst_cycles - calibration_cycles;
  if (calibration_camera < 0 || burst_camera < 0) begin
    fail("no guide packet followed the timed frame ends, so the take was not measured");
  end else if (burst_camera != calibration_camera) begin
    fail($sformatf("the timed frame ends gave their first guide packets on cameras %0d and %0d, so the take was not measured",
                   calibration_camera, burst_camera));
  end else if (cycles < taken) begin
    fail($sformatf("take measurement of %0d words in %0d core cycles: the two timings do not share their latencies",
                   taken, cycles));
  end else begin
    $display("take of the core: %0d words after the first in %0d core cycles (%0d and %0d cycles to camera %0d's guide packet)",
             taken, cycles, burst_cycles, calibration_cycles, burst_camera);
    $display("FIGURE pixels_per_kcycle %0d", (1000 * taken) / cycles);
    if (cycles > taken) begin
      fail($sformatf("the core took %0d words in %0d cycles while every FIFO held words", taken, cycles));
    end
  end

  wait_queues_empty();
  read_register(REG_FLAGS, flags_value);
  if (flags_value[FLAG_FIFO_OVERFLOW] || flags_value[8 + FLAG_FIFO_OVERFLOW] ||
      flags_value[16 + FLAG_FIFO_OVERFLOW] || flags_value[24 + FLAG_FIFO_OVERFLOW]) begin
    fail($sformatf("a camera FIFO overflowed in the take measurement (FLAGS %h)", flags_value));
  end
  check_register(REG_FLAGS);

  // clocks as the window left them
  for (int camera = 0; camera < CAMERAS; camera++) begin
    offsets[camera] = core_time(phases[camera]);
  end
  move_camera_clocks(core_time(40.08), offsets);
endtask

// accumulation: two-block cadences on three-row frames, one case per camera
task automatic test_accumulate();
  frame_plan plan;
  realtime period;
  realtime start;
  int frames;
  int overflow_entries;
  run_limit = 3ms;
  power_up();
  tiny_frame();
  setup_block(64, 3, 2);
  overflow_entries = row_windows + 2;

  // camera 0: parity errors at first and last samples, and a stamp on the frame's last pixels
  write_entry(0, stamp_word0(0, 0, 0, 2), stamp_word1(0, 4, 4));
  write_entry(1, stamp_word0(0, 1, 1, 2), stamp_word1(16, 6, 10));
  write_entry(2, stamp_word0(0, 0, 1, 2), stamp_word1(24, 4, 60));
  write_entry(3, guide_word0(0, 0, 3), guide_word1(0, 8, 20));
  write_entry(4, stamp_word0(0, 0, 0, 1), stamp_word1(40, 2, 24));

  // camera 1: a short line in exposure 4, and a word with only two valid samples
  write_entry(16, stamp_word0(1, 0, 0, 3), stamp_word1(100, 8, 8));
  write_entry(17, stamp_word0(1, 0, 1, 1), stamp_word1(140, 1, 30));
  write_entry(18, guide_word0(1, 0, 3), guide_word1(32, 8, 40));

  // camera 2: binned stamps at full scale, one of odd width
  write_entry(32, stamp_word0(2, 1, 0, 2), stamp_word1(200, 8, 0));
  write_entry(33, stamp_word0(2, 1, 1, 2), stamp_word1(220, 5, 20));
  write_entry(34, stamp_word0(2, 0, 0, 3), stamp_word1(240, 4, 40));

  // camera 3: row 2 over the window limit, and two overlapping stamps
  for (int index = 0; index < overflow_entries; index++) begin
    write_entry(64 + index, stamp_word0(3, 0, 2, 1), stamp_word1(300 + index, 1, index));
  end
  write_entry(100, stamp_word0(3, 0, 0, 2), stamp_word1(340, 6, 30));
  write_entry(101, stamp_word0(3, 0, 0, 2), stamp_word1(360, 6, 33));
  write_entry(102, guide_word0(3, 0, 3), guide_word1(64, 4, 50));
  enable_cameras(4'hF);
  enabling_frames();
  stamp_ready_percent = 60;
  guide_ready_percent = 80;

  plan = new(3, 64);
  period = frame_period(plan);
  start = first_start();
  frames = 20;
  for (int frame = 0; frame < frames; frame++) begin
    int block;
    int exposure;
    block = frame / 10;
    exposure = frame % 10;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_plan copy;
      copy = frame_at(plan, start + frame * period);
      case (camera)
        0: begin
          if (exposure == 0 && block == 0) begin
            copy.parity_flip[0 * ROW_KEY + 5] = 1;
            copy.parity_flip[1 * ROW_KEY + 10] = 1;
          end
          if (exposure == 9 && block == 1) begin
            copy.parity_flip[1 * ROW_KEY + 6] = 1;
            copy.parity_flip[2 * ROW_KEY + 13] = 1;
            copy.parity_flip[2 * ROW_KEY + 62] = 1;
          end
        end
        1: begin
          if (exposure == 4 && block == 0) begin
            copy.length[1] = 40;
          end
          if (block == 1 && exposure >= 2) begin
            copy.parity_flip[1 * ROW_KEY + 30] = 1;
          end
        end
        2: begin
          for (int row = 0; row < 3; row++) begin
            for (int column = 0; column < 25; column++) begin
              copy.value[row * ROW_KEY + column] = 16'hFFFF;
            end
          end
        end
        default: ;
      endcase
      frame_queue[camera].push_back(copy);
    end
  end

  for (int frame = 3; frame < frames + 3; frame++) begin
    mid_frame(frame);
    check_status();
    if (frame % 4 == 0) begin
      check_and_clear_flags();
    end
  end
  wait_queues_empty();
  check_and_clear_flags();
endtask

// loader: rows full of windows, minimum blanking, and the four frame ends in one camera clock
task automatic test_loader();
  frame_plan plan;
  frame_plan shifted;
  int entry;
  int guides;
  camera_phase = '{0.0, 0.0, 0.0, 0.0};
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(256, 4, 1);

  entry = 1;
  guides = 0;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    for (int slot = 0; slot < row_windows; slot++) begin
      if (slot % 2 == 1 && guides < 32) begin
        write_entry(entry, guide_word0(camera, 0, 2), guide_word1(guides * 4, 2, slot * 16));
        guides++;
      end else begin
        write_entry(entry, stamp_word0(camera, slot % 4 == 2, 0, 2), stamp_word1(entry * 8, 4, slot * 16 + 2));
      end
      entry++;
    end
  end
  for (int slot = 0; slot < row_windows; slot++) begin
    if (slot % 2 == 0 && guides < 48) begin
      write_entry(entry, guide_word0(3, 2, 2), guide_word1(guides * 4, 2, slot * 16 + 5));
      guides++;
    end else begin
      write_entry(entry, stamp_word0(3, slot % 3 == 1, 2, 2), stamp_word1(entry * 8, 4, slot * 16 + 7));
    end
    entry++;
  end
  enable_cameras(4'hF);
  enabling_frames();
  stamp_ready_percent = 80;
  guide_ready_percent = 80;

  // back-to-back lines of 256 pixels with exactly one empty line between frames
  plan = new(4, 256);
  plan.gap_percent = 0;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(frame_at(plan, first_start()));
  end
  for (int frame = 0; frame < 3; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_queue[camera].push_back(plan.copy());
    end
  end

  // camera 3 then runs two lines behind, so its line ends meet the frame ends of the others; ten
  // processed frames make one cadence, so the stamps on rows 0 and 1 are sent too
  shifted = plan.copy();
  shifted.blank = 3;
  frame_queue[3].push_back(shifted);
  for (int frame = 0; frame < 6; frame++) begin
    for (int camera = 0; camera < 3; camera++) begin
      frame_queue[camera].push_back(plan.copy());
    end
    if (frame < 5) begin
      frame_queue[3].push_back(plan.copy());
    end
  end

  // disabled words written over entries 128 to 255 while the loader scans them, so that some writes
  // meet a loader read of the same address; the ports cannot show which ones did
  while (frames_done[0] < 12) begin
    write_register(REG_TABLE_ADDR, 256);
    for (int index = 0; index < 256 && frames_done[0] < 12; index++) begin
      write_register(REG_TABLE_DATA, {1'b0, 2'($urandom_range(3)), 5'h0, 24'($urandom)});
    end
  end
  wait_queues_empty();
  check_and_clear_flags();
endtask

// marker errors, one kind a frame on each camera, with the longest cadence
task automatic test_markers();
  frame_plan plan;
  realtime period;
  realtime start;
  int frames;
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(64, 4, 3640);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    write_entry(camera * 4, guide_word0(camera, 0, 4), guide_word1(camera * 64, 8, 10));
    write_entry(camera * 4 + 1, stamp_word0(camera, 0, 0, 4), stamp_word1(camera * 64, 8, 30));
  end
  enable_cameras(4'hF);
  enabling_frames();
  stamp_ready_percent = 70;
  guide_ready_percent = 70;

  plan = new(4, 64);
  plan.gap_percent = 15;
  period = frame_period(plan) + SLOT * 81.0;
  start = first_start();
  frames = 8;
  for (int frame = 0; frame < frames; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_plan copy;
      copy = frame_at(plan, start + frame * period);
      case ({camera[1:0], frame[3:0]})
        {2'd0, 4'd1}: copy.line_drop[1] = 0;
        {2'd0, 4'd3}: copy.line_drop[2] = 1;
        {2'd1, 4'd1}: copy.line_extra[1 * ROW_KEY + 20] = 1;
        {2'd1, 4'd3}: copy.length[2] = 50;
        {2'd2, 4'd1}: copy.length[1] = 70;
        {2'd2, 4'd3}: copy.rows = 3;
        {2'd3, 4'd1}: copy.rows = 5;
        {2'd3, 4'd3}: copy.parity_flip[1 * ROW_KEY + 63] = 1;
        {2'd3, 4'd5}: copy.parity_flip[3 * ROW_KEY + 63] = 1;
        default: ;
      endcase
      frame_queue[camera].push_back(copy);
    end
  end

  for (int frame = 3; frame < frames + 3; frame++) begin
    mid_frame(frame);
    check_status();
    check_and_clear_flags();

    // a guide window moved mid-cadence sends again from the next frame
    if (frame == 8) begin
      write_entry(0, guide_word0(0, 1, 2), guide_word1(16, 8, 40));
    end
  end
  wait_queues_empty();
endtask

// resets: each alone in mid-traffic at several phases, then all together
task automatic pulse_camera_reset(int camera, real offset);
  @(posedge cam_clk[camera]);
  #(offset);
  cam_rst_n[camera] = 0;
  #(320);
  cam_rst_n[camera] = 1;
endtask

task automatic pulse_host_reset(real offset);
  @(posedge host_clk);
  #(offset);
  host_rst_n = 0;
  #(320);
  host_rst_n = 1;
endtask

task automatic reprogram_after_core_reset(int skipped = -1);
  rewrite_programmed(skipped);
  setup_block(64, 4, 1);
  enable_cameras(4'hF);
endtask

// released one nanosecond after the camera clock edge that samples the marker
task automatic reset_over_marker(int camera);
  cam_rst_n[camera] = 0;
  wait (cam_valid[camera] && cam_frame[camera]);
  @(posedge cam_clk[camera]);
  #(1.0);
  cam_rst_n[camera] = 1;
endtask

// a read of ID raised in the same instant as a reset ends, so the first host clock after it sees it
task automatic read_at_release();
  @(negedge host_clk);
  core_rst_n = 1;
  host_rst_n = 1;
  reg_write = 0;
  reg_addr = REG_ID;
  reg_req = 1;
  wait (reg_ack);
  if (reg_rdata != ID_VALUE) begin
    fail($sformatf("read in the first host cycle after a reset returned %h", reg_rdata));
  end
  @(negedge host_clk);
  reg_req = 0;
  wait (!reg_ack);
endtask

task automatic test_resets();
  frame_plan plan;
  realtime period;
  realtime start;
  int frames;
  logic [31:0] value;
  run_limit = 3ms;
  power_up();
  tiny_frame();
  setup_block(64, 4, 1);

  // windows on rows 0, 2 and 3; the resets fall in row 1, which no window covers
  for (int camera = 0; camera < CAMERAS; camera++) begin
    write_entry(camera * 4 + 0, guide_word0(camera, 0, 1), guide_word1(camera * 64, 8, 8));
    write_entry(camera * 4 + 1, guide_word0(camera, 2, 2), guide_word1(camera * 64 + 16, 8, 8));
    write_entry(camera * 4 + 2, stamp_word0(camera, 0, 0, 1), stamp_word1(camera * 64, 4, 30));
    write_entry(camera * 4 + 3, stamp_word0(camera, 1, 2, 2), stamp_word1(camera * 64 + 8, 6, 40));
  end
  enable_cameras(4'hF);
  enabling_frames();
  stamp_ready_percent = 70;
  guide_ready_percent = 70;

  plan = new(4, 64);
  period = frame_period(plan);
  start = first_start();
  frames = 17;
  for (int frame = 0; frame < frames; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_queue[camera].push_back(frame_at(plan, start + frame * period));
    end
  end

  // camera resets alone in frames 4 and 5, at eight phases of a camera clock
  for (int frame = 4; frame <= 5; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      wait_row(camera, frame, 1);
      #(2000 + 3000 * camera);
      pulse_camera_reset(camera, 3.0 + 10.0 * ((frame - 4) * 4 + camera));
    end
  end
  mid_frame(6);
  check_status();

  // a camera reset in the blanking makes the ingest drop the next frame whole, a cut exposure
  wait_frames_done(2, 6);
  #(5000);
  pulse_camera_reset(2, 17.0);

  // a frame marker in the first camera clock after a camera reset; the reset cuts row 3
  wait_row(1, 8, 3);
  @(negedge cam_clk[1]);
  cam_rst_n[1] = 0;
  wait (cam_valid[1] && cam_frame[1]);
  #(1.0);
  cam_rst_n[1] = 1;

  // host resets alone: idle, during a request held through the reset, and before a request at its end
  mid_frame(9);
  pulse_host_reset(4.0);
  check_status();
  read_register(REG_CONTROL, value);
  fork
    write_register(REG_CONTROL, value);
    begin
      repeat (3) @(posedge host_clk);
      pulse_host_reset(9.0);
    end
  join
  check_register(REG_CONTROL);
  @(posedge host_clk);
  #(2.0);
  host_rst_n = 0;
  #(320);
  read_at_release();
  check_status();

  // a core reset cuts a register write, which is performed after it; entry 1 is not written again
  wait_row(0, 10, 1);
  #(4000);
  @(posedge core_clk);
  #(1.0);
  fork
    write_register(REG_GEOMETRY, {4'h0, 12'd4, 4'h0, 12'd64});
    begin
      repeat (2) @(posedge host_clk);
      core_rst_n = 0;
      #(320);
      core_rst_n = 1;
    end
  join
  check_register(REG_GEOMETRY);
  reprogram_after_core_reset(1);
  mid_frame(12);
  check_status();

  // a core reset at another phase, with a read in the first host cycle after it
  wait_row(0, 13, 1);
  #(4000);
  @(posedge core_clk);
  #(core_time(5.0));
  core_rst_n = 0;
  #(320);
  read_at_release();
  reprogram_after_core_reset();
  mid_frame(15);
  check_status();

  // every reset together, ended one camera clock before camera 0's frame marker; with CONTROL cleared
  // the ports cannot tell whether that marker was taken
  wait_row(0, 16, 3);
  @(negedge cam_clk[0]);
  core_rst_n = 0;
  host_rst_n = 0;
  cam_rst_n = '{0, 0, 0, 0};
  wait (cam_valid[0] && cam_frame[0]);
  #(1.0);
  cam_rst_n = '{1, 1, 1, 1};
  host_rst_n = 1;
  core_rst_n = 1;
  reprogram_after_core_reset();
  mid_frame(18);
  check_status();
  wait_queues_empty();

  // a frame marker in the last camera clock of a camera reset is not taken: every camera is reset in the
  // blanking over a one-pixel frame, so its next frame is dropped whole and counts as a cut exposure. The
  // wait lets the last frame's marker leave the ingest and FIFO, which the reset would empty
  #(2000);
  start = $realtime + 25000;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_plan tiny;
    tiny = new(1, 1);
    tiny.slot = SLOT + 1;
    tiny.blank = 0;
    tiny.start = start;
    frame_queue[camera].push_back(tiny);
    frame_queue[camera].push_back(frame_at(plan, start + (SLOT + 2) * 81.0 + 1000));
  end
  fork
    reset_over_marker(0);
    reset_over_marker(1);
    reset_over_marker(2);
    reset_over_marker(3);
  join
  mid_frame(21);
  check_status();
  wait_queues_empty();
endtask

// register map, read-back and the W1C flags
task automatic test_registers();
  frame_plan plan;
  realtime period;
  realtime start;
  logic [7:0] unlisted [6];
  run_limit = 1ms;
  power_up();
  for (int address = 0; address <= 16; address++) begin
    check_register(address);
  end
  unlisted = '{8'h11, 8'h1F, 8'h40, 8'h7F, 8'h80, 8'hFF};

  // every RW register with all ones, then random values; ID and read-only bits ignore writes
  for (int round = 0; round < 3; round++) begin
    for (int address = 0; address <= 16; address++) begin
      if (address != REG_STATUS && address != REG_FLAGS && address != REG_TABLE_DATA) begin
        write_register(address, round == 0 ? 32'hFFFF_FFFF : $urandom);
      end
    end
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 32'hFFFF_FFFF);
      check_register(unlisted[index]);
    end
    for (int address = 0; address <= 16; address++) begin
      if (address != REG_TABLE_DATA) begin
        check_register(address);
      end
    end
  end
  write_register(REG_CONTROL, 0);

  // table words wrap from 511 to 0
  write_register(REG_TABLE_ADDR, 510);
  write_register(REG_TABLE_DATA, 32'h1234_5678);
  write_register(REG_TABLE_DATA, 32'h9ABC_DEF0);
  write_register(REG_TABLE_DATA, 32'h0F0F_0F0F);
  check_register(REG_TABLE_ADDR);
  write_register(REG_TABLE_ADDR, 510);
  repeat (3) check_register(REG_TABLE_DATA);
  check_register(REG_TABLE_ADDR);

  // flags from frame errors, cleared one bit at a time
  tiny_frame();
  setup_block(64, 4, 1);
  enable_cameras(4'hF);
  enabling_frames();
  plan = new(4, 64);
  period = frame_period(plan);
  start = first_start();
  for (int frame = 0; frame < 3; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_plan copy;
      copy = frame_at(plan, start + frame * period);
      if (frame == 1) begin
        case (camera)
          0: copy.length[1] = 30;
          1: copy.parity_flip[2 * ROW_KEY + 7] = 1;
          2: copy.rows = 3;
          default: copy.parity_flip[0 * ROW_KEY + 63] = 1;
        endcase
      end
      frame_queue[camera].push_back(copy);
    end
  end
  mid_frame(5);
  check_status();
  check_register(REG_FLAGS);
  write_register(REG_FLAGS, 0);
  check_register(REG_FLAGS);
  write_register(REG_FLAGS, 32'h0000_0001);
  check_register(REG_FLAGS);
  write_register(REG_FLAGS, 32'h0000_2000);
  check_register(REG_FLAGS);
  write_register(REG_FLAGS, 32'hFFFF_FFFF);
  check_register(REG_FLAGS);
  write_register(REG_STATUS, 32'hFFFF_FFFF);
  check_status();
  wait_queues_empty();
endtask

// entries: send-pending and quality flags on entries spread over the table, and binned pairs on camera 0,
// whose clock runs at three core periods so that the core takes the two pixels of a word three cycles apart
task automatic test_entries();
  frame_plan plan;
  realtime period;
  realtime start;
  int frames;
  int stamps [$];
  int guides [$];
  camera_period = '{80.0, 80.0, 80.0, 80.0};
  camera_period[0] = core_time(40.08);
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(64, 2, 1);

  // camera 0: binned words on back-to-back pixels, one stamp of odd width
  write_entry(0, stamp_word0(0, 1, 0, 2), stamp_word1(0, 32, 0));
  write_entry(1, stamp_word0(0, 1, 0, 2), stamp_word1(32, 31, 33));
  write_entry(250, guide_word0(0, 0, 2), guide_word1(0, 8, 40));

  // cameras 1 to 3: stamps that collect quality flags, and guide windows
  write_entry(8, stamp_word0(1, 0, 0, 2), stamp_word1(100, 8, 4));
  write_entry(4, guide_word0(1, 0, 2), guide_word1(32, 8, 20));
  write_entry(222, stamp_word0(1, 1, 0, 2), stamp_word1(120, 10, 40));
  write_entry(93, stamp_word0(2, 0, 0, 2), stamp_word1(200, 8, 8));
  write_entry(47, guide_word0(2, 0, 2), guide_word1(64, 6, 30));
  write_entry(131, stamp_word0(2, 0, 0, 1), stamp_word1(220, 4, 50));
  write_entry(37, stamp_word0(3, 0, 0, 2), stamp_word1(300, 6, 2));
  write_entry(170, guide_word0(3, 0, 2), guide_word1(96, 8, 16));
  write_entry(199, stamp_word0(3, 0, 0, 1), stamp_word1(320, 10, 40));
  write_entry(255, guide_word0(3, 0, 1), guide_word1(128, 4, 60));
  write_entry(254, stamp_word0(3, 0, 1, 1), stamp_word1(340, 6, 26));
  stamps = '{0, 1, 8, 222, 93, 131, 37, 199, 254};
  guides = '{250, 4, 47, 170, 255};
  enable_cameras(4'hF);

  enabling_frames();
  stamp_ready_percent = 100;
  guide_ready_percent = 100;

  // one cadence of ten frames and two more; parity errors in row 0 of every stamp of cameras 1 to 3
  plan = new(2, 64);
  period = frame_period(plan);
  start = first_start();
  frames = 12;
  for (int frame = 0; frame < frames; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_plan copy;
      copy = frame_at(plan, start + frame * period);
      if (camera == 0) begin
        copy.gap_percent = 0;
      end
      if (frame == 2 || frame == 6) begin
        case (camera)
          1: begin
            copy.parity_flip[6] = 1;
            copy.parity_flip[43] = 1;
          end
          2: begin
            copy.parity_flip[9] = 1;
            copy.parity_flip[52] = 1;
          end
          3: begin
            copy.parity_flip[3] = 1;
            copy.parity_flip[45] = 1;
          end
          default: ;
        endcase
      end
      frame_queue[camera].push_back(copy);
    end
  end

  // host work falls in the idle part of row 0, clear of every camera's pixels and frame ends. The wait is
  // in core time, so that it stays about 200 clocks of camera 0 into that camera's frame
  for (int frame = 3; frame < frames + 3; frame++) begin
    wait_row(1, frame, 0);
    #(core_time(8000));
    check_status();
    if (frame == 7 || frame == 11) begin
      check_and_clear_flags();
    end

    // guide entries whose packets have gone take host writes again
    if (frame == 6) begin
      foreach (guides[index]) begin
        if (!model.pending[guides[index]]) begin
          write_entry(guides[index], programmed[guides[index]][63:32], programmed[guides[index]][31:0]);
          check_register(REG_STATUS);
        end
      end
    end

    // the east port stalls over the cadence end, so every stamp stays pending while guide packets go
    if (frame == 12) begin
      stamp_stall = 1;
    end
    if (frame == 13) begin
      foreach (stamps[index]) begin
        if (!model.pending[stamps[index]]) begin
          fail($sformatf("stamp entry %0d should be waiting to be sent", stamps[index]));
        end
        write_entry(stamps[index], programmed[stamps[index]][63:32], 32'h0000_0000);
        check_register(REG_STATUS);
        write_register(REG_STATUS, 1);
      end
      write_register(REG_TABLE_ADDR, 2 * 93);
      check_register(REG_TABLE_DATA);
      check_register(REG_TABLE_DATA);
      stamp_stall = 0;
    end
  end
  wait_queues_empty();
  check_and_clear_flags();
endtask

// guide frames lost behind a stalled north stream. Camera N has two guide windows on row 1 of two-row
// frames, and camera M, with none, runs half a frame later. The first stall holds N's readout of frame 4
// past the end of frame 5, the second holds that of frame 7 past the ends of frames 8 and 9, and M's
// frame end in the second stall finds M's walk queued behind N's. Frame 9 stops at row 0, so that it
// writes no guide pixel into the half that the stalled readout still has to read. From frame 12 the
// other two cameras take the places of N and M, and a third stall makes each of them lose one frame, so
// that every camera's count steps. The swap is made at frame 11's end, clear of the cadence end at
// frame 12
task automatic wait_frame_end(int camera);
  int count;
  count = model.frame_count[camera];
  while (model.frame_count[camera] == count) begin
    @(posedge cam_clk[camera]);
  end
endtask

task automatic check_guide_step(int camera, int step, bit lost);
  if (guide_frame_step[camera] != step || guide_frame_lost[camera] != lost) begin
    fail($sformatf("camera %0d guide frame %0d: count stepped by %0d with lost flag %0d, expected %0d and %0d",
                   camera, guide_frame[camera], guide_frame_step[camera], guide_frame_lost[camera], step, lost));
  end
endtask

task automatic test_guide_lost();
  frame_plan plan;
  realtime period;
  realtime start;
  int rows;
  int guide_camera;
  int other_camera;
  int second_guide_camera;
  int second_other_camera;
  rows = 2;
  run_limit = 2ms;
  guide_camera = 1 + seed % 3;
  other_camera = (guide_camera + 1) % CAMERAS;
  second_guide_camera = (guide_camera + 2) % CAMERAS;
  second_other_camera = (guide_camera + 3) % CAMERAS;
  power_up();
  tiny_frame();
  setup_block(64, rows, 1);
  write_entry(8, guide_word0(guide_camera, 1, 1), guide_word1(0, 6, 8));
  write_entry(9, guide_word0(guide_camera, 1, 1), guide_word1(16, 5, 30));
  write_entry(10, guide_word0(second_guide_camera, 1, 1), guide_word1(32, 6, 12));
  write_entry(11, guide_word0(second_guide_camera, 1, 1), guide_word1(48, 4, 40));
  enable_cameras(4'(1 << guide_camera) | 4'(1 << other_camera));
  enabling_frames();
  guide_ready_percent = 80;

  // frames 3 to 15 of each camera; the second pair runs in step with the first
  plan = new(rows, 64);
  period = frame_period(plan);
  start = first_start();
  for (int frame = 0; frame < 13; frame++) begin
    frame_plan copy;
    copy = frame_at(plan, start + frame * period);
    if (frame == 6) begin
      copy.length[0] = 30;
    end
    frame_queue[guide_camera].push_back(copy);
    frame_queue[other_camera].push_back(frame_at(plan, start + (frame + 0.5) * period));
    frame_queue[second_guide_camera].push_back(frame_at(plan, start + frame * period));
    frame_queue[second_other_camera].push_back(frame_at(plan, start + (frame + 0.5) * period));
  end
  wait_row(guide_camera, 4, 0);
  #(2000);
  check_register(REG_GUIDE_LOST);

  // one frame lost
  wait_row(guide_camera, 4, rows - 1);
  guide_stall = 1;
  wait_frame_end(guide_camera);
  wait_frame_end(guide_camera);
  #(2000);
  guide_stall = 0;
  wait_row(guide_camera, 7, 0);
  #(2000);
  check_register(REG_GUIDE_LOST);
  check_guide_step(guide_camera, 2, 1);

  // two frames lost in a row, and one of camera M
  wait_row(guide_camera, 7, rows - 1);
  guide_stall = 1;
  wait_frame_end(guide_camera);
  wait_frame_end(guide_camera);
  #(2000);
  check_register(REG_GUIDE_LOST);
  wait_frame_end(guide_camera);
  #(2000);
  guide_stall = 0;
  wait_row(guide_camera, 11, 0);
  #(2000);
  check_register(REG_GUIDE_LOST);
  check_guide_step(guide_camera, 3, 1);

  // the register ignores writes, and the next frame carries no flag
  write_register(REG_GUIDE_LOST, 32'hFFFF_FFFF);
  check_register(REG_GUIDE_LOST);
  enable_cameras(4'(1 << second_guide_camera) | 4'(1 << second_other_camera));
  wait_row(guide_camera, 12, 0);
  #(2000);
  check_guide_step(guide_camera, 1, 0);
  check_register(REG_GUIDE_LOST);

  // the second pair from frame 12, with one frame lost each
  wait_row(second_guide_camera, 12, rows - 1);
  guide_stall = 1;
  wait_frame_end(second_guide_camera);
  wait_frame_end(second_guide_camera);
  wait_frame_end(second_other_camera);
  #(2000);
  guide_stall = 0;
  wait_row(second_guide_camera, 15, 0);
  #(2000);
  check_register(REG_GUIDE_LOST);
  check_guide_step(second_guide_camera, 2, 1);
  wait_queues_empty();
endtask

// block ends: 256-pixel two-row frames on four cameras whose clocks run in phase, a one-block cadence and
// 984 stamp words. The stamps on row 1 of each camera lie in both banks. Exposure 9 (frame 12) ends for all
// four cameras at the same camera clock edge: camera 0 cut by a camera reset in row 0, camera 1 by a FIFO
// overflow in row 0, camera 2 stopped by a short line in row 0 and camera 3 by a marker parity error at the
// end of row 0. Guide windows written in frame 7 take row 1 of camera 2 from exposure 5 on and leave its
// entries 120 and 121 out of that row. Entry 5 lies partly under the lower entry 3, and entry 37 partly
// beyond the last column, so those words never get a sample
task automatic write_block_layout();
  write_entry(1, stamp_word0(0, 0, 1, 1), stamp_word1(0, 100, 0));
  write_entry(2, stamp_word0(0, 1, 1, 1), stamp_word1(512, 120, 128));
  write_entry(3, stamp_word0(0, 0, 0, 1), stamp_word1(100, 64, 0));
  write_entry(4, guide_word0(0, 1, 1), guide_word1(0, 8, 0));
  write_entry(5, stamp_word0(0, 0, 0, 1), stamp_word1(944, 40, 40));

  // camera 1 has no window on row 0, where its FIFO overflows at a column that the ports do not show
  write_entry(17, stamp_word0(1, 0, 1, 1), stamp_word1(164, 120, 0));
  write_entry(18, stamp_word0(1, 1, 1, 1), stamp_word1(572, 119, 130));
  write_entry(19, guide_word0(1, 1, 1), guide_word1(16, 8, 10));

  write_entry(33, stamp_word0(2, 0, 1, 1), stamp_word1(284, 64, 0));
  write_entry(34, stamp_word0(2, 0, 1, 1), stamp_word1(632, 64, 64));
  write_entry(35, stamp_word0(2, 0, 0, 1), stamp_word1(412, 30, 0));
  write_entry(36, stamp_word0(2, 0, 0, 1), stamp_word1(744, 40, 40));
  write_entry(37, stamp_word0(2, 0, 0, 1), stamp_word1(932, 12, 250));
  write_entry(120, stamp_word0(2, 0, 0, 2), stamp_word1(348, 32, 128));
  write_entry(121, stamp_word0(2, 0, 0, 2), stamp_word1(696, 24, 192));

  write_entry(49, stamp_word0(3, 0, 1, 1), stamp_word1(784, 100, 0));
  write_entry(50, stamp_word0(3, 0, 1, 1), stamp_word1(449, 63, 100));
  write_entry(53, stamp_word0(3, 1, 1, 1), stamp_word1(892, 80, 170));

  // binned stamps of odd width on row 0 of camera 3 keep every sample
  write_entry(51, stamp_word0(3, 1, 0, 1), stamp_word1(442, 13, 0));
  write_entry(52, stamp_word0(3, 1, 0, 1), stamp_word1(884, 15, 14));
endtask

task automatic test_block_ends();
  frame_plan plan;
  realtime period;
  realtime start;
  int frames;
  camera_phase = '{0.0, 0.0, 0.0, 0.0};
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(256, 2, 1);
  write_block_layout();
  enable_cameras(4'hF);
  enabling_frames();
  stamp_ready_percent = 80;
  guide_ready_percent = 80;

  // frames 3 to 12 are the block
  plan = new(2, 256);
  period = frame_period(plan);
  start = first_start();
  frames = 10;
  for (int frame = 0; frame < frames; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_plan copy;
      copy = frame_at(plan, start + frame * period);

      // camera 1's exposure 9 follows exposure 8 with no blanking and an extra row, so that its marker
      // meets the others' and its row 0 fills the FIFO while the loader still scans that row. Exposure 8
      // ends one camera clock after the others', so that its row-0 scan waits behind at least one other
      // and the FIFO overflows at either grade whatever order the round robin gives the markers
      if (camera == 1 && frame == 8) begin
        copy.blank = 0;
        copy.start += camera_period[1];
      end
      if (frame == 9) begin
        case (camera)
          1: begin
            copy.rows = 3;
            copy.start = start + 8 * period + 2 * SLOT * camera_period[1] + 1000;
            copy.overflow_key = 100;
          end
          2: copy.length[0] = 30;
          3: copy.parity_flip[255] = 1;
          default: ;
        endcase
      end
      frame_queue[camera].push_back(copy);
    end
  end

  for (int frame = 3; frame < frames + 3; frame++) begin
    if (frame == 12) begin
      wait_row(0, frame, 0);
      #(200 * camera_period[0]);
      cam_rst_n[0] = 0;
      #(320);
      cam_rst_n[0] = 1;
    end

    // the model ends camera 0's frame 12 at the reset and the design at its marker, so the counters wait
    mid_frame(frame);
    if (frame != 12) begin
      check_status();
    end
    if (frame % 4 == 1) begin
      check_and_clear_flags();
    end

    // guide windows on row 1 of camera 2 start at the end of frame 7
    if (frame == 7) begin
      for (int index = 0; index < row_windows - 2; index++) begin
        write_entry(40 + index, guide_word0(2, 1, 1), guide_word1(64 + 4 * index, 2, 230 + 2 * index));
      end
    end
  end
  wait_queues_empty();
  #(5000);
  check_status();
  check_and_clear_flags();
endtask

// stops: every camera is disabled in frame 12 and enabled again in frame 14. That ends the one-block
// cadence of cameras 0, 2 and 3, whose exposure 9 runs a row past the height on camera 2 and is a row short
// on camera 3, and cuts camera 1's short. Camera 1 also stops in its exposure 4 (frame 7) and is enabled
// again in frame 9, and all four stop in exposure 2 (frame 17). Every stamp entry has a twin in the other
// bank
task automatic test_disable_at_cadence_end();
  frame_plan plan;
  realtime period;
  realtime start;
  int rows;
  rows = 2;
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(64, rows, 1);
  write_entry(3, stamp_word0(0, 0, 0, 2), stamp_word1(0, 8, 4));
  write_entry(4, guide_word0(0, 1, 1), guide_word1(0, 6, 20));
  write_entry(5, stamp_word0(0, 0, 0, 2), stamp_word1(512, 8, 20));
  write_entry(16, stamp_word0(1, 0, 0, 2), stamp_word1(100, 8, 4));
  write_entry(17, stamp_word0(1, 1, 0, 2), stamp_word1(600, 12, 20));
  write_entry(18, guide_word0(1, 1, 1), guide_word1(16, 6, 40));
  write_entry(32, stamp_word0(2, 0, 0, 2), stamp_word1(200, 8, 4));
  write_entry(33, stamp_word0(2, 0, 0, 2), stamp_word1(700, 8, 20));
  write_entry(48, stamp_word0(3, 0, 0, 2), stamp_word1(300, 8, 4));
  write_entry(49, stamp_word0(3, 1, 0, 2), stamp_word1(800, 9, 20));
  enable_cameras(4'hF);
  enabling_frames();

  // frames 3 to 18; CONTROL is written in the middle of a frame, and its end samples it
  plan = new(rows, 64);
  period = frame_period(plan);
  start = first_start();
  for (int frame = 0; frame < 16; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_plan copy;
      copy = frame_at(plan, start + frame * period);
      if (frame == 9 && camera == 2) begin
        copy.rows = 3;
      end
      if (frame == 9 && camera == 3) begin
        copy.rows = 1;
      end
      frame_queue[camera].push_back(copy);
    end
  end
  for (int frame = 3; frame <= 18; frame++) begin
    mid_frame(frame);
    check_status();
    case (frame)
      7: enable_cameras(4'b1101);
      9: enable_cameras(4'hF);
      12: write_register(REG_CONTROL, 0);
      14: begin
        check_register(REG_STATUS);
        enable_cameras(4'hF);
      end
      17: enable_cameras(4'h0);
      default: ;
    endcase
  end
  wait_queues_empty();
  check_and_clear_flags();
endtask
