module fifo_reset_check #(
  parameter int DEPTH = 32
) (
  input logic        camera_clk,
  input logic        core_clk,
  input logic        camera_rst_n,
  input logic        core_rst_n,
  input logic        write_enable,
  input logic [20:0] write_data,
  input logic        read_enable
);

  logic        path_rst_n;
  logic        write_reset_n;
  logic        core_reset_n;
  logic        camera_reset_seen_n;
  logic        read_reset_n;
  logic        read_clear;
  logic        write_full;
  logic        write_open;
  logic [20:0] read_data;
  logic        read_empty;

  // reset wiring of one camera in functional mode
  assign path_rst_n = camera_rst_n & core_rst_n;

  reset_sync u_write_reset (
    .clk       (camera_clk),
    .rst_n_in  (path_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (write_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  sync_2ff u_read_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (camera_rst_n),
    .q     (camera_reset_seen_n)
  );

  assign read_reset_n = core_reset_n;
  assign read_clear = !camera_reset_seen_n;

  cdc_fifo #(
    .WIDTH (21),
    .DEPTH (DEPTH)
  ) u_fifo (
    .write_clk    (camera_clk),
    .write_rst_n  (write_reset_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_full   (write_full),
    .write_open   (write_open),
    .read_clk     (core_clk),
    .read_rst_n   (read_reset_n),
    .read_clear   (read_clear),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .read_empty   (read_empty),
    .scan_en      (1'b0)
  );

  // the proof script ties these wires to u_fifo after flattening, because the
  // frontend takes no hierarchical names
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  (* keep *) logic                    read_open;
  (* keep *) logic [POINTER_BITS-1:0] write_binary;
  (* keep *) logic [POINTER_BITS-1:0] read_binary;

  // transfers as the two sides take them
  logic push;
  logic pop;

  assign push = write_enable && write_open && !write_full;
  assign pop = read_enable && !read_empty;

  // previous solver step
  logic first_step = 1'b1;
  logic camera_clk_before;
  logic core_clk_before;
  logic camera_rst_n_before;
  logic core_rst_n_before;
  logic read_empty_before;
  logic push_before;
  logic pop_before;

  always @($global_clock) begin
    first_step <= 1'b0;
    camera_clk_before <= camera_clk;
    core_clk_before <= core_clk;
    camera_rst_n_before <= camera_rst_n;
    core_rst_n_before <= core_rst_n;
    read_empty_before <= read_empty;
    push_before <= push;
    pop_before <= pop;
  end

  logic camera_rise;
  logic core_rise;
  logic push_taken;
  logic pop_taken;

  assign camera_rise = !first_step && camera_clk && !camera_clk_before;
  assign core_rise = !first_step && core_clk && !core_clk_before;

  // a pop still counts at the edge where the read side's reset falls, because
  // the reader's own registers keep the word it took
  assign push_taken = camera_rise && push_before && write_reset_n;
  assign pop_taken = core_rise && pop_before && core_rst_n;

  // core_clk edges that sampled each reset low, and since the last camera edge
  localparam int CORE_EDGES_PER_CAMERA = 1;

  logic [1:0] camera_reset_edges = '0;
  logic [1:0] core_reset_edges = '0;
  logic [2:0] core_edges_since_camera = '0;

  always @($global_clock) begin
    if (camera_rst_n) begin
      camera_reset_edges <= '0;
    end else if (core_rise && !camera_rst_n_before && camera_reset_edges != 2'd2) begin
      camera_reset_edges <= camera_reset_edges + 1'b1;
    end

    if (core_rst_n) begin
      core_reset_edges <= '0;
    end else if (core_rise && !core_rst_n_before && core_reset_edges != 2'd2) begin
      core_reset_edges <= core_reset_edges + 1'b1;
    end

    if (camera_rise) begin
      core_edges_since_camera <= '0;
    end else if (core_rise && core_edges_since_camera != 3'(CORE_EDGES_PER_CAMERA)) begin
      core_edges_since_camera <= core_edges_since_camera + 1'b1;
    end
  end

  // environment
  always @* begin
    // the block starts in a core reset, as after power-up
    if (first_step) begin
      powered_in_reset: assume (!core_rst_n);
    end

    // a reset shorter than two core_clk periods leaves the block unspecified
    // (interface specification, Resets), so each is sampled low twice
    if (!first_step && camera_rst_n && !camera_rst_n_before) begin
      camera_reset_long: assume (camera_reset_edges == 2'd2);
    end
    if (!first_step && core_rst_n && !core_rst_n_before) begin
      core_reset_long: assume (core_reset_edges == 2'd2);
    end

    // 12.5 MHz camera clocks against 75 MHz, of which one core edge between
    // camera edges is enough
    if (camera_rise) begin
      camera_slower: assume (core_edges_since_camera == 3'(CORE_EDGES_PER_CAMERA));
    end
  end

  // The camera reset empties the read side only at the core edge after the
  // clear is seen, so the checker counts the read side as stopped from the
  // clear itself.
  logic read_running;

  assign read_running = read_reset_n && !read_clear;

  // closed from the read side's reset or clear until both sides have opened
  // The settling model lets the read side's open flag, whose input is the
  // clear, rise an edge late. The write side can open and push before it, and
  // a camera reset can close the write side at that edge, so the write side
  // counts as opened from its first open cycle.
  logic closed;
  logic closed_before = 1'b1;
  logic write_opened;
  logic write_opened_before = 1'b0;

  assign write_opened = write_opened_before || write_open;
  assign closed = !read_running || (closed_before && !(write_opened && read_open));

  // words pushed and not yet popped since the read side's last reset or clear
  logic [5:0] held = '0;

  always @($global_clock) begin
    closed_before <= closed;
    write_opened_before <= read_running && write_opened;
    if (!read_running) begin
      held <= '0;
    end else begin
      held <= held + push_taken - pop_taken;
    end
  end

  always @* begin
    // nothing passes while closed
    if (closed) begin
      closed_empty: assert (read_empty);
    end
    if (closed_before) begin
      closed_no_pop: assert (!pop_taken);
    end

    // every pop was pushed in the same opening, and a word is never written
    // over, which also keeps held from wrapping
    if (pop_taken) begin
      pop_was_pushed: assert (held != 0);
    end
    held_within_depth: assert (held <= DEPTH);

    // empty moves only at a read edge or in the core reset
    if (!first_step && read_empty != read_empty_before) begin
      empty_at_read_edge: assert (core_rise || !core_rst_n);
    end
  end

  // the count equals the FIFO's own pointer gap while it is open, which the
  // solver proves at the full depth apart from the count properties
  logic [5:0] held_now;

  assign held_now = held + push_taken - pop_taken;

  always @* begin
    if (!closed && write_reset_n) begin
      held_is_pointer_gap: assert (held_now[POINTER_BITS-1:0] == write_binary - read_binary);
    end
  end

  // pointer invariants of the count proof
  // The proof script ties these wires to the FIFO's pointer stages, its open
  // flags and the three reset synchronisers of the path.
  (* keep *) logic [POINTER_BITS-1:0] write_gray;
  (* keep *) logic [POINTER_BITS-1:0] read_gray;
  (* keep *) logic [POINTER_BITS-1:0] write_sample;
  (* keep *) logic [POINTER_BITS-1:0] write_first;
  (* keep *) logic [POINTER_BITS-1:0] write_crossed;
  (* keep *) logic [POINTER_BITS-1:0] write_synced;
  (* keep *) logic [POINTER_BITS-1:0] read_sample;
  (* keep *) logic [POINTER_BITS-1:0] read_first;
  (* keep *) logic [POINTER_BITS-1:0] read_synced;
  (* keep *) logic                    reset_sample;
  (* keep *) logic                    reset_first;
  (* keep *) logic                    write_reset_first;
  (* keep *) logic                    core_reset_first;
  (* keep *) logic                    write_open_first;
  (* keep *) logic                    write_open_sample;
  (* keep *) logic                    read_open_first;
  (* keep *) logic                    read_open_sample;

  function automatic [POINTER_BITS-1:0] gray_of(input [POINTER_BITS-1:0] binary);
    gray_of = binary ^ (binary >> 1);
  endfunction

  function automatic [POINTER_BITS-1:0] binary_of(input [POINTER_BITS-1:0] gray);
    binary_of[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary_of[bit_index] = binary_of[bit_index+1] ^ gray[bit_index];
    end
  endfunction

  function automatic mixed_from(
    input [POINTER_BITS-1:0] sample,
    input [POINTER_BITS-1:0] older,
    input [POINTER_BITS-1:0] newer
  );
    mixed_from = ((sample ^ older) & (sample ^ newer)) == '0;
  endfunction

  // read pointer samples of the write side
  // The read pointer can move several places between two camera edges, so a
  // settling bit can leave the write side's first stage holding a code that
  // is no pointer between its two samples. The checker keeps both samples,
  // and bounds the full flag through them.
  logic [POINTER_BITS-1:0] read_sample_before;
  logic [POINTER_BITS-1:0] read_sample_older;
  logic [2:0]              read_sample_valid;
  logic [1:0]              write_edges;

  always_ff @(posedge camera_clk) begin
    read_sample_before <= read_sample;
    read_sample_older <= read_sample_before;
  end

  always_ff @(posedge camera_clk or negedge read_running) begin
    if (!read_running) begin
      read_sample_valid <= '0;
    end else begin
      read_sample_valid <= {read_sample_valid[1:0], 1'b1};
    end
  end

  always_ff @(posedge camera_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_edges <= '0;
    end else if (write_edges != 2'd2) begin
      write_edges <= write_edges + 1'b1;
    end
  end

  // core edges that sampled a write pointer cleared while the read side runs
  logic       write_reset_n_before;
  logic       cut_active = 1'b0;
  logic [1:0] cut_edges = '0;
  logic       cut_now_active;
  logic [2:0] cut_now;

  assign cut_now_active = cut_active || (!first_step && write_reset_n_before && !write_reset_n && read_running);
  assign cut_now = 3'(cut_edges) + 3'(cut_active && core_rise && !write_reset_n_before);

  always @($global_clock) begin
    write_reset_n_before <= write_reset_n;
    if (!read_running) begin
      cut_active <= 1'b0;
      cut_edges <= '0;
    end else begin
      cut_active <= cut_now_active;
      if (cut_now != 3'(cut_edges) && cut_edges != 2'd3) begin
        cut_edges <= cut_edges + 1'b1;
      end
    end
  end

  // The clear leaves the write pointer's synchroniser to flush, so the checker
  // notes the first core edge that applied the clear.
  logic read_clear_before = 1'b0;
  logic clear_applied;
  logic clear_applied_before = 1'b0;

  assign clear_applied = !read_reset_n || clear_applied_before || (core_rise && read_clear_before);

  always @($global_clock) begin
    read_clear_before <= read_clear;
    clear_applied_before <= !read_running && clear_applied;
  end

  // pointer distances, ahead of the read pointer on the read side and behind
  // it on the write side
  logic [6:0] synced_ahead;
  logic [6:0] crossed_ahead;
  logic [6:0] first_ahead;
  logic [6:0] sample_ahead;
  logic [6:0] sample_behind;
  logic [6:0] before_behind;
  logic [6:0] older_behind;
  logic [6:0] held_wide;

  assign synced_ahead = 7'(POINTER_BITS'(binary_of(write_synced) - read_binary));
  assign crossed_ahead = 7'(POINTER_BITS'(binary_of(write_crossed) - read_binary));
  assign first_ahead = 7'(POINTER_BITS'(binary_of(write_first) - read_binary));
  assign sample_ahead = 7'(POINTER_BITS'(binary_of(write_sample) - read_binary));
  assign sample_behind = 7'(POINTER_BITS'(read_binary - binary_of(read_sample)));
  assign before_behind = 7'(POINTER_BITS'(read_binary - binary_of(read_sample_before)));
  assign older_behind = 7'(POINTER_BITS'(read_binary - binary_of(read_sample_older)));
  assign held_wide = 7'(held_now);

  always @* begin
    // checker state in range
    pointer_counters_in_range: assert (camera_reset_edges != 2'd3 && core_reset_edges != 2'd3 && core_edges_since_camera <= 3'(CORE_EDGES_PER_CAMERA));
    pointer_write_edges_in_range: assert (write_edges != 2'd3);
    pointer_valid_in_order: assert (read_sample_valid == 3'b000 || read_sample_valid == 3'b001 || read_sample_valid == 3'b011 || read_sample_valid == 3'b111);
    pointer_cut_in_range: assert (cut_active || cut_edges == '0);

    if (!first_step) begin
      pointer_write_gray_code: assert (write_gray == gray_of(write_binary));
      pointer_read_gray_code: assert (read_gray == gray_of(read_binary));
    end

    // reset synchronisers of the path
    if (!first_step && !camera_rst_n && camera_reset_edges != '0) begin
      pointer_camera_reset_sampled: assert (!reset_sample && (camera_reset_edges != 2'd2 || !reset_first));
    end
    if (!first_step && camera_rst_n && !reset_sample) begin
      pointer_read_reset_follows: assert (!reset_first);
    end
    if (!first_step && read_running && !reset_first) begin
      pointer_read_reset_before_open: assert (!write_reset_n && write_sample == '0 && (!write_reset_first || camera_rise || core_edges_since_camera == '0));
    end
    if (!first_step && write_reset_n) begin
      pointer_write_reset_order: assert (write_reset_first);
    end
    if (!first_step && core_reset_n) begin
      pointer_core_reset_order: assert (core_reset_first);
    end
    if (!first_step && reset_first) begin
      pointer_camera_reset_after_core: assert (core_reset_first && (!camera_reset_seen_n || core_reset_n));
    end

    // open flags
    if (!first_step && read_running && !read_open_sample) begin
      pointer_read_open_sample: assert (!write_open && (!write_open_first || camera_rise || core_edges_since_camera == '0) && read_binary == '0 && write_synced == '0 && held_now == '0);
    end
    if (!first_step && read_running && !read_open_first) begin
      pointer_read_open_first: assert ((!write_open || camera_rise || core_edges_since_camera == '0) && read_binary == '0 && write_synced == '0 && held_now == '0);
    end
    if (!first_step && read_running && !read_open) begin
      pointer_read_closed: assert (read_binary == '0);
    end
    if (!first_step && write_open_first) begin
      pointer_write_open_first: assert (write_open_sample && read_sample_valid[0] && write_edges != '0);
    end
    if (!first_step && write_open) begin
      pointer_write_open: assert (write_open_first && read_sample_valid[1:0] == 2'b11 && write_edges == 2'd2);
    end
    if (!first_step && !write_open) begin
      pointer_write_closed: assert (write_binary == '0);
    end

    // A camera reset clears the write pointer while the read side still runs.
    // The read side's clear follows by the third core edge, before the
    // cleared pointer passes the third stage.
    if (!first_step && read_running && cut_active) begin
      pointer_cut_follows_camera: assert (cut_edges <= 2'd2 && (cut_edges == '0 || !reset_sample) && (cut_edges == 2'd2 ? !reset_first && !write_reset_n && (!write_reset_first || camera_rise || core_edges_since_camera == '0) : !camera_rst_n && camera_reset_edges == cut_edges));
    end
    if (!first_step && read_running && cut_active && cut_edges != '0) begin
      pointer_cut_sampled: assert (write_sample == '0 && (cut_edges != 2'd2 || write_first == '0));
    end
    if (read_running) begin
      pointer_cut_reaches_reset: assert (cut_now <= 3'd2);
    end
    if (!first_step && read_running && write_reset_n) begin
      pointer_no_cut_while_writing: assert (!cut_now_active);
    end
    if (!first_step && read_running && !write_reset_n && !cut_now_active) begin
      pointer_cleared_together: assert (held_now == '0 && read_binary == '0 && write_binary == '0 && write_sample == '0 && write_first == '0 && write_crossed == '0 && write_synced == '0);
    end

    // The write side's reset clears the pointer before the clear starts, and
    // the write side stays closed while it lasts.
    if (!first_step && read_reset_n && read_clear) begin
      pointer_clear_write_closed: assert (!write_open && write_binary == '0 && write_sample == '0 && write_first == '0);
    end
    if (!first_step && !read_running && clear_applied) begin
      pointer_clear_flushed: assert (read_binary == '0 && write_crossed == '0 && write_synced == '0);
    end

    // read side order: read pointer, synced, crossed, first stage, sample,
    // write pointer
    if (!first_step && read_running) begin
      pointer_synced_within_held: assert (synced_ahead <= held_wide);
    end
    if (!first_step && read_running && cut_now <= 3'd1) begin
      pointer_crossed_within_held: assert (synced_ahead <= crossed_ahead && crossed_ahead <= held_wide);
    end
    if (!first_step && read_running && cut_now == 3'd0) begin
      pointer_first_within_held: assert (crossed_ahead <= first_ahead && first_ahead <= sample_ahead);
      pointer_sample_within_held: assert (sample_ahead <= held_wide && held_wide <= sample_ahead + 1'b1);
    end
    if (!first_step && read_running && write_reset_n) begin
      pointer_held_is_write_gap: assert (held_now == 6'(POINTER_BITS'(write_binary - read_binary)));
    end
    if (!first_step && read_running && write_reset_n && core_edges_since_camera != '0 && !camera_rise) begin
      pointer_sample_is_write: assert (write_sample == gray_of(write_binary));
    end

    // write side: each stage mixes two successive samples, which trail the
    // read pointer by no more than the free entries
    if (!first_step) begin
      if (write_edges == 2'd0) begin
        pointer_read_first_cleared: assert (read_first == '0);
      end else begin
        pointer_read_first_mixed: assert (mixed_from(read_first, read_sample_before, read_sample));
      end
      if (write_edges != 2'd2) begin
        pointer_read_synced_cleared: assert (read_synced == '0);
      end else begin
        pointer_read_synced_mixed: assert (mixed_from(read_synced, read_sample_older, read_sample_before));
      end
    end
    if (!first_step && read_running) begin
      if (read_sample_valid[0]) begin
        pointer_sample_behind_read: assert (sample_behind + held_wide <= DEPTH);
      end
      if (read_sample_valid[1]) begin
        pointer_before_behind_read: assert (sample_behind <= before_behind && before_behind + held_wide <= DEPTH);
      end
      if (read_sample_valid[2]) begin
        pointer_older_behind_read: assert (before_behind <= older_behind && older_behind + held_wide <= DEPTH);
      end else begin
        pointer_empty_until_samples: assert (held_now == '0 && read_binary == '0 && write_binary == '0 && (!read_sample_valid[0] || read_sample == '0) && (!read_sample_valid[1] || read_sample_before == '0));
      end
    end
  end

  // reach a pop after a camera reset that cut a held word, and the reopening
  logic cut_held_word = 1'b0;
  logic reopened_after_cut = 1'b0;

  always @($global_clock) begin
    if (core_rst_n && !camera_rst_n && held != 0) begin
      cut_held_word <= 1'b1;
    end
    if (cut_held_word && closed_before && !closed) begin
      reopened_after_cut <= 1'b1;
    end
  end

  always @* begin
    pop_after_reopening: cover (reopened_after_cut && pop_taken);
  end

endmodule
