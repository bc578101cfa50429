// the walk tests scale every time that they set by the core period over 13.333 ns, the cameras' 80 ns
// clocks included, so that a line and the blanking last 1,536 core cycles at both grades. At 10 ns the
// cameras then run at 60 ns, faster than their stated 12.5 MHz, because with 80 ns no walk that the
// interface allows outlasts the blanking and holds its camera
function automatic real walk_scale();
  return core_period / 13.333;
endfunction

task automatic walk_clocks();
  for (int camera = 0; camera < CAMERAS; camera++) begin
    camera_period[camera] = 80.0 * walk_scale();
  end
endtask

function automatic realtime walk_frame_period(frame_plan plan);
  return plan.clocks() * camera_period[0] + 1000.0 * walk_scale();
endfunction

// the model bounds the stamp framer's pass by the times at which a packet's last words moved
always @(posedge core_clk) begin
  if (model_ready && armed && core_rst_n && stamp_valid && stamp_ready) begin
    model.stamp_word_moved();
  end
end

// a later test of a run starts while the cameras still send the blanking of the test before, so a
// camera's first one-pixel frame can come after the host's enable, and its marker then samples it and
// starts the camera a frame early. The enable therefore waits until every camera's first one-pixel frame
// has ended, so that every camera samples the enables at its second one, which ends after the sweep
task automatic enable_after_first_frames(logic [3:0] cameras);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    while (frames_done[camera] == 0) begin
      @(progress_changed);
    end
  end
  enable_cameras(cameras);
endtask

// one-row frames of 256 pixels, which leave a blanking of one line after every frame
task automatic queue_one_row_frames(int frames, logic [3:0] cameras = 4'hF);
  frame_plan plan;
  realtime period;
  realtime start;
  plan = new(1, 256);
  plan.gap_percent = 2;
  period = walk_frame_period(plan);
  start = first_start();
  for (int frame = 0; frame < frames; frame++) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (cameras[camera]) begin
        frame_queue[camera].push_back(frame_at(plan, start + frame * period));
      end
    end
  end
endtask

// host work that must fall inside a camera's block-end walk starts this many core cycles after the
// camera presents its marker. The walks of the other cameras can be queued ahead of it, about 150
// cycles in walks, and its first entry then still has about 450 cycles to go
localparam int WALK_LEAD_CYCLES = 300;

function automatic real walk_lead();
  return WALK_LEAD_CYCLES * core_period;
endfunction

task automatic after_marker(int camera, int frame, real delay);
  wait_frames_done(camera, frame);
  #(delay);
endtask

// host work in the row of a one-row frame, clear of the walks before and after it
task automatic in_row(int frame);
  wait_row(0, frame, 0);
  #(8000.0 * walk_scale());
endtask

// the east port resumes the given number of core cycles before the camera presents the frame's marker
task automatic release_stall_before_marker(int camera, int frame, int cycles);
  wait_row(camera, frame, 0);
  #((SLOT - 1) * camera_period[camera] - cycles * core_period);
  stamp_stall = 0;
endtask

// walks: two-block cadences on one-row frames. Camera 0's entry 10 has 600 words, so its walk takes about
// 620 cycles. Host writes and reads fall inside that walk at the block end of frame 12, where the entries
// are started but not pending, and at the cadence end of frame 22, where they are pending. Camera 2 stops
// inside its cadence in frame 16 and starts again in frame 18. Camera 1 stops in frame 23 while its cadence
// 0 waits behind a stalled east port, and is enabled again in frame 24. The stall ends 300 cycles before
// camera 1's marker of frame 24, so that the framer can end the held stop only after that frame end, about
// 750 cycles after the stall at the earliest, and has ended it before frame 25's, about 2,900 cycles after
// the stall at the latest, whatever the order of the framer's queue
task automatic test_walks();
  logic [31:0] value;
  walk_clocks();
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(256, 1, 2);
  write_entry(10, stamp_word0(0, 0, 0, 3), stamp_word1(0, 200, 0));
  write_entry(11, stamp_word0(0, 0, 0, 1), stamp_word1(600, 8, 200));
  write_entry(12, stamp_word0(0, 0, 0, 1), stamp_word1(608, 40, 210));
  write_entry(20, stamp_word0(1, 0, 0, 1), stamp_word1(660, 16, 20));
  write_entry(21, stamp_word0(1, 1, 0, 1), stamp_word1(680, 10, 60));
  write_entry(22, guide_word0(1, 0, 1), guide_word1(0, 12, 100));
  write_entry(30, stamp_word0(2, 0, 0, 1), stamp_word1(700, 16, 30));
  write_entry(31, stamp_word0(2, 0, 0, 1), stamp_word1(716, 8, 100));
  write_entry(40, stamp_word0(3, 0, 0, 1), stamp_word1(730, 32, 0));
  write_entry(41, stamp_word0(3, 0, 0, 1), stamp_word1(880, 24, 100));
  enable_after_first_frames(4'hF);
  tiny_frame();
  stamp_ready_percent = 90;
  guide_ready_percent = 90;
  queue_one_row_frames(24);

  for (int frame = 3; frame <= 26; frame++) begin
    if (frame == 12) begin
      // block end: entry 10 is being walked, entry 12 is not reached yet
      after_marker(0, frame, walk_lead());
      write_register(REG_TABLE_ADDR, 20);
      write_register(REG_TABLE_DATA, model.table_word[20]);
      write_entry(12, model.table_word[24], model.table_word[25]);
      check_status();
      check_register(REG_FLAGS);
      write_register(REG_TABLE_ADDR, 20);
      check_register(REG_TABLE_DATA);
      check_register(REG_TABLE_DATA);
      check_register(REG_TABLE_ADDR);
      continue;
    end
    if (frame == 22) begin
      // cadence end: entry 11 is pending and refuses the write, entry 13 has just started and takes it
      wait_row(0, frame, 0);
      #(5000.0 * walk_scale());
      stamp_stall = 1;
      after_marker(0, frame, walk_lead());
      write_register(REG_TABLE_ADDR, 22);
      write_register(REG_TABLE_DATA, model.table_word[22]);
      check_register(REG_STATUS);
      write_entry(13, model.table_word[26], model.table_word[27]);
      check_status();
      write_register(REG_STATUS, 1);
      check_register(REG_STATUS);
      continue;
    end
    in_row(frame);
    check_status();
    case (frame)
      15: write_entry(13, stamp_word0(0, 0, 0, 1), stamp_word1(648, 4, 252));
      16: enable_cameras(4'b1011);
      18: enable_cameras(4'hF);
      20: check_and_clear_flags();
      23: begin
        enable_cameras(4'b1101);
        fork
          release_stall_before_marker(1, 24, 300);
        join_none
      end
      24: enable_cameras(4'hF);
      default: ;
    endcase
  end
  wait_queues_empty();
  check_and_clear_flags();
endtask

// overrun: one-block cadences on one-row frames, and the east port stalled from frame 12, where cadence 0
// ends, to frame 23, so that cadence 1 ends while cadence 0 waits. The walk of cadence 1 rewrites the
// co-adds under the framer, the overrun flag rises for every camera with stamps, and cadence 1 gets no
// packets. Every camera stops in frame 24, which ends cadence 2 with its own packets. With with_reset, a
// core reset of the minimum length falls into the walks of frame 22, while every camera is still armed
// for cadence 0, and the flags and streams after it are checked
task automatic test_overrun(bit with_reset);
  walk_clocks();
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(256, 1, 1);
  for (int camera = 0; camera < 3; camera++) begin
    write_entry(camera * 8, stamp_word0(camera, 0, 0, 1), stamp_word1(camera * 200, 40, 10));
    write_entry(camera * 8 + 1, stamp_word0(camera, 1, 0, 1), stamp_word1(camera * 200 + 40, 30, 60));
    write_entry(camera * 8 + 2, stamp_word0(camera, 0, 0, 1), stamp_word1(camera * 100 + 700, 60, 120));
  end
  write_entry(30, guide_word0(3, 0, 1), guide_word1(0, 10, 20));
  enable_after_first_frames(4'hF);
  tiny_frame();
  stamp_ready_percent = 80;
  guide_ready_percent = 80;
  queue_one_row_frames(with_reset ? 21 : 23);

  for (int frame = 3; frame <= (with_reset ? 22 : 25); frame++) begin
    if (frame == 22 && with_reset) begin
      after_marker(2, frame, walk_lead());
      core_rst_n = 0;
      #(RESET_MINIMUM);
      core_rst_n = 1;
      check_register(REG_FLAGS);
      rewrite_programmed();
      setup_block(256, 1, 1);
      enable_cameras(4'hF);
      break;
    end
    in_row(frame);
    check_status();
    check_register(REG_GUIDE_LOST);
    case (frame)
      12: stamp_stall = 1;
      21: check_and_clear_flags();
      23: begin
        stamp_stall = 0;
        check_and_clear_flags();
      end
      24: write_register(REG_CONTROL, 0);
      default: ;
    endcase
  end

  // the guide packets of the stop's frame wait for the global enable
  if (!with_reset) begin
    write_register(REG_CONTROL, 1);
  end
  wait_queues_empty();
  if (with_reset) begin
    frame_plan plan;
    plan = new(1, 256);
    for (int camera = 0; camera < CAMERAS; camera++) begin
      frame_queue[camera].push_back(frame_at(plan, $realtime + 1000.0 * walk_scale()));
      frame_queue[camera].push_back(frame_at(plan, $realtime + 1000.0 * walk_scale() + walk_frame_period(plan)));
    end
    wait_queues_empty();
    #(5000.0 * walk_scale());
    check_status();
  end
  check_and_clear_flags();
endtask

// entries written in one pass from the given entry on, each as {word 0, word 1}
task automatic write_entries(int first, logic [63:0] entries [$]);
  write_register(REG_TABLE_ADDR, 2 * first);
  foreach (entries[index]) begin
    write_register(REG_TABLE_DATA, entries[index][63:32]);
    write_register(REG_TABLE_DATA, entries[index][31:0]);
    programmed[first + index] = entries[index];
  end
endtask

// one-row frames of 256 pixels without gaps and with the shortest blanking, one line, from the given start
task automatic queue_tight_frames(int camera, int frames, realtime start);
  frame_plan plan;
  plan = new(1, 256);
  plan.gap_percent = 0;
  for (int frame = 0; frame < frames; frame++) begin
    frame_queue[camera].push_back(frame_at(plan, frame == 0 ? start : 0));
  end
endtask

// table reads at the host's fastest rate until the given time
task automatic host_reads_until(realtime finish);
  write_register(REG_TABLE_ADDR, $urandom_range(511));
  while ($realtime < finish) begin
    check_register(REG_TABLE_DATA);
  end
endtask

// the worst layout of four cameras ending blocks together: 1,024 words in one entry of 769 words, which
// wraps from word 1,023 to 0, and 255 single-word entries on row 100, which no frame reaches. The four
// cameras run in step with the shortest blanking, and the host reads the table at its fastest rate through
// the walks of frame 12. The cameras stop in frame 15, which walks the layout again
task automatic test_worst_walks();
  logic [63:0] entries [$];
  camera_phase = '{0.0, 0.0, 0.0, 0.0};
  walk_clocks();
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(256, 1, 1);
  entries.push_back({stamp_word0(3, 0, 0, 769), stamp_word1(1000, 1, 10)});
  for (int entry = 1; entry < ENTRIES; entry++) begin
    entries.push_back({stamp_word0(entry % 4, 0, 100, 1), stamp_word1(744 + entry, 1, 0)});
  end
  write_entries(0, entries);
  enable_after_first_frames(4'hF);
  tiny_frame();
  for (int camera = 0; camera < CAMERAS; camera++) begin
    queue_tight_frames(camera, 13, first_start());
  end

  for (int frame = 3; frame <= 15; frame++) begin
    if (frame == 12) begin
      wait_row(0, frame, 0);
      #(15000.0 * walk_scale());
      host_reads_until($realtime + 30000.0 * walk_scale());
      continue;
    end
    in_row(frame);
    check_status();
    case (frame)
      13: check_and_clear_flags();
      15: write_register(REG_CONTROL, 0);
      default: ;
    endcase
  end
  wait_queues_empty();
  #(5000.0 * walk_scale());
  check_status();
  check_and_clear_flags();
endtask

// the worst layout of one camera walking while the three others stream stamp pixels: camera 0 has one
// entry of 514 words and 252 single-word entries, the last four of which lie on columns 0 to 3 of row 0,
// and cameras 1 to 3 have one binned stamp of 86 words each on columns 20 to 191. The other cameras run
// 18.8 us behind camera 0 at 13.333 ns, so that their stamp pixels come at full rate through the walk of
// camera 0's large entry, and the host reads the table at its fastest rate. Camera 0 has the shortest
// blanking, so its walk holds the first pixels of its next frame in the FIFO at both grades; the four
// entries walked last show that those pixels wait for the walk and are then counted
task automatic test_stream_walk();
  logic [63:0] entries [$];
  realtime start;
  walk_clocks();
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(256, 1, 1);
  entries.push_back({stamp_word0(0, 0, 0, 514), stamp_word1(0, 1, 10)});
  for (int entry = 1; entry <= 248; entry++) begin
    entries.push_back({stamp_word0(0, 0, 100, 1), stamp_word1(513 + entry, 1, 0)});
  end
  for (int column = 0; column < 4; column++) begin
    entries.push_back({stamp_word0(0, 0, 0, 1), stamp_word1(762 + column, 1, column)});
  end
  for (int camera = 1; camera < CAMERAS; camera++) begin
    entries.push_back({stamp_word0(camera, 1, 0, 1), stamp_word1(680 + 86 * camera, 172, 20)});
  end
  write_entries(0, entries);
  enable_after_first_frames(4'hF);
  tiny_frame();
  start = first_start();
  queue_tight_frames(0, 13, start);
  for (int camera = 1; camera < CAMERAS; camera++) begin
    queue_tight_frames(camera, 13, start + 255 * camera_period[0] - 1600.0 * walk_scale());
  end

  for (int frame = 3; frame <= 15; frame++) begin
    if (frame == 12) begin
      wait_row(0, frame, 0);
      #(18000.0 * walk_scale());
      host_reads_until($realtime + 28000.0 * walk_scale());
      continue;
    end
    in_row(frame);
    check_status();
    case (frame)
      13: check_and_clear_flags();
      15: write_register(REG_CONTROL, 0);
      default: ;
    endcase
  end
  wait_queues_empty();
  #(30000.0 * walk_scale());
  check_status();
  check_and_clear_flags();
endtask

// empty and over-long stamps: 249 enabled stamps of height or width 0 on the four cameras, one of 1,025
// words and a binned one of 1,152 words, which never start, beside a stamp of 200 words (entry 250) and
// stamps A (entry 251), B (entry 252, written empty) and C (entry 249). The four cameras end their blocks
// together in frame 12. In frame 14, clear of the packets of frame 12, the host makes A empty and B whole
// by writing word 1 alone, writes C's word 1 and then its word 0, which stops it, and disables the
// 1,025-word stamp by its word 0 and four empty ones. Stops in frames 14 and 18 end the next two
// cadences, and the enable of frame 16 starts the second. Entry 250's word 0 is written in frame 16,
// before that cadence start, and its word 1 in frame 17, so that it misses cadence 2. After frame 12 only
// entry 250 is sent at frame 14, and only B at frame 18
task automatic test_empty_entries();
  logic [63:0] entries [$];
  camera_phase = '{0.0, 0.0, 0.0, 0.0};
  walk_clocks();
  run_limit = 2ms;
  power_up();
  tiny_frame();
  setup_block(256, 1, 1);
  for (int entry = 0; entry < 249; entry++) begin
    if (entry % 2 == 0) begin
      entries.push_back({stamp_word0(entry % 4, entry % 3 == 0, 0, 0), stamp_word1(entry, 8, 30)});
    end else begin
      entries.push_back({stamp_word0(entry % 4, entry % 3 == 0, 100, 1), stamp_word1(entry, 0, 30)});
    end
  end
  entries.push_back({stamp_word0(1, 0, 0, 1), stamp_word1(1016, 8, 60)});
  entries.push_back({stamp_word0(3, 0, 0, 200), stamp_word1(0, 1, 5)});
  entries.push_back({stamp_word0(0, 0, 0, 1), stamp_word1(1000, 8, 40)});
  entries.push_back({stamp_word0(1, 0, 0, 1), stamp_word1(1008, 0, 40)});
  entries.push_back({stamp_word0(2, 0, 0, 5), stamp_word1(1016, 205, 0)});
  entries.push_back({stamp_word0(3, 1, 0, 9), stamp_word1(0, 255, 0)});
  entries.push_back({guide_word0(0, 0, 1), guide_word1(0, 8, 100)});
  write_entries(0, entries);
  enable_after_first_frames(4'hF);
  tiny_frame();
  for (int camera = 0; camera < CAMERAS; camera++) begin
    queue_tight_frames(camera, 16, first_start());
  end

  for (int frame = 3; frame <= 18; frame++) begin
    in_row(frame);
    check_status();
    case (frame)
      13: check_and_clear_flags();
      14: begin
        write_register(REG_TABLE_ADDR, 2 * 251 + 1);
        write_register(REG_TABLE_DATA, stamp_word1(1000, 0, 40));
        write_register(REG_TABLE_ADDR, 2 * 252 + 1);
        write_register(REG_TABLE_DATA, stamp_word1(1008, 8, 40));
        write_register(REG_TABLE_ADDR, 2 * 249 + 1);
        write_register(REG_TABLE_DATA, programmed[249][31:0]);
        write_register(REG_TABLE_ADDR, 2 * 249);
        write_register(REG_TABLE_DATA, programmed[249][63:32]);
        write_register(REG_TABLE_ADDR, 2 * 253);
        write_register(REG_TABLE_DATA, {1'b0, programmed[253][62:32]});
        write_register(REG_TABLE_ADDR, 0);
        for (int entry = 0; entry < 4; entry++) begin
          write_register(REG_TABLE_DATA, {1'b0, programmed[entry][62:32]});
          write_register(REG_TABLE_DATA, programmed[entry][31:0]);
        end
        check_register(REG_STATUS);
        write_register(REG_CONTROL, 0);
      end
      16: begin
        write_register(REG_TABLE_ADDR, 2 * 250);
        write_register(REG_TABLE_DATA, programmed[250][63:32]);
        enable_cameras(4'hF);
      end
      17: write_register(REG_TABLE_DATA, programmed[250][31:0]);
      18: write_register(REG_CONTROL, 0);
      default: ;
    endcase
  end
  write_register(REG_CONTROL, 1);
  wait_queues_empty();
  #(5000.0 * walk_scale());
  check_status();
  check_and_clear_flags();
endtask

// a core reset cuts a write to word 1 of entry 7, which the block makes again after the reset at table
// address 0, as word 0 of entry 0. The data, read as word 0, is an enabled stamp of camera 0 with 40 rows
// from row 8. The host writes entries 7 and 9 again but not entry 0, whose word 1 it never writes, so
// entry 0 must not start, while 7 and 9 are sent at the cadence end of frame 12
task automatic test_cut_table_write();
  walk_clocks();
  run_limit = 1ms;
  power_up();
  setup_block(256, 1, 1);
  write_entry(0, stamp_word0(0, 0, 0, 1), stamp_word1(0, 16, 10));
  write_entry(7, stamp_word0(1, 0, 0, 1), stamp_word1(100, 16, 40));
  write_entry(9, stamp_word0(2, 0, 0, 1), stamp_word1(200, 16, 40));
  write_register(REG_TABLE_ADDR, 15);
  @(posedge core_clk);
  #(1.0 * walk_scale());
  fork
    write_register(REG_TABLE_DATA, stamp_word1(512, 8, 40));
    begin
      repeat (5) @(posedge host_clk);
      core_rst_n = 0;
      #(RESET_MINIMUM);
      core_rst_n = 1;
    end
  join
  check_register(REG_TABLE_ADDR);
  write_register(REG_TABLE_ADDR, 0);
  check_register(REG_TABLE_DATA);
  rewrite_programmed(0);
  setup_block(256, 1, 1);
  enable_cameras(4'hF);
  tiny_frame();
  tiny_frame();
  queue_one_row_frames(10);
  for (int frame = 3; frame <= 12; frame++) begin
    in_row(frame);
    check_status();
  end
  wait_queues_empty();
  check_and_clear_flags();
endtask
