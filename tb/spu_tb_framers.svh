// camera, entry, count word and lost flag of every packet that leaves, by stream
typedef struct {
  int camera;
  int entry;
  int count;
  bit lost;
} packet_record_t;

packet_record_t packet_records [2][$];
packet_record_t packet_open [2];
int packet_word [2];

function automatic void record_word(bit guide, logic [31:0] data, bit last);
  if (packet_word[guide] == 1) begin
    packet_open[guide].camera = int'(data[3:2]);
    packet_open[guide].entry = int'(data[15:8]);
    packet_open[guide].lost = guide && data[7];
  end
  if (packet_word[guide] == 2) begin
    packet_open[guide].count = int'(data);
  end
  if (last) begin
    packet_records[guide].push_back(packet_open[guide]);
    packet_word[guide] = 0;
  end else begin
    packet_word[guide]++;
  end
endfunction

always @(posedge core_clk) begin
  if (armed && core_rst_n) begin
    if (stamp_valid && stamp_ready) begin
      record_word(0, stamp_data, stamp_last);
    end
    if (guide_valid && guide_ready) begin
      record_word(1, guide_data, guide_last);
    end
  end
end

always @(negedge core_rst_n) begin
  packet_word = '{0, 0};
end

// counts restart at the core reset, so a test forgets the packets of the tests before it
function automatic void forget_packets();
  packet_records[0].delete();
  packet_records[1].delete();
endfunction

// the entries of a camera's packets with one count word, in the order sent
function automatic string packet_entries(bit guide, int camera, int count);
  string text;
  foreach (packet_records[guide][index]) begin
    packet_record_t record;
    record = packet_records[guide][index];
    if (record.camera == camera && record.count == count) begin
      text = {text, $sformatf(" %0d", record.entry)};
      if (record.lost) begin
        text = {text, " (lost)"};
      end
    end
  end
  return text.len() == 0 ? " none" : text;
endfunction

task automatic expect_entries(bit guide, int camera, int count, string expected, string test);
  string seen;
  seen = packet_entries(guide, camera, count);
  if (seen != expected) begin
    fail($sformatf("%s: %s packets of camera %0d with count %0d carry entries%s, expected%s", test,
                   guide ? "guide" : "stamp", camera, count, seen, expected));
  end
endtask

// guide_pending: camera N (the seed modulo 4) runs two-row frames of 10 pixels with guide entries 10 and
// 54 on both rows. In row 0 of frame 6 the host moves entry 54, which then starts at frame 7's start. The
// north stream stalls from row 1 of frame 6 until 2 us after frame 7's end, so that frame 7's end comes
// while the framer still sends frame 6 and is lost. Frame 6 sends entry 10 alone, and entry 54 is sent
// first for frame 8, with the lost flag, after entry 10
task automatic test_guide_pending();
  frame_plan plan;
  int camera;
  int moved;
  int count;
  camera = seed % CAMERAS;
  moved = 54;
  run_limit = 2ms;
  power_up();
  forget_packets();
  tiny_frame();
  setup_block(10, 2, 1);
  write_entry(10, guide_word0(camera, 0, 2), guide_word1(60, 2, 8));
  write_entry(moved, guide_word0(camera, 0, 2), guide_word1(0, 2, 0));
  enable_after_first_frames(4'(1 << camera));
  tiny_frame();

  // frames 3 to 9, back to back with one line of blanking
  plan = new(2, 10);
  frame_queue[camera].push_back(frame_at(plan, first_start()));
  for (int frame = 1; frame < 7; frame++) begin
    frame_queue[camera].push_back(plan.copy());
  end

  wait_row(camera, 6, 0);
  #(5000);
  count = model.frame_count[camera];
  check_status();
  write_entry(moved, guide_word0(camera, 0, 2), guide_word1(100, 2, 4));
  check_register(REG_STATUS);

  wait_row(camera, 6, 1);
  guide_stall = 1;
  wait_frame_end(camera);
  wait_frame_end(camera);
  #(2000);
  guide_stall = 0;

  wait_row(camera, 8, 0);
  #(5000);
  check_register(REG_GUIDE_LOST);
  check_status();
  wait_queues_empty();
  expect_all_sent(100us);
  check_guide_step(camera, 1, 0);
  check_register(REG_GUIDE_LOST);
  check_and_clear_flags();

  expect_entries(1, camera, count - 1, " 10 54", "guide_pending");
  expect_entries(1, camera, count, " 10", "guide_pending");
  expect_entries(1, camera, count + 1, " none", "guide_pending");
  expect_entries(1, camera, count + 2, " 10 (lost) 54 (lost)", "guide_pending");
  expect_entries(1, camera, count + 3, " 10 54", "guide_pending");
endtask

// stamp_pending: camera N (the seed modulo 4) runs one-row frames of 8 pixels with 256 empty
// camera cycles after each marker and one-block cadences, with stamp entry 10 on columns 0 to 2. After the
// third frame's marker of cadence 0 the host writes entry 20 on columns 4 to 6 and entry 30 on column 7,
// which start with cadence 1. The east port stalls from the ninth frame of cadence 0 for 15 frames, so that
// cadence 1 ends while the framer still sends cadence 0 and is skipped. In the second frame of cadence 2
// the host writes entry 30 again, which is not pending and takes the write. Cadence 0 sends entry 10
// alone, cadence 1 nothing, and entry 20 is sent first at cadence 2's end with that cadence's number
task automatic test_stamp_pending();
  frame_plan plan;
  int camera;
  int added;
  int rewritten;
  logic [31:0] status;
  camera = seed % CAMERAS;
  added = 20;
  rewritten = 30;
  run_limit = 2ms;
  power_up();
  forget_packets();
  tiny_frame();
  setup_block(8, 1, 1);
  write_entry(10, stamp_word0(camera, 0, 0, 1), stamp_word1(0, 3, 0));
  enable_after_first_frames(4'(1 << camera));
  tiny_frame();

  // frames 3 to 12 are cadence 0, 13 to 22 cadence 1 and 23 to 32 cadence 2
  plan = new(1, 8);
  plan.slot = 8 + SLOT - 1;
  plan.blank = 0;
  plan.gap_percent = 0;
  frame_queue[camera].push_back(frame_at(plan, first_start()));
  for (int frame = 1; frame < 30; frame++) begin
    frame_queue[camera].push_back(plan.copy());
  end

  wait_row(camera, 5, 0);
  #(3000);
  write_entry(added, stamp_word0(camera, 0, 0, 1), stamp_word1(100, 3, 4));
  write_entry(rewritten, stamp_word0(camera, 0, 0, 1), stamp_word1(200, 1, 7));
  check_register(REG_STATUS);

  wait_row(camera, 11, 0);
  #(3000);
  check_status();
  stamp_stall = 1;

  wait_row(camera, 24, 0);
  #(3000);
  write_entry(rewritten, programmed[rewritten][63:32], programmed[rewritten][31:0]);
  host_access(0, REG_STATUS, 0, status);
  if (status[0]) begin
    fail($sformatf("stamp_pending: entry %0d refused a write after the skipped cadence end", rewritten));
  end

  wait_row(camera, 26, 0);
  #(3000);
  check_status();
  check_register(REG_FLAGS);
  stamp_stall = 0;

  wait_queues_empty();
  expect_all_sent(100us);
  check_status();
  check_and_clear_flags();

  expect_entries(0, camera, 0, " 10", "stamp_pending");
  expect_entries(0, camera, 1, " none", "stamp_pending");
  expect_entries(0, camera, 2, " 10 20", "stamp_pending");
endtask

// short_frames: the four cameras send 8 one-row frames of 16 pixels each with the least blanking, once
// with an empty line slot after the line and once with 256 empty camera cycles after each marker, first
// without guide entries and then with four guide windows of 4 pixels on each camera. The north stream is
// always ready, so every frame end must be taken and every frame must give its camera's packets
localparam int SHORT_FRAMES = 8;

task automatic short_frame_run(bit after_marker, int entries [CAMERAS][$], realtime start);
  frame_plan plan;
  int first_count [CAMERAS];
  logic [31:0] lost;
  string timing;
  plan = new(1, 16);
  plan.gap_percent = 0;
  if (after_marker) begin
    plan.slot = 16 + SLOT - 1;
    plan.blank = 0;
  end
  timing = after_marker ? "256 empty cycles after each marker" : "an empty line slot after each line";
  for (int camera = 0; camera < CAMERAS; camera++) begin
    first_count[camera] = model.frame_count[camera];
    frame_queue[camera].push_back(frame_at(plan, start));
    for (int frame = 1; frame < SHORT_FRAMES; frame++) begin
      frame_queue[camera].push_back(plan.copy());
    end
  end
  wait_queues_empty();
  expect_all_sent(100us);

  host_access(0, REG_GUIDE_LOST, 0, lost);
  if (lost != 0) begin
    fail($sformatf("short_frames: GUIDE_LOST reads %h after %0d frames with %s and %0d guide entries a camera",
                   lost, SHORT_FRAMES, timing, entries[0].size()));
  end
  check_status();

  for (int camera = 0; camera < CAMERAS; camera++) begin
    string expected;
    if (model.frame_count[camera] != first_count[camera] + SHORT_FRAMES) begin
      fail($sformatf("short_frames: camera %0d processed %0d of %0d frames", camera,
                     model.frame_count[camera] - first_count[camera], SHORT_FRAMES));
    end
    foreach (entries[camera][index]) begin
      expected = {expected, $sformatf(" %0d", entries[camera][index])};
    end
    if (expected.len() == 0) begin
      expected = " none";
    end
    for (int frame = 0; frame < SHORT_FRAMES; frame++) begin
      expect_entries(1, camera, first_count[camera] + frame, expected, "short_frames");
    end
  end
endtask

task automatic test_short_frames();
  int entries [CAMERAS][$];
  frame_plan plan;
  run_limit = 6ms;
  power_up();
  forget_packets();
  tiny_frame();
  setup_block(16, 1, 1);
  enable_after_first_frames(4'hF);
  tiny_frame();

  short_frame_run(0, entries, first_start());
  short_frame_run(1, entries, $realtime + 1000);

  // the entries are written inside a frame whose 16 pixels are spread over 1,000 camera cycles, because a
  // guide entry written in the blanking starts at the next frame end in the design and at the next first
  // pixel in the model. They are spread over the table's groups, each camera's in entry order
  plan = new(1, 16);
  plan.slot = 1000;
  plan.even_gaps = 1;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(frame_at(plan, $realtime + 1000));
  end
  wait_row(0, frames_started[0] + 1, 0);
  for (int slot = 0; slot < 4; slot++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      int entry;
      entry = 67 * slot + 16 * camera;
      write_entry(entry, guide_word0(camera, 0, 1), guide_word1(16 * camera + 4 * slot, 4, 4 * slot));
      entries[camera].push_back(entry);
    end
  end
  check_register(REG_STATUS);
  wait_queues_empty();

  short_frame_run(0, entries, $realtime + 1000);
  short_frame_run(1, entries, $realtime + 1000);
  check_and_clear_flags();
endtask
