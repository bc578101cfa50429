int error_count;
int faults_shown;
bit armed;
bit verbose;

function automatic void note(string message);
  if (verbose) begin
    $display("%0.3f us: %s", $realtime / 1000.0, message);
  end
endfunction

function automatic void fail(string message);
  error_count++;
  if (faults_shown < 40) begin
    $display("BENCH MISMATCH at %0.3f us: %s", $realtime / 1000.0, message);
    faults_shown++;
  end
endfunction

function automatic void report_model_problems();
  while (model.problems.size() > 0) begin
    fail($sformatf("test outside the model's reach: %s", model.problems.pop_front()));
  end
endfunction

// stream sinks
int stamp_ready_percent = 100;
int guide_ready_percent = 100;
bit stamp_stall;
bit guide_stall;

logic [31:0] stamp_words [$];
logic [31:0] guide_words [$];
int sequence_count [2];
int packets_checked [2];
int packets_ignored [2];
bit ignore_camera [2][CAMERAS];

// camera of every stamp packet received, in order
int stamp_cameras [$];

// frame count and lost flag of the last guide frame received from each camera, and the count's last step
logic [31:0] guide_frame [CAMERAS];
bit guide_frame_seen [CAMERAS];
int guide_frame_step [CAMERAS];
bit guide_frame_lost [CAMERAS];

logic stamp_held;
logic [32:0] stamp_held_word;
logic guide_held;
logic [32:0] guide_held_word;

function automatic void flush_streams();
  stamp_words.delete();
  guide_words.delete();
  sequence_count = '{0, 0};
  guide_frame_seen = '{default: 0};
endfunction

initial begin
  stamp_ready = 0;
  guide_ready = 0;
end

always @(negedge core_clk) begin
  stamp_ready = !stamp_stall && $urandom_range(99) < stamp_ready_percent;
  guide_ready = !guide_stall && $urandom_range(99) < guide_ready_percent;
end

function automatic void check_packet(bit guide, logic [31:0] words [$]);
  int size;
  int camera;
  int entry;
  logic [15:0] crc;
  spu_packet expected;
  string name;

  name = guide ? "guide" : "stamp";
  size = words.size();
  if (size < 5) begin
    fail($sformatf("%s packet of %0d words", name, size));
    return;
  end
  camera = int'(words[1][3:2]);
  entry = int'(words[1][15:8]);
  if (!guide) begin
    stamp_cameras.push_back(camera);
  end

  // checks that need no model
  if (words[1][1] != guide) begin
    fail($sformatf("%s stream carries a packet of kind %0d", name, words[1][1]));
  end
  if (words[1][31:16] != 16'(4 * (size - 5) + 13)) begin
    fail($sformatf("%s packet length field %0d for %0d words", name, words[1][31:16], size));
  end
  crc = packet_crc(words);
  if (words[size-1] != {16'h0, crc}) begin
    fail($sformatf("%s packet camera %0d entry %0d: last word %h, CRC should be %h",
                   name, camera, entry, words[size-1], crc));
  end
  if (words[0][13:0] != 14'(sequence_count[guide])) begin
    fail($sformatf("%s packet sequence count %0d, expected %0d", name, words[0][13:0], sequence_count[guide]));
  end
  sequence_count[guide] = (sequence_count[guide] + 1) % 16384;
  if (guide && (!guide_frame_seen[camera] || words[2] != guide_frame[camera])) begin
    guide_frame_step[camera] = guide_frame_seen[camera] ? int'(words[2] - guide_frame[camera]) : 0;
    guide_frame[camera] = words[2];
    guide_frame_seen[camera] = 1;
    guide_frame_lost[camera] = words[1][7];
  end

  if (ignore_camera[guide][camera]) begin
    packets_ignored[guide]++;
    if (guide ? model.guide_queue[camera].size() > 0 : model.stamp_queue[camera].size() > 0) begin
      expected = guide ? model.guide_queue[camera].pop_front() : model.stamp_queue[camera].pop_front();
      model.packet_sent(expected.entry);
    end
    return;
  end

  // against the model, in order for each camera
  if (guide ? model.guide_queue[camera].size() == 0 : model.stamp_queue[camera].size() == 0) begin
    fail($sformatf("unexpected %s packet: camera %0d entry %0d, %0d words", name, camera, entry, size));
    return;
  end
  // a packet that the design left out is reported once, and the queue moves on to the one received
  for (int index = 1; index < (guide ? model.guide_queue[camera].size() : model.stamp_queue[camera].size()); index++) begin
    spu_packet later;
    later = guide ? model.guide_queue[camera][index] : model.stamp_queue[camera][index];
    if (later.entry == entry && later.words[2] == words[2] && later.words.size() == size) begin
      for (int skipped = 0; skipped < index; skipped++) begin
        expected = guide ? model.guide_queue[camera].pop_front() : model.stamp_queue[camera].pop_front();
        fail($sformatf("missing %s, count %0d", expected.describe(), expected.words[2]));
        model.packet_sent(expected.entry);
      end
      break;
    end
  end
  expected = guide ? model.guide_queue[camera].pop_front() : model.stamp_queue[camera].pop_front();
  packets_checked[guide]++;
  if (expected.words.size() != size) begin
    fail($sformatf("%s: %0d words received, model has %0d (entry %0d received)",
                   expected.describe(), size, expected.words.size(), entry));
  end else begin
    int shown;
    shown = 0;
    for (int index = 0; index < size; index++) begin
      if (((words[index] ^ expected.words[index]) & expected.masks[index]) != 0) begin
        if (shown < 4) begin
          fail($sformatf("%s word %0d: design %h, model %h (mask %h)", expected.describe(), index,
                         words[index], expected.words[index], expected.masks[index]));
        end else begin
          error_count++;
        end
        shown++;
      end
    end
  end
  model.packet_sent(expected.entry);
endfunction

always @(posedge core_clk) begin
  if (armed && core_rst_n) begin
    if (stamp_valid && stamp_ready) begin
      stamp_words.push_back(stamp_data);
      if (stamp_last) begin
        check_packet(0, stamp_words);
        stamp_words.delete();
      end
    end
    if (guide_valid && guide_ready) begin
      guide_words.push_back(guide_data);
      if (guide_last) begin
        check_packet(1, guide_words);
        guide_words.delete();
      end
    end

    // a word once offered stays until it moves
    if (stamp_held && (!stamp_valid || {stamp_last, stamp_data} != stamp_held_word)) begin
      fail("stamp stream dropped or changed a word before it moved");
    end
    if (guide_held && (!guide_valid || {guide_last, guide_data} != guide_held_word)) begin
      fail("guide stream dropped or changed a word before it moved");
    end
    stamp_held = stamp_valid && !stamp_ready;
    stamp_held_word = {stamp_last, stamp_data};
    guide_held = guide_valid && !guide_ready;
    guide_held_word = {guide_last, guide_data};
  end else begin
    stamp_held = 0;
    guide_held = 0;
  end
end

// outputs during resets
always @(posedge core_clk) begin
  if (armed && !core_rst_n && (stamp_valid || guide_valid)) begin
    fail("stream valid high during the core reset");
  end
end

// a reset shorter than a core cycle sees no clock edge, so the words held at it are forgotten here
always @(negedge core_rst_n) begin
  stamp_held = 0;
  guide_held = 0;
  if (armed) begin
    #0.5;
    if (stamp_valid || guide_valid) begin
      fail("stream valid still high after the core reset was asserted");
    end
  end
end

// the core reset clears CONTROL, so no packet can start in the first cycles after it
always @(posedge core_rst_n) begin
  if (armed) begin
    repeat (4) begin
      @(posedge core_clk);
      if (stamp_valid || guide_valid) begin
        fail("stream valid in the first cycles after the core reset");
      end
    end
  end
end

always @(negedge host_rst_n) begin
  if (armed) begin
    #0.5;
    if (reg_ack || reg_rdata != 0) begin
      fail("reg_ack or reg_rdata still high after the host reset was asserted");
    end
  end
end

logic previous_ack;

always @(posedge host_clk) begin
  if (armed) begin
    if (reg_ack && !previous_ack && (!host_rst_n || !core_rst_n)) begin
      fail("reg_ack rose during a reset");
    end
    if (!reg_ack && reg_rdata != 0) begin
      fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
  end
  previous_ack = reg_ack;
end

function automatic int queued_packets();
  int total;
  total = 0;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    total += model.stamp_queue[camera].size() + model.guide_queue[camera].size();
  end
  return total;
endfunction

task automatic drain(realtime limit);
  realtime deadline;
  deadline = $realtime + limit;
  while ((queued_packets() > 0 || stamp_words.size() > 0 || guide_words.size() > 0) && $realtime < deadline) begin
    @(posedge core_clk);
  end
  repeat (200) @(posedge core_clk);
endtask

// every packet that the model expects must have come by now
task automatic expect_all_sent(realtime limit);
  drain(limit);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (ignore_camera[0][camera]) begin
      model.stamp_queue[camera].delete();
    end
    if (ignore_camera[1][camera]) begin
      model.guide_queue[camera].delete();
    end
    while (model.stamp_queue[camera].size() > 0) begin
      spu_packet packet;
      packet = model.stamp_queue[camera].pop_front();
      fail($sformatf("missing %s, cadence count %0d", packet.describe(), packet.words[2]));
    end
    while (model.guide_queue[camera].size() > 0) begin
      spu_packet packet;
      packet = model.guide_queue[camera].pop_front();
      fail($sformatf("missing %s, frame count %0d", packet.describe(), packet.words[2]));
    end
  end
  if (stamp_words.size() > 0) begin
    fail($sformatf("stamp packet left unfinished after %0d words, first %h %h", stamp_words.size(),
                   stamp_words[0], stamp_words.size() > 1 ? stamp_words[1] : 32'h0));
  end
  if (guide_words.size() > 0) begin
    fail($sformatf("guide packet left unfinished after %0d words, first %h %h", guide_words.size(),
                   guide_words[0], guide_words.size() > 1 ? guide_words[1] : 32'h0));
  end
endtask

// a FIFO overflow that the model does not expect fails the run, whether or not the test read FLAGS
bit fifo_flags_open;

task automatic check_fifo_flags();
  if (!fifo_flags_open) begin
    check_register(REG_FLAGS, 32'h0808_0808);
  end
endtask

task automatic finish_run();
  stamp_stall = 0;
  guide_stall = 0;
  expect_all_sent(200us);
  check_fifo_flags();
  print_digest("run");
  $display("run %s: %0d stamp and %0d guide packets checked, %0d ignored, %0d stamp and %0d guide samples, %0d block ends, %0d overflow rows",
           test_name, packets_checked[0], packets_checked[1], packets_ignored[0] + packets_ignored[1],
           model.stamp_samples, model.guide_samples, model.block_ends, model.overflow_rows);
  $display("pixels offered: %0d %0d %0d %0d in %0.1f us", offered[0], offered[1], offered[2], offered[3],
           $realtime / 1000.0);
  if (error_count > 0) begin
    $display("BENCH FAIL %0d mismatches", error_count);
  end else begin
    $display("BENCH PASS");
  end
  $finish;
endtask
