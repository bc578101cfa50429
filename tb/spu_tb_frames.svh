class frame_plan;
  realtime start;
  int rows;
  int width;
  int slot;
  int blank;
  int burst;
  int gap_percent;
  bit even_gaps;
  int data_low;
  int data_high;
  bit frame_marker;

  // pixel, as row * ROW_KEY + column, by which the camera's FIFO has surely overflowed
  int overflow_key;

  // departures from a clean frame, keyed by row or by row * ROW_KEY + column
  int length [int];
  bit parity_flip [int];
  bit line_extra [int];
  int line_drop [int];
  int value [int];

  function new(int frame_rows, int frame_width);
    start = 0;
    rows = frame_rows;
    width = frame_width;
    slot = SLOT;
    blank = 1;
    burst = 0;
    gap_percent = 10;
    even_gaps = 0;
    data_low = 0;
    data_high = 40000;
    frame_marker = 1;
    overflow_key = -1;
  endfunction

  function frame_plan copy();
    frame_plan other;
    other = new(rows, width);
    other.start = start;
    other.slot = slot;
    other.blank = blank;
    other.burst = burst;
    other.gap_percent = gap_percent;
    other.even_gaps = even_gaps;
    other.data_low = data_low;
    other.data_high = data_high;
    other.frame_marker = frame_marker;
    other.overflow_key = overflow_key;
    other.length = length;
    other.parity_flip = parity_flip;
    other.line_extra = line_extra;
    other.line_drop = line_drop;
    other.value = value;
    return other;
  endfunction

  function int row_length(int row);
    return length.exists(row) ? length[row] : width;
  endfunction

  // camera clocks that the frame takes, blanking included
  function int clocks();
    int total;
    total = blank * slot;
    for (int row = 0; row < rows; row++) begin
      total += row_length(row) > slot ? row_length(row) : slot;
    end
    return total;
  endfunction
endclass

typedef struct {
  logic valid;
  logic [15:0] data;
  logic line;
  logic frame;
  logic parity;
  int progress;
  bit overflow;
} cycle_t;

frame_plan frame_queue [CAMERAS][$];
cycle_t cycle_queue [CAMERAS][$];
int progress [CAMERAS];
int frames_started [CAMERAS];
int frames_done [CAMERAS];
longint offered [CAMERAS];
bit overflow_due [CAMERAS];
event progress_changed;

spu_model model;
bit model_ready;

// a frame becomes one record per camera clock; progress is row + frame * ROW_KEY, -1 at the frame's end
// and -2 where it does not change
function automatic void add_cycle(int camera, bit valid, logic [15:0] data, bit line, bit frame, bit parity,
                                  int progress_value, bit overflow = 0);
  cycle_t cycle;
  cycle.valid = valid;
  cycle.data = data;
  cycle.line = line;
  cycle.frame = frame;
  cycle.parity = parity;
  cycle.progress = progress_value;
  cycle.overflow = overflow;
  cycle_queue[camera].push_back(cycle);
endfunction

function automatic void add_idle(int camera, int clocks);
  for (int index = 0; index < clocks; index++) begin
    add_cycle(camera, 0, 16'h0, 0, 0, 0, -2);
  end
endfunction

function automatic void expand_frame(int camera, frame_plan plan, int number);
  for (int row = 0; row < plan.rows; row++) begin
    int length;
    int slack;
    int spare;
    int spread;
    int marker;
    length = plan.row_length(row);
    slack = plan.slot > length ? plan.slot - length : 0;
    spare = slack;
    spread = length - plan.burst;
    marker = number * ROW_KEY + row;

    for (int column = 0; column < length; column++) begin
      int key;
      logic [15:0] data;
      bit line;
      bit frame;
      bit parity;

      // gaps between pixels
      if (column >= plan.burst) begin
        if (plan.even_gaps && spread > 0) begin
          int done;
          int gap;
          done = column - plan.burst;
          gap = (spare * (done + 1)) / spread - (spare * done) / spread;
          add_idle(camera, gap);
          slack -= gap;
        end else begin
          while (slack > 0 && $urandom_range(99) < plan.gap_percent) begin
            add_idle(camera, 1);
            slack--;
          end
        end
      end

      key = row * ROW_KEY + column;
      data = plan.value.exists(key) ? 16'(plan.value[key]) : 16'($urandom_range(plan.data_high, plan.data_low));
      line = column == length - 1;
      frame = line && row == plan.rows - 1 && plan.frame_marker;
      if (plan.line_extra.exists(key)) begin
        line = 1;
      end
      parity = ^data ^ line ^ frame;
      if (line && !frame && plan.line_drop.exists(row)) begin
        line = 0;
        parity = ^data ^ (plan.line_drop[row] == 0 ? 1'b0 : 1'b1);
      end
      if (plan.parity_flip.exists(key)) begin
        parity = ~parity;
      end
      add_cycle(camera, 1, data, line, frame, parity, marker, key == plan.overflow_key);
      marker = -2;
    end
    if (length == 0) begin
      add_cycle(camera, 0, 16'h0, 0, 0, 0, marker);
    end
    add_idle(camera, slack);
  end
  add_cycle(camera, 0, 16'h0, 0, 0, 0, -1);
  add_idle(camera, plan.blank * plan.slot - 1);
endfunction

// one camera clock of the driver, at the falling edge
function automatic void step_camera(int camera);
  cycle_t cycle;
  if (cycle_queue[camera].size() == 0 && frame_queue[camera].size() > 0) begin
    if (frame_queue[camera][0].start <= $realtime) begin
      frame_plan plan;
      plan = frame_queue[camera].pop_front();
      frames_started[camera]++;
      note($sformatf("camera %0d frame %0d starts, planned %0.3f us", camera, frames_started[camera], plan.start / 1000.0));
      expand_frame(camera, plan, frames_started[camera] - 1);
    end
  end
  if (cycle_queue[camera].size() == 0) begin
    cam_valid[camera] = 0;
    overflow_due[camera] = 0;
    return;
  end
  cycle = cycle_queue[camera].pop_front();
  overflow_due[camera] = cycle.overflow;
  cam_valid[camera] = cycle.valid;
  cam_data[camera] = cycle.data;
  cam_line[camera] = cycle.line;
  cam_frame[camera] = cycle.frame;
  cam_parity[camera] = cycle.parity;
  if (cycle.progress >= 0) begin
    progress[camera] = cycle.progress;
    ->progress_changed;
  end else if (cycle.progress == -1) begin
    progress[camera] = frames_started[camera] * ROW_KEY - 1;
    frames_done[camera]++;
    ->progress_changed;
  end
endfunction

function automatic realtime frame_period(frame_plan plan);
  real slowest;
  slowest = 0;
  for (int camera = 0; camera < CAMERAS; camera++) begin
    if (camera_period[camera] > slowest) begin
      slowest = camera_period[camera];
    end
  end
  return plan.clocks() * slowest + 1000;
endfunction

// frame numbers count from 1, as frames_started does
task automatic wait_row(int camera, int frame, int row);
  while (progress[camera] < (frame - 1) * ROW_KEY + row) begin
    @(progress_changed);
  end
endtask

task automatic wait_frames_done(int camera, int frame);
  while (frames_done[camera] < frame) begin
    @(progress_changed);
  end
endtask

task automatic wait_queues_empty();
  for (int camera = 0; camera < CAMERAS; camera++) begin
    while (frame_queue[camera].size() > 0 || frames_done[camera] < frames_started[camera]) begin
      @(progress_changed);
    end
  end
endtask

// camera clocks still to be driven from the frames queued for a camera
function automatic int queued_clocks(int camera);
  int total;
  total = cycle_queue[camera].size();
  foreach (frame_queue[camera][index]) begin
    total += frame_queue[camera][index].clocks() + (frame_queue[camera][index].blank == 0 ? 1 : 0);
  end
  return total;
endfunction
