module spu
  import spu_pkg::*;
#(
  parameter int ROW_WINDOWS = 8
) (
  // west: cameras
  input  logic        cam_clk0,
  input  logic        cam_clk1,
  input  logic        cam_clk2,
  input  logic        cam_clk3,
  input  logic        cam_rst_n0,
  input  logic        cam_rst_n1,
  input  logic        cam_rst_n2,
  input  logic        cam_rst_n3,
  input  logic [15:0] cam_data0,
  input  logic [15:0] cam_data1,
  input  logic [15:0] cam_data2,
  input  logic [15:0] cam_data3,
  input  logic        cam_valid0,
  input  logic        cam_valid1,
  input  logic        cam_valid2,
  input  logic        cam_valid3,
  input  logic        cam_line0,
  input  logic        cam_line1,
  input  logic        cam_line2,
  input  logic        cam_line3,
  input  logic        cam_frame0,
  input  logic        cam_frame1,
  input  logic        cam_frame2,
  input  logic        cam_frame3,
  input  logic        cam_parity0,
  input  logic        cam_parity1,
  input  logic        cam_parity2,
  input  logic        cam_parity3,

  // east: stamp stream
  output logic [31:0] stamp_data,
  output logic        stamp_valid,
  output logic        stamp_last,
  input  logic        stamp_ready,

  // north: guide stream
  output logic [31:0] guide_data,
  output logic        guide_valid,
  output logic        guide_last,
  input  logic        guide_ready,

  // south: register port, clocks, resets and scan
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // camera ports as arrays
  logic        cam_clk [CAMERAS];
  logic        cam_rst_n [CAMERAS];
  logic [15:0] cam_data [CAMERAS];
  logic        cam_valid [CAMERAS];
  logic        cam_line [CAMERAS];
  logic        cam_frame [CAMERAS];
  logic        cam_parity [CAMERAS];

  assign cam_clk = '{cam_clk0, cam_clk1, cam_clk2, cam_clk3};
  assign cam_rst_n = '{cam_rst_n0, cam_rst_n1, cam_rst_n2, cam_rst_n3};
  assign cam_data = '{cam_data0, cam_data1, cam_data2, cam_data3};
  assign cam_valid = '{cam_valid0, cam_valid1, cam_valid2, cam_valid3};
  assign cam_line = '{cam_line0, cam_line1, cam_line2, cam_line3};
  assign cam_frame = '{cam_frame0, cam_frame1, cam_frame2, cam_frame3};
  assign cam_parity = '{cam_parity0, cam_parity1, cam_parity2, cam_parity3};

  // core and host resets
  logic core_reset_n;
  logic host_reset_n;
  logic host_core_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_reset_n)
  );

  // the host side holds its acknowledge while the core is in reset
  reset_sync u_host_core_reset (
    .clk       (host_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_core_reset_n)
  );

  // camera ingest and FIFOs
  logic [CAMERAS-1:0] fifo_empty;
  logic [CAMERAS-1:0] fifo_read;
  fifo_word_t         fifo_word [CAMERAS];

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_camera
    logic       path_rst_n;
    logic       write_reset_n;
    logic       read_reset_n;
    logic       fifo_full;
    logic       fifo_open;
    logic       fifo_write;
    fifo_word_t ingest_word;

    // either reset empties the FIFO
    assign path_rst_n = cam_rst_n[camera] & core_rst_n;

    reset_sync u_write_reset (
      .clk       (cam_clk[camera]),
      .rst_n_in  (path_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (write_reset_n)
    );

    // a camera reset reaches the read side as a synchronous clear on core_clk,
    // so that the matcher never sees the FIFO empty itself within a cycle and
    // the path through the empty flag is an ordinary timed path; only the core
    // reset clears the read side asynchronously, and in scan test both resets
    // reach it straight from the ports
    logic camera_reset_seen_n;
    logic read_clear;

    sync_2ff u_read_reset (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (cam_rst_n[camera]),
      .q     (camera_reset_seen_n)
    );

    assign read_reset_n = scan_mode ? path_rst_n : core_reset_n;
    assign read_clear = !scan_mode && !camera_reset_seen_n;

`ifdef VERILATOR
    // outside scan test the read side's reset and clear move only at a
    // core_clk edge, or with the core reset
    event core_edge;

    always @(posedge core_clk) begin
      -> core_edge;
    end

    always @(read_reset_n or read_clear) begin
      if (core_rst_n && !scan_mode) begin
        a_read_reset_at_edge : assert ($realtime == 0 || core_edge.triggered);
      end
    end
`endif

    cam_ingest u_ingest (
      .clk        (cam_clk[camera]),
      .rst_n      (write_reset_n),
      .cam_data   (cam_data[camera]),
      .cam_valid  (cam_valid[camera]),
      .cam_line   (cam_line[camera]),
      .cam_frame  (cam_frame[camera]),
      .cam_parity (cam_parity[camera]),
      .fifo_full  (fifo_full),
      .fifo_open  (fifo_open),
      .fifo_write (fifo_write),
      .fifo_word  (ingest_word)
    );

    cdc_fifo #(
      .WIDTH (FIFO_WIDTH),
      .DEPTH (32)
    ) u_fifo (
      .write_clk    (cam_clk[camera]),
      .write_rst_n  (write_reset_n),
      .write_enable (fifo_write),
      .write_data   (ingest_word),
      .write_full   (fifo_full),
      .write_open   (fifo_open),
      .read_clk     (core_clk),
      .read_rst_n   (read_reset_n),
      .read_clear   (read_clear),
      .read_enable  (fifo_read[camera]),
      .read_data    (fifo_word[camera]),
      .read_empty   (fifo_empty[camera]),
      .scan_en      (scan_en)
    );
  end

  // configuration from the register file
  logic        global_enable;
  logic [3:0]  camera_enable;
  logic [11:0] line_width [CAMERAS];
  logic [11:0] frame_height [CAMERAS];
  logic [11:0] cadence_blocks;
  logic [10:0] apid_stamp;
  logic [10:0] apid_guide;

  // camera state from the matcher
  logic [3:0]  frame_end;
  block_end_t  block_end;
  logic [3:0]  cadence_start;
  logic [3:0]  processing;
  logic [3:0]  exposure [CAMERAS];
  logic [11:0] block [CAMERAS];
  logic [31:0] cadence_count [CAMERAS];
  logic [31:0] frame_count [CAMERAS];
  logic [3:0]  frame_flags [CAMERAS];
  logic [5:0]  camera_flag_set [CAMERAS];

  // loader and matcher
  logic [3:0]   load_request;
  logic [11:0]  load_row [CAMERAS];
  logic [3:0]   load_set;
  logic [1:0]   load_priority [CAMERAS];
  logic         set_clear;
  logic         set_write;
  logic         set_done;
  logic [1:0]   set_camera;
  logic         set_select;
  logic [$clog2(ROW_WINDOWS)-1:0] set_slot;
  window_slot_t set_slot_data;
  logic [3:0]   window_overflow;

  // stamp table
  logic        table_csb0;
  logic        table_web0;
  logic [8:0]  table_addr0;
  logic [31:0] table_din0;
  logic [31:0] table_dout0;
  logic        table_csb1;
  logic [8:0]  table_addr1;
  logic [31:0] table_dout1;
  logic        loader_next_read;
  logic [8:0]  loader_next_address;

  // entries
  logic [7:0]  loader_lookup;
  entry_info_t loader_info;
  logic [7:0]  stamp_lookup;
  entry_info_t stamp_info;
  logic [3:0]  stamp_quality;
  logic [3:0]  frame_taken;
  logic [3:0]  cadence_taken;
  logic [1:0]  guide_search_camera;
  logic [3:0]  guide_search_group;
  logic [15:0] guide_search_hits;
  logic        stamp_sent;
  logic [7:0]  stamp_sent_entry;
  logic        guide_sent;
  logic [7:0]  guide_sent_entry;
  logic [7:0]  guide_lost [CAMERAS];
  logic        quality_parity_set;
  logic [7:0]  quality_parity_entry;
  logic        quality_saturated_set;
  logic        quality_dropped_set;
  logic [7:0]  quality_cosmic_entry;
  logic        quality_cosmic_copy;
  logic        quality_overflow_set;
  logic [7:0]  quality_overflow_entry;

  // block-end walk
  logic [3:0]  walk_hold;
  logic [3:0]  walk_pending;
  logic [3:0]  enable_block;
  logic [3:0]  hold_start;
  logic [3:0]  cadence_close;
  logic [3:0]  close_held;
  logic [3:0]  cadence_copy;
  logic        block_done;
  logic [1:0]  block_done_camera;
  logic        block_done_cadence;
  logic [3:0]  framer_busy;
  logic [1:0]  search_camera;
  logic        search_pending;
  logic [3:0]  search_group;
  logic [15:0] search_hits;
  logic [7:0]  walk_lookup;
  logic        walk_started;
  walk_slot_t  walk_slot;
  logic        walk_grant;
  logic        walk_busy;
  sum_word_t   capture_sum;
  logic [31:0] capture_minmax;

  // walk and framer access to the stamp table
  logic        walk_table_request;
  logic [8:0]  walk_table_address;
  logic        walk_table_grant;
  logic        walk_table_valid;
  logic        stamp_table_request;
  logic [8:0]  stamp_table_address;
  logic        stamp_table_grant;
  logic        stamp_table_valid;
  logic        guide_table_request;
  logic [8:0]  guide_table_address;
  logic        guide_table_grant;
  logic        guide_table_valid;
  logic [31:0] table_read_data;

  // pixel path
  pixel_token_t token;

  // accumulator memories
  logic        sum_csb0 [2];
  logic [8:0]  sum_addr0 [2];
  logic [31:0] sum_din0 [2];
  logic        sum_csb1 [2];
  logic [8:0]  sum_addr1 [2];
  logic [31:0] sum_dout1 [2];
  logic        minmax_csb0 [2];
  logic [8:0]  minmax_addr0 [2];
  logic [31:0] minmax_din0 [2];
  logic        minmax_csb1 [2];
  logic [8:0]  minmax_addr1 [2];
  logic [31:0] minmax_dout1 [2];
  logic        coadd_csb0 [2];
  logic [8:0]  coadd_addr0 [2];
  logic [31:0] coadd_din0 [2];
  logic        coadd_csb1 [2];
  logic [8:0]  coadd_addr1 [2];
  logic [31:0] coadd_dout1 [2];

  // co-add access of the stamp framer
  logic        framer_read_request;
  logic [9:0]  framer_read_address;
  logic        framer_read_grant;
  logic        framer_read_valid;
  logic [31:0] framer_read_data;
  logic        coadd_write;
  logic [1:0]  coadd_write_camera;
  logic [3:0]  stamp_overrun_set;

  // guide memory
  logic        guide_csb0;
  logic        guide_web0;
  logic [3:0]  guide_wmask0;
  logic [7:0]  guide_addr0;
  logic [31:0] guide_din0;
  logic        guide_csb1;
  logic [7:0]  guide_addr1;
  logic [31:0] guide_dout1;
  logic [1:0]  readout_busy [CAMERAS];
  logic [3:0]  guide_overrun_set;

  // register port crossing
  logic        host_request;
  logic        host_done;
  logic [31:0] host_rdata;

  window_loader #(
    .ROW_WINDOWS (ROW_WINDOWS)
  ) u_loader (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .load_request           (load_request),
    .load_row               (load_row),
    .load_set               (load_set),
    .load_priority          (load_priority),
    .set_clear              (set_clear),
    .set_write              (set_write),
    .set_done               (set_done),
    .set_camera             (set_camera),
    .set_select             (set_select),
    .set_slot               (set_slot),
    .set_slot_data          (set_slot_data),
    .window_overflow        (window_overflow),
    .table_csb1             (table_csb1),
    .table_addr1            (table_addr1),
    .table_dout1            (table_dout1),
    .table_next_read        (loader_next_read),
    .table_next_address     (loader_next_address),
    .entry_lookup           (loader_lookup),
    .entry_info             (loader_info),
    .quality_overflow_set   (quality_overflow_set),
    .quality_overflow_entry (quality_overflow_entry)
  );

  window_matcher #(
    .ROW_WINDOWS (ROW_WINDOWS)
  ) u_matcher (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .fifo_empty      (fifo_empty),
    .fifo_word       (fifo_word),
    .fifo_read       (fifo_read),
    .global_enable   (global_enable),
    .camera_enable   (camera_enable),
    .line_width      (line_width),
    .frame_height    (frame_height),
    .cadence_blocks  (cadence_blocks),
    .walk_hold       (walk_hold),
    .enable_block    (enable_block),
    .framer_busy     (framer_busy),
    .load_request    (load_request),
    .load_row        (load_row),
    .load_set        (load_set),
    .load_priority   (load_priority),
    .set_clear       (set_clear),
    .set_write       (set_write),
    .set_done        (set_done),
    .set_camera      (set_camera),
    .set_select      (set_select),
    .set_slot        (set_slot),
    .set_slot_data   (set_slot_data),
    .window_overflow (window_overflow),
    .token           (token),
    .frame_end       (frame_end),
    .block_end       (block_end),
    .cadence_start   (cadence_start),
    .processing      (processing),
    .exposure        (exposure),
    .block           (block),
    .cadence_count   (cadence_count),
    .frame_count     (frame_count),
    .frame_flags     (frame_flags),
    .camera_flag_set (camera_flag_set)
  );

  block_walk u_block_walk (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .block_end         (block_end),
    .framer_busy       (framer_busy),
    .walk_hold         (walk_hold),
    .walk_pending      (walk_pending),
    .enable_block      (enable_block),
    .hold_start        (hold_start),
    .cadence_close     (cadence_close),
    .close_held        (close_held),
    .cadence_copy      (cadence_copy),
    .walk_done         (block_done),
    .walk_done_camera  (block_done_camera),
    .walk_done_cadence (block_done_cadence),
    .search_camera     (search_camera),
    .search_pending    (search_pending),
    .search_group      (search_group),
    .search_hits       (search_hits),
    .entry_lookup      (walk_lookup),
    .entry_started     (walk_started),
    .table_request     (walk_table_request),
    .table_address     (walk_table_address),
    .table_grant       (walk_table_grant),
    .table_valid       (walk_table_valid),
    .table_data        (table_read_data),
    .slot              (walk_slot),
    .slot_grant        (walk_grant),
    .slot_busy         (walk_busy)
  );

  accumulator u_accumulator (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .token                (token),
    .walk_request         (walk_slot.valid),
    .walk_sweep           (walk_slot.sweep),
    .walk_address         (walk_slot.address),
    .walk_tag             (walk_slot.tag),
    .walk_grant           (walk_grant),
    .sum_csb0             (sum_csb0),
    .sum_addr0            (sum_addr0),
    .sum_din0             (sum_din0),
    .sum_csb1             (sum_csb1),
    .sum_addr1            (sum_addr1),
    .sum_dout1            (sum_dout1),
    .minmax_csb0          (minmax_csb0),
    .minmax_addr0         (minmax_addr0),
    .minmax_din0          (minmax_din0),
    .minmax_csb1          (minmax_csb1),
    .minmax_addr1         (minmax_addr1),
    .minmax_dout1         (minmax_dout1),
    .capture_sum          (capture_sum),
    .capture_minmax       (capture_minmax),
    .quality_parity_set   (quality_parity_set),
    .quality_parity_entry (quality_parity_entry)
  );

  cosmic_stage u_cosmic (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .walk                  (walk_slot),
    .walk_grant            (walk_grant),
    .capture_sum           (capture_sum),
    .capture_minmax        (capture_minmax),
    .coadd_csb0            (coadd_csb0),
    .coadd_addr0           (coadd_addr0),
    .coadd_din0            (coadd_din0),
    .coadd_csb1            (coadd_csb1),
    .coadd_addr1           (coadd_addr1),
    .coadd_dout1           (coadd_dout1),
    .framer_read_request   (framer_read_request),
    .framer_read_address   (framer_read_address),
    .framer_read_grant     (framer_read_grant),
    .framer_read_valid     (framer_read_valid),
    .framer_read_data      (framer_read_data),
    .quality_saturated_set (quality_saturated_set),
    .quality_dropped_set   (quality_dropped_set),
    .quality_entry         (quality_cosmic_entry),
    .quality_copy          (quality_cosmic_copy),
    .coadd_write           (coadd_write),
    .coadd_write_camera    (coadd_write_camera),
    .walk_busy             (walk_busy)
  );

  guide_store u_guide_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .token         (token),
    .guide_csb0    (guide_csb0),
    .guide_web0    (guide_web0),
    .guide_wmask0  (guide_wmask0),
    .guide_addr0   (guide_addr0),
    .guide_din0    (guide_din0),
    .readout_busy  (readout_busy),
    .overrun_set   (guide_overrun_set)
  );

  stamp_framer u_stamp_framer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .apid                 (apid_stamp),
    .cadence_count        (cadence_count),
    .hold_start           (hold_start),
    .cadence_close        (cadence_close),
    .cadence_taken        (cadence_taken),
    .close_held           (close_held),
    .block_done           (block_done),
    .block_done_camera    (block_done_camera),
    .block_done_cadence   (block_done_cadence),
    .walk_pending         (walk_pending),
    .busy                 (framer_busy),
    .entry_lookup         (stamp_lookup),
    .entry_info           (stamp_info),
    .entry_quality        (stamp_quality),
    .entry_sent           (stamp_sent),
    .entry_sent_index     (stamp_sent_entry),
    .table_request        (stamp_table_request),
    .table_address        (stamp_table_address),
    .table_grant          (stamp_table_grant),
    .table_valid          (stamp_table_valid),
    .table_data           (table_read_data),
    .coadd_read_request   (framer_read_request),
    .coadd_read_address   (framer_read_address),
    .coadd_read_grant     (framer_read_grant),
    .coadd_read_valid     (framer_read_valid),
    .coadd_read_data      (framer_read_data),
    .coadd_write          (coadd_write),
    .coadd_write_camera   (coadd_write_camera),
    .overrun_set          (stamp_overrun_set),
    .stamp_data           (stamp_data),
    .stamp_valid          (stamp_valid),
    .stamp_last           (stamp_last),
    .stamp_ready          (stamp_ready)
  );

  guide_framer u_guide_framer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .global_enable    (global_enable),
    .apid             (apid_guide),
    .frame_end        (frame_end),
    .frame_taken      (frame_taken),
    .frame_count      (frame_count),
    .frame_flags      (frame_flags),
    .search_camera    (guide_search_camera),
    .search_group     (guide_search_group),
    .search_hits      (guide_search_hits),
    .entry_sent       (guide_sent),
    .entry_sent_index (guide_sent_entry),
    .table_request    (guide_table_request),
    .table_address    (guide_table_address),
    .table_grant      (guide_table_grant),
    .table_valid      (guide_table_valid),
    .table_data       (table_read_data),
    .guide_csb1       (guide_csb1),
    .guide_addr1      (guide_addr1),
    .guide_dout1      (guide_dout1),
    .readout_busy     (readout_busy),
    .lost_count       (guide_lost),
    .guide_data       (guide_data),
    .guide_valid      (guide_valid),
    .guide_last       (guide_last),
    .guide_ready      (guide_ready)
  );

  reg_port u_reg_port (
    .clk          (host_clk),
    .rst_n        (host_reset_n),
    .core_reset_n (host_core_reset_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (host_request),
    .done         (host_done),
    .core_rdata   (host_rdata)
  );

  reg_file #(
    .ROW_WINDOWS (ROW_WINDOWS)
  ) u_reg_file (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .host_request           (host_request),
    .host_write             (reg_write),
    .host_address           (reg_addr),
    .host_wdata             (reg_wdata),
    .host_done              (host_done),
    .host_rdata             (host_rdata),
    .global_enable          (global_enable),
    .camera_enable          (camera_enable),
    .line_width             (line_width),
    .frame_height           (frame_height),
    .cadence_blocks         (cadence_blocks),
    .apid_stamp             (apid_stamp),
    .apid_guide             (apid_guide),
    .processing             (processing),
    .exposure               (exposure),
    .block                  (block),
    .cadence_count          (cadence_count),
    .camera_flag_set        (camera_flag_set),
    .stamp_overrun_set      (stamp_overrun_set),
    .guide_overrun_set      (guide_overrun_set),
    .frame_end              (frame_end),
    .frame_taken            (frame_taken),
    .cadence_taken          (cadence_taken),
    .cadence_copy           (cadence_copy),
    .cadence_start          (cadence_start),
    .guide_lost             (guide_lost),
    .loader_lookup          (loader_lookup),
    .loader_info            (loader_info),
    .stamp_lookup           (stamp_lookup),
    .stamp_info             (stamp_info),
    .stamp_quality          (stamp_quality),
    .stamp_sent             (stamp_sent),
    .stamp_sent_entry       (stamp_sent_entry),
    .guide_sent             (guide_sent),
    .guide_sent_entry       (guide_sent_entry),
    .quality_parity_set     (quality_parity_set),
    .quality_parity_entry   (quality_parity_entry),
    .quality_saturated_set  (quality_saturated_set),
    .quality_dropped_set    (quality_dropped_set),
    .quality_cosmic_entry   (quality_cosmic_entry),
    .quality_cosmic_copy    (quality_cosmic_copy),
    .quality_overflow_set   (quality_overflow_set),
    .quality_overflow_entry (quality_overflow_entry),
    .search_camera          (search_camera),
    .search_pending         (search_pending),
    .search_group           (search_group),
    .search_hits            (search_hits),
    .walk_lookup            (walk_lookup),
    .walk_started           (walk_started),
    .guide_search_camera    (guide_search_camera),
    .guide_search_group     (guide_search_group),
    .guide_search_hits      (guide_search_hits),
    .table_csb0             (table_csb0),
    .table_web0             (table_web0),
    .table_addr0            (table_addr0),
    .table_din0             (table_din0),
    .table_dout0            (table_dout0),
    .loader_next_read       (loader_next_read),
    .loader_next_address    (loader_next_address),
    .walk_table_request     (walk_table_request),
    .walk_table_address     (walk_table_address),
    .walk_table_grant       (walk_table_grant),
    .walk_table_valid       (walk_table_valid),
    .stamp_table_request    (stamp_table_request),
    .stamp_table_address    (stamp_table_address),
    .stamp_table_grant      (stamp_table_grant),
    .stamp_table_valid      (stamp_table_valid),
    .guide_table_request    (guide_table_request),
    .guide_table_address    (guide_table_address),
    .guide_table_grant      (guide_table_grant),
    .guide_table_valid      (guide_table_valid),
    .table_read_data        (table_read_data)
  );

  // memories
  sram_512x32 u_stamp_table (
    .clk    (core_clk),
    .csb0   (table_csb0),
    .web0   (table_web0),
    .wmask0 (4'hf),
    .addr0  (table_addr0),
    .din0   (table_din0),
    .dout0  (table_dout0),
    .csb1   (table_csb1),
    .addr1  (table_addr1),
    .dout1  (table_dout1)
  );

  // port 0 of the accumulator memories only writes
  sram_512x32 u_sum_bank0 (
    .clk    (core_clk),
    .csb0   (sum_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (sum_addr0[0]),
    .din0   (sum_din0[0]),
    .dout0  (),
    .csb1   (sum_csb1[0]),
    .addr1  (sum_addr1[0]),
    .dout1  (sum_dout1[0])
  );

  sram_512x32 u_sum_bank1 (
    .clk    (core_clk),
    .csb0   (sum_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (sum_addr0[1]),
    .din0   (sum_din0[1]),
    .dout0  (),
    .csb1   (sum_csb1[1]),
    .addr1  (sum_addr1[1]),
    .dout1  (sum_dout1[1])
  );

  sram_512x32 u_minmax_bank0 (
    .clk    (core_clk),
    .csb0   (minmax_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (minmax_addr0[0]),
    .din0   (minmax_din0[0]),
    .dout0  (),
    .csb1   (minmax_csb1[0]),
    .addr1  (minmax_addr1[0]),
    .dout1  (minmax_dout1[0])
  );

  sram_512x32 u_minmax_bank1 (
    .clk    (core_clk),
    .csb0   (minmax_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (minmax_addr0[1]),
    .din0   (minmax_din0[1]),
    .dout0  (),
    .csb1   (minmax_csb1[1]),
    .addr1  (minmax_addr1[1]),
    .dout1  (minmax_dout1[1])
  );

  sram_512x32 u_coadd_bank0 (
    .clk    (core_clk),
    .csb0   (coadd_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (coadd_addr0[0]),
    .din0   (coadd_din0[0]),
    .dout0  (),
    .csb1   (coadd_csb1[0]),
    .addr1  (coadd_addr1[0]),
    .dout1  (coadd_dout1[0])
  );

  sram_512x32 u_coadd_bank1 (
    .clk    (core_clk),
    .csb0   (coadd_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (coadd_addr0[1]),
    .din0   (coadd_din0[1]),
    .dout0  (),
    .csb1   (coadd_csb1[1]),
    .addr1  (coadd_addr1[1]),
    .dout1  (coadd_dout1[1])
  );

  sram_256x32 u_guide (
    .clk    (core_clk),
    .csb0   (guide_csb0),
    .web0   (guide_web0),
    .wmask0 (guide_wmask0),
    .addr0  (guide_addr0),
    .din0   (guide_din0),
    .dout0  (),
    .csb1   (guide_csb1),
    .addr1  (guide_addr1),
    .dout1  (guide_dout1)
  );

endmodule
