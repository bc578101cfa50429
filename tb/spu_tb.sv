`timescale 1ns/1ps

module spu_tb;
  import spu_model_pkg::*;

  typedef string string_list_t [$];

  localparam int SLOT = 256;
  localparam int ROW_KEY = 4096;

  // run settings
  string test_name;
  int seed;
  real core_period;
  real host_period;
  real camera_period [CAMERAS];
  real camera_phase [CAMERAS];
  bit clocks_running;
  realtime run_limit;
  realtime scenario_start;
  string scenarios [$];

  // clocks, resets and ports
  logic core_clk;
  logic host_clk;
  logic cam_clk [CAMERAS];
  logic core_rst_n;
  logic host_rst_n;
  logic cam_rst_n [CAMERAS];

  // scan test: every clock port follows test_clk while test_clocking is set
  logic test_clk = 1'b0;
  bit test_clocking = 1'b0;

  logic [15:0] cam_data [CAMERAS];
  logic cam_valid [CAMERAS];
  logic cam_line [CAMERAS];
  logic cam_frame [CAMERAS];
  logic cam_parity [CAMERAS];

  logic [31:0] stamp_data;
  logic stamp_valid;
  logic stamp_last;
  logic stamp_ready;
  logic [31:0] guide_data;
  logic guide_valid;
  logic guide_last;
  logic guide_ready;

  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [7:0] scan_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  spu dut (
    .cam_clk0    (cam_clk[0]),
    .cam_clk1    (cam_clk[1]),
    .cam_clk2    (cam_clk[2]),
    .cam_clk3    (cam_clk[3]),
    .cam_rst_n0  (cam_rst_n[0]),
    .cam_rst_n1  (cam_rst_n[1]),
    .cam_rst_n2  (cam_rst_n[2]),
    .cam_rst_n3  (cam_rst_n[3]),
    .cam_data0   (cam_data[0]),
    .cam_data1   (cam_data[1]),
    .cam_data2   (cam_data[2]),
    .cam_data3   (cam_data[3]),
    .cam_valid0  (cam_valid[0]),
    .cam_valid1  (cam_valid[1]),
    .cam_valid2  (cam_valid[2]),
    .cam_valid3  (cam_valid[3]),
    .cam_line0   (cam_line[0]),
    .cam_line1   (cam_line[1]),
    .cam_line2   (cam_line[2]),
    .cam_line3   (cam_line[3]),
    .cam_frame0  (cam_frame[0]),
    .cam_frame1  (cam_frame[1]),
    .cam_frame2  (cam_frame[2]),
    .cam_frame3  (cam_frame[3]),
    .cam_parity0 (cam_parity[0]),
    .cam_parity1 (cam_parity[1]),
    .cam_parity2 (cam_parity[2]),
    .cam_parity3 (cam_parity[3]),
    .stamp_data  (stamp_data),
    .stamp_valid (stamp_valid),
    .stamp_last  (stamp_last),
    .stamp_ready (stamp_ready),
    .guide_data  (guide_data),
    .guide_valid (guide_valid),
    .guide_last  (guide_last),
    .guide_ready (guide_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  `include "spu_tb_frames.svh"
  `include "spu_tb_checks.svh"
  `include "spu_tb_host.svh"
  `include "spu_tb_tests.svh"
  `include "spu_tb_resets.svh"
  `include "spu_tb_walks.svh"
  `include "spu_tb_order.svh"
  `include "spu_tb_framers.svh"
  `include "spu_tb_ingest.svh"

  // clocks; once test_clocking is set, each clock is parked low at its next half period and then follows
  // test_clk until test_clocking clears, after which it runs on from low
  initial begin
    core_clk = 0;
    wait (clocks_running);
    forever begin
      #(core_period / 2.0);
      if (test_clocking) begin
        core_clk = 0;
        while (test_clocking) begin
          @(test_clk or test_clocking);
          core_clk = test_clk && test_clocking;
        end
      end else begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    host_clk = 0;
    wait (clocks_running);
    #(3.1);
    forever begin
      #(host_period / 2.0);
      if (test_clocking) begin
        host_clk = 0;
        while (test_clocking) begin
          @(test_clk or test_clocking);
          host_clk = test_clk && test_clocking;
        end
      end else begin
        host_clk = ~host_clk;
      end
    end
  end

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_camera
    initial begin
      cam_clk[camera] = 0;
      wait (clocks_running);
      #(camera_phase[camera]);
      forever begin
        #(camera_period[camera] / 2.0);
        if (test_clocking) begin
          cam_clk[camera] = 0;
          while (test_clocking) begin
            @(test_clk or test_clocking);
            cam_clk[camera] = test_clk && test_clocking;
          end
        end else begin
          cam_clk[camera] = ~cam_clk[camera];
        end
      end
    end

    initial begin
      cam_valid[camera] = 0;
      cam_data[camera] = 0;
      cam_line[camera] = 0;
      cam_frame[camera] = 0;
      cam_parity[camera] = 0;
    end

    always @(negedge cam_clk[camera]) begin
      step_camera(camera);
    end

    // the model sees each pixel as the ingest samples it
    always @(posedge cam_clk[camera]) begin
      if (model_ready && cam_valid[camera]) begin
        if (cam_rst_n[camera] && core_rst_n) begin
          if (overflow_due[camera]) begin
            model.fifo_overflow(camera);
          end
          model.pixel(camera, cam_data[camera], cam_line[camera], cam_frame[camera], cam_parity[camera]);
          report_model_problems();
          offered[camera]++;
        end
      end
    end

    always @(negedge cam_rst_n[camera]) begin
      if (model_ready) begin
        model.camera_reset(camera);
        report_model_problems();
      end
    end
  end

  // port digest: every port's value at every rising clock edge, with the
  // edge's time, folded into one FNV-1a sum per clock; two runs with equal
  // digests drove and saw the same traffic
  longint unsigned digest [6];

  function automatic longint unsigned digest_step(longint unsigned sum, logic [127:0] value);
    longint unsigned next;
    next = sum;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      next = (next ^ longint'(value[byte_index * 8 +: 8])) * 64'h100000001b3;
    end
    return next;
  endfunction

  function automatic longint unsigned edge_time();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    foreach (digest[index]) begin
      digest[index] = 64'hcbf29ce484222325;
    end
  end

  always @(posedge core_clk) begin
    digest[4] <= digest_step(digest_step(digest[4], 128'(edge_time())),
                             {core_rst_n, stamp_data, stamp_valid, stamp_last, stamp_ready,
                              guide_data, guide_valid, guide_last, guide_ready});
  end

  always @(posedge host_clk) begin
    digest[5] <= digest_step(digest_step(digest[5], 128'(edge_time())),
                             {host_rst_n, core_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata});
  end

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_digest
    always @(posedge cam_clk[camera]) begin
      digest[camera] <= digest_step(digest_step(digest[camera], 128'(edge_time())),
                                    {cam_rst_n[camera], core_rst_n, cam_data[camera], cam_valid[camera],
                                     cam_line[camera], cam_frame[camera], cam_parity[camera]});
    end
  end

  function automatic void print_digest(string label);
    $display("DIGEST %s cam0 %016h cam1 %016h cam2 %016h cam3 %016h core %016h host %016h", label,
             digest[0], digest[1], digest[2], digest[3], digest[4], digest[5]);
  endfunction

  always @(negedge core_rst_n) begin
    if (model_ready) begin
      model.core_reset();
      flush_streams();
    end
  end

  always @(posedge core_rst_n) begin
    if (model_ready) begin
      model.core_released(core_period);
    end
  end

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.333;
    end
    void'($urandom(seed));
    if ($test$plusargs("verilator+rand+reset+2")) begin
      $display("run %s, seed %0d, random start state", test_name, seed);
    end else begin
      $display("run %s, seed %0d, start state as the simulator sets it", test_name, seed);
    end
    host_period = 20.0;
    camera_period = '{80.0, 80.0, 80.0, 80.0};
    camera_phase = '{0.0, 23.7, 41.3, 66.9};
    run_limit = 10ms;
    model = new(16);
    model_ready = 1;

    // a run plays the tests of a comma-separated list one after another
    scenarios = split_list(test_name);
    foreach (scenarios[index]) begin
      if (!known_test(scenarios[index])) begin
        $display("BENCH FAIL unknown test %s", scenarios[index]);
        $finish;
      end
    end
    foreach (scenarios[index]) begin
      if (index > 0) begin
        next_scenario();
      end
      run_test(scenarios[index]);
    end
    finish_run();
  end

  function automatic string_list_t split_list(string text);
    string_list_t parts;
    int first;
    first = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ",") begin
        parts.push_back(text.substr(first, position - 1));
        first = position + 1;
      end
    end
    return parts;
  endfunction

  function automatic bit known_test(string name);
    case (name)
      "workload", "throughput", "accumulate", "loader", "markers", "resets", "registers", "entries",
      "reset_transfer", "reset_handshake", "reset_length", "reset_edge", "guide_lost", "block_ends",
      "disable_at_cadence_end", "walks", "overrun", "overrun_reset", "worst_walks", "stream_walk", "empty_entries", "cut_table_write",
      "cadence_order", "guide_pending", "stamp_pending", "short_frames", "owed_notices", "scan_reset": return 1;
      default: return 0;
    endcase
  endfunction

  // each test runs in a process of its own: the simulator then builds the
  // code of each test apart, where one process for all took most of the
  // build time
  int requested_test;

  task automatic run_test(string name);
    case (name)
      "workload": requested_test = 1;
      "throughput": requested_test = 2;
      "accumulate": requested_test = 3;
      "loader": requested_test = 4;
      "markers": requested_test = 5;
      "resets": requested_test = 6;
      "registers": requested_test = 7;
      "entries": requested_test = 8;
      "reset_transfer": requested_test = 9;
      "reset_handshake": requested_test = 10;
      "reset_length": requested_test = 11;
      "reset_edge": requested_test = 12;
      "guide_lost": requested_test = 13;
      "block_ends": requested_test = 14;
      "disable_at_cadence_end": requested_test = 15;
      "walks": requested_test = 16;
      "overrun": requested_test = 17;
      "overrun_reset": requested_test = 18;
      "worst_walks": requested_test = 19;
      "stream_walk": requested_test = 20;
      "empty_entries": requested_test = 21;
      "cut_table_write": requested_test = 22;
      "cadence_order": requested_test = 23;
      "guide_pending": requested_test = 24;
      "stamp_pending": requested_test = 25;
      "short_frames": requested_test = 26;
      "owed_notices": requested_test = 27;
      "scan_reset": requested_test = 28;
      default: ;
    endcase
    wait (requested_test == 0);
    print_digest(name);
  endtask

  initial forever begin
    wait (requested_test == 1);
    test_workload();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 2);
    test_throughput();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 3);
    test_accumulate();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 4);
    test_loader();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 5);
    test_markers();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 6);
    test_resets();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 7);
    test_registers();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 8);
    test_entries();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 9);
    test_reset_transfer();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 10);
    test_reset_handshake();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 11);
    test_reset_length();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 12);
    test_reset_edge();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 13);
    test_guide_lost();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 14);
    test_block_ends();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 15);
    test_disable_at_cadence_end();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 16);
    test_walks();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 17);
    test_overrun(0);
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 18);
    test_overrun(1);
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 19);
    test_worst_walks();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 20);
    test_stream_walk();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 21);
    test_empty_entries();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 22);
    test_cut_table_write();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 23);
    test_cadence_order();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 24);
    test_guide_pending();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 25);
    test_stamp_pending();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 26);
    test_short_frames();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 27);
    test_owed_notices();
    requested_test = 0;
  end

  initial forever begin
    wait (requested_test == 28);
    test_scan_reset();
    requested_test = 0;
  end

  // watchdog; each test of a run sets its own limit, counted from its start
  initial begin
    #1;
    wait (clocks_running);
    while ($realtime < scenario_start + run_limit) begin
      #(scenario_start + run_limit - $realtime);
    end
    fail($sformatf("watchdog: run %s still going at %0.1f us", test_name, $realtime / 1000.0));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
