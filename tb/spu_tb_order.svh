// last rising edge of each camera clock
realtime camera_rise [CAMERAS];

for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_rise
  always @(posedge cam_clk[camera]) begin
    camera_rise[camera] = $realtime;
  end
end

// time from camera 0's rising edge to camera N's next one, from 0 up to one period
function automatic real camera_lag(int camera);
  real lag;
  lag = camera_rise[camera] - camera_rise[0];
  while (lag < 0.0) begin
    lag += camera_period[camera];
  end
  while (lag >= camera_period[camera]) begin
    lag -= camera_period[camera];
  end
  return lag;
endfunction

// the clocks take their phases only in the first test of a run, so a later test brings them in phase by
// stretching one high half of each camera clock until its edges meet camera 0's. The clock generator reads
// the period at each edge, so the longer period is set just after a falling edge and taken back just after
// the next rising edge
task automatic align_camera_clocks();
  #(2 * camera_period[0]);
  for (int camera = 1; camera < CAMERAS; camera++) begin
    real lag;
    real period;
    lag = camera_lag(camera);
    if (lag > 0.001 && lag < camera_period[camera] - 0.001) begin
      period = camera_period[camera];
      @(negedge cam_clk[camera]);
      #(1.0);
      camera_period[camera] = period + 2.0 * (period - lag);
      @(posedge cam_clk[camera]);
      #(1.0);
      camera_period[camera] = period;
    end
  end
  #(2 * camera_period[0]);
  for (int camera = 1; camera < CAMERAS; camera++) begin
    real lag;
    lag = camera_lag(camera);
    if (lag > 0.001 && lag < camera_period[camera] - 0.001) begin
      fail($sformatf("cadence_order: camera %0d clock rises %0.3f ns after camera 0's, not in phase", camera, lag));
    end
  end
endtask

// camera of every guide packet received, in order
int guide_cameras [$];
int guide_word_count;

always @(posedge core_clk) begin
  if (armed && core_rst_n && guide_valid && guide_ready) begin
    if (guide_word_count == 1) begin
      guide_cameras.push_back(int'(guide_data[3:2]));
    end
    guide_word_count = guide_last ? 0 : guide_word_count + 1;
  end
end

always @(negedge core_rst_n) begin
  guide_word_count = 0;
end

// the stamp packets of one cadence end of several cameras come in groups by camera, each camera once, in
// ascending camera order from any of them and wrapping from 3 to 0
function automatic void check_camera_order(logic [3:0] cameras, int received [$]);
  int groups [$];
  string order;
  string expected;
  bit wrong;

  foreach (received[index]) begin
    if (groups.size() == 0 || groups[$] != received[index]) begin
      groups.push_back(received[index]);
    end
  end
  foreach (groups[index]) begin
    order = {order, $sformatf(" %0d", groups[index])};
  end
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (cameras[camera]) begin
      expected = {expected, $sformatf(" %0d", camera)};
    end
  end

  wrong = groups.size() != $countones(cameras);
  foreach (groups[index]) begin
    int next;
    if (!cameras[groups[index]]) begin
      wrong = 1;
    end
    if (index > 0) begin
      next = groups[index - 1];
      do begin
        next = (next + 1) % CAMERAS;
      end while (!cameras[next]);
      if (groups[index] != next) begin
        wrong = 1;
      end
    end
  end
  if (wrong) begin
    fail($sformatf("cadence_order: stamp packets came from cameras%s in that order; cameras whose frame markers wait together must be served in ascending order, wrapping from 3 to 0 (a rotation of%s)",
                   order, expected));
  end else begin
    note($sformatf("cadence_order: packet groups from cameras%s", order));
  end
endfunction

// after a core reset camera 0 counts as served last, so the four frame markers of each shared frame end
// are served 1, 2, 3, 0 for as long as every word since the reset has waited together with the other
// cameras' words; the guide packets of one window a camera then come from cameras 1 2 3 0 at every frame
function automatic void check_first_turn(int frames, int received [$]);
  string order;
  bit wrong;
  foreach (received[index]) begin
    order = {order, $sformatf(" %0d", received[index])};
  end
  wrong = received.size() != frames * CAMERAS;
  foreach (received[index]) begin
    if (received[index] != (index + 1) % CAMERAS) begin
      wrong = 1;
    end
  end
  if (wrong) begin
    fail($sformatf("cadence_order: after the core reset the guide packets of %0d shared frame ends came from cameras%s; each frame end must give 1 2 3 0",
                   frames, order));
  end else begin
    note($sformatf("cadence_order: guide packets from cameras%s", order));
  end
endfunction

localparam int TURN_FRAMES = 2;

// first turn: after a core reset the four cameras send identical one-pixel frames in phase and without
// random gaps, so that every word waits together with the other three cameras' words. Guide entries are
// numbered against camera order. The ingest's marker is sent after the clear of 1,024 core cycles, so its
// frame end starts processing and each later frame gives four guide packets
task automatic first_turn();
  frame_plan plan;
  realtime start;
  power_up();
  align_camera_clocks();
  start = $realtime + 1024 * core_period;
  setup_block(1, 1, 1);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    write_entry(40 - 10 * camera, guide_word0(camera, 0, 1), guide_word1(16 * camera, 1, 0));
  end
  enable_cameras(4'hF);
  if (start < $realtime) begin
    start = $realtime;
  end

  plan = new(1, 1);
  plan.gap_percent = 0;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(frame_at(plan, start));
    for (int frame = 0; frame < TURN_FRAMES; frame++) begin
      frame_queue[camera].push_back(plan.copy());
    end
  end
  guide_cameras.delete();
  wait_queues_empty();
  expect_all_sent(100us);
  check_first_turn(TURN_FRAMES, guide_cameras);
  check_status();
  check_and_clear_flags();
endtask

// cadence_order: the four cameras run in phase with identical one-row frames without gaps, so that their
// frame markers wait in the FIFOs in the same cycles and the round robin alone orders the four block ends
// of the shared cadence end. Entries are numbered against camera order, and cameras 1 and 3 have two
// stamps each, so that neither entry order nor a single packet per camera can pass for the camera order
task automatic test_cadence_order();
  frame_plan plan;
  realtime start;
  camera_phase = '{0.0, 0.0, 0.0, 0.0};
  run_limit = 1ms;
  power_up();
  align_camera_clocks();
  tiny_frame();
  setup_block(256, 1, 1);
  write_entry(4, stamp_word0(3, 0, 0, 1), stamp_word1(0, 16, 20));
  write_entry(5, stamp_word0(3, 1, 0, 1), stamp_word1(16, 15, 100));
  write_entry(8, stamp_word0(2, 0, 0, 1), stamp_word1(100, 12, 60));
  write_entry(12, stamp_word0(1, 0, 0, 1), stamp_word1(200, 10, 240));
  write_entry(13, stamp_word0(1, 0, 0, 1), stamp_word1(210, 6, 0));
  write_entry(20, stamp_word0(0, 1, 0, 1), stamp_word1(300, 40, 200));
  enable_cameras(4'hF);
  tiny_frame();
  stamp_ready_percent = 80;

  // frames 3 to 12 are the cadence
  plan = new(1, 256);
  plan.gap_percent = 0;
  start = first_start();
  for (int camera = 0; camera < CAMERAS; camera++) begin
    frame_queue[camera].push_back(frame_at(plan, start));
    for (int frame = 1; frame < 10; frame++) begin
      frame_queue[camera].push_back(plan.copy());
    end
  end
  stamp_cameras.delete();
  for (int frame = 3; frame <= 12; frame++) begin
    in_row(frame);
    check_status();
  end
  wait_queues_empty();
  expect_all_sent(100us);
  check_camera_order(4'hF, stamp_cameras);
  check_status();
  check_and_clear_flags();
  first_turn();
endtask
