localparam int NOTICE_CAMERA = 2;
localparam real TEST_CLOCK_PERIOD = 40.0;

// frame count and frame flags of each guide packet of the camera under test, in order
typedef struct {
  logic [31:0] count;
  logic [3:0] flags;
} guide_header_t;

guide_header_t notice_guides [$];
bit notice_watch;
int notice_word;
bit notice_camera_seen;
logic [3:0] notice_flags;

always @(posedge core_clk) begin
  if (!core_rst_n) begin
    notice_word = 0;
  end else if (armed && guide_valid && guide_ready) begin
    if (notice_word == 1) begin
      notice_camera_seen = int'(guide_data[3:2]) == NOTICE_CAMERA;
      notice_flags = guide_data[7:4];
    end
    if (notice_word == 2 && notice_camera_seen && notice_watch) begin
      notice_guides.push_back('{count: guide_data, flags: notice_flags});
    end
    notice_word = guide_last ? 0 : notice_word + 1;
  end
end

task automatic check_camera_count(int camera, int frames);
  logic [31:0] value;
  logic [31:0] expected;
  expected = {16'(frames / 10), 12'h0, 4'(frames % 10)};
  read_register(REG_CAMERA + camera, value);
  if (value != expected) begin
    fail($sformatf("CAMERA%0d reads %h after %0d frames, expected %h", camera, value, frames, expected));
  end
endtask

task automatic check_overflow_flag(int camera);
  logic [31:0] value;
  read_register(REG_FLAGS, value);
  if (!value[8 * camera + 3]) begin
    fail($sformatf("FLAGS reads %h, expected the FIFO overflow flag of camera %0d", value, camera));
  end
  check_and_clear_flags();
endtask

// a later test of a run can find the camera still sending the blanking of the test before, so the enable
// waits until the one-pixel frame queued before it has ended; the frame after that samples the enable
task automatic enable_one_camera(int camera);
  while (frames_done[camera] == 0) begin
    @(progress_changed);
  end
  enable_cameras(4'(1 << camera));
  enabling_frames(4'(1 << camera));
endtask

// owed notices: camera 2 runs one-row frames of 64 pixels at the least blanking (256 empty camera clocks
// after each marker) with a one-block cadence. Stamp entries on the same words from word 0 make each block
// end's walk long enough that the FIFO fills in the next frame and the markers of that frame and the one
// after it come while the FIFO is full. Both frames are cut and count as exposures, and each gets its guide
// packet with the cut flag. The walk is sized from the core period so that the FIFO has room again about
// midway between the second of those markers and the first pixel of the frame after it, about 62 us after
// the block end at both grades. The fifth frame of each block is followed by five more line times without
// pixels, so that the stamp framer has sent the cadence before the next block end. Without them the next
// block end would overrun the framer, and its walk would take only the entries still pending and end
// within the blanking
task automatic test_owed_notices();
  frame_plan plan;
  logic [31:0] value;
  int camera;
  int frames;
  int words;
  int entries;
  bit cut [int];
  camera = NOTICE_CAMERA;
  frames = 24;
  cut = '{11: 1, 12: 1, 21: 1, 22: 1};
  run_limit = 3ms;
  power_up();
  tiny_frame(4'(1 << camera));
  setup_block(64, 1, 1);

  // entries of 1,024 words and one of whole rows for the rest
  words = int'(768.0 * camera_period[camera] / core_period) - 100;
  entries = 0;
  while (words > 0) begin
    int rows;
    rows = words >= 1024 ? 8 : (words + 127) / 128;
    write_entry(entries, stamp_word0(camera, 0, 0, rows), stamp_word1(0, 128, 40));
    words -= rows * 128;
    entries++;
  end
  write_entry(entries, guide_word0(camera, 0, 1), guide_word1(0, 8, 48));
  enable_one_camera(camera);

  // the model judges a frame end lost at its marker, while the design takes the cut frames' ends only
  // after the walk, so the guide packets are checked here alone
  ignore_camera[1][camera] = 1;
  notice_guides.delete();
  notice_watch = 1;

  // a cut frame has overflowed by column 40 at the latest, left of every window
  plan = new(1, 64);
  plan.slot = 64;
  plan.blank = SLOT / 64;
  plan.gap_percent = 0;
  for (int frame = 1; frame <= frames; frame++) begin
    frame_plan copy;
    copy = frame_at(plan, frame == 1 ? first_start() : 0);
    if (cut.exists(frame)) begin
      copy.overflow_key = 40;
    end
    if (frame % 10 == 5) begin
      copy.blank += 5 * SLOT / 64;
    end
    frame_queue[camera].push_back(copy);
  end

  wait_row(camera, first_frame[camera] + 13, 0);
  #(2000);
  check_camera_count(camera, 13);
  check_status();
  check_overflow_flag(camera);

  wait_queues_empty();
  #(5000);
  check_camera_count(camera, frames);
  check_status();
  check_overflow_flag(camera);
  read_register(REG_GUIDE_LOST, value);
  if (value != 0) begin
    fail($sformatf("GUIDE_LOST reads %h, expected 0", value));
  end

  if (notice_guides.size() != frames) begin
    fail($sformatf("camera %0d sent guide packets for %0d frames, expected %0d", camera, notice_guides.size(),
                   frames));
  end
  foreach (notice_guides[index]) begin
    logic [3:0] expected;
    expected = cut.exists(index + 1) ? 4'b0100 : 4'b0000;
    if (notice_guides[index].count != index || notice_guides[index].flags != expected) begin
      fail($sformatf("guide packet %0d of camera %0d: frame count %0d, flags %b, expected %0d and %b", index,
                     camera, notice_guides[index].count, notice_guides[index].flags, index, expected));
    end
  end
  notice_watch = 0;
endtask

task automatic test_clock_cycles(int cycles);
  repeat (2 * cycles) begin
    #(TEST_CLOCK_PERIOD / 2.0);
    test_clk = !test_clk;
  end
endtask

always @(test_clk) begin
  if (test_clocking) begin
    #(0.1);
    if (core_clk !== test_clk || host_clk !== test_clk || cam_clk[0] !== test_clk || cam_clk[1] !== test_clk ||
        cam_clk[2] !== test_clk || cam_clk[3] !== test_clk) begin
      fail("a clock port does not follow the test clock");
    end
  end
end

// scan reset: scan_mode and scan_en high and every clock port on one 25 MHz test clock, with camera 1's
// reset asserted and released within one high half of the test clock. The block then leaves scan test
// under a full reset, and camera 1 sends guide packets again. The camera clocks keep no phases after the
// test, so it ends its run
task automatic test_scan_reset();
  run_limit = 1ms;
  power_up();

  // on a netlist the chains shift through the port flip-flops, so the port checks rest until the power-up
  armed = 0;
  scan_mode = 1;
  scan_en = 1;
  test_clocking = 1;
  #(2 * camera_period[0]);
  test_clock_cycles(4);

  // camera 1's reset between two test clock edges
  #(TEST_CLOCK_PERIOD / 2.0);
  test_clk = 1;
  #(5.0);
  cam_rst_n[1] = 0;
  #(10.0);
  cam_rst_n[1] = 1;
  #(TEST_CLOCK_PERIOD / 2.0 - 15.0);
  test_clk = 0;
  test_clock_cycles(4);

  // the read side takes its resets from the synchronisers again once scan_mode falls, so every reset is
  // asserted first, and the power-up starts a test clock period after the functional clocks
  drive_resets(RESET_ALL, 0);
  #(TEST_CLOCK_PERIOD / 2.0);
  scan_en = 0;
  scan_mode = 0;
  test_clocking = 0;
  #(TEST_CLOCK_PERIOD);
  power_up();

  tiny_frame(4'b0010);
  setup_block(64, 1, 1);
  write_entry(3, guide_word0(1, 0, 1), guide_word1(0, 8, 8));
  enable_one_camera(1);
  for (int frame = 0; frame < 3; frame++) begin
    frame_plan plan;
    plan = new(1, 64);
    frame_queue[1].push_back(frame_at(plan, frame == 0 ? first_start() : 0));
  end
  wait_queues_empty();
  #(5000);
  check_status();
  check_and_clear_flags();
endtask
