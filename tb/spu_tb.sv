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
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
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

  // clocks
  initial begin
    core_clk = 0;
    wait (clocks_running);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    host_clk = 0;
    wait (clocks_running);
    #(3.1);
    forever begin
      #(host_period / 2.0);
      host_clk = ~host_clk;
    end
  end

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_camera
    initial begin
      cam_clk[camera] = 0;
      wait (clocks_running);
      #(camera_phase[camera]);
      forever begin
        #(camera_period[camera] / 2.0);
        cam_clk[camera] = ~cam_clk[camera];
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
      "cadence_order": return 1;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "throughput": test_throughput();
      "accumulate": test_accumulate();
      "loader": test_loader();
      "markers": test_markers();
      "resets": test_resets();
      "registers": test_registers();
      "entries": test_entries();
      "reset_transfer": test_reset_transfer();
      "reset_handshake": test_reset_handshake();
      "reset_length": test_reset_length();
      "reset_edge": test_reset_edge();
      "guide_lost": test_guide_lost();
      "block_ends": test_block_ends();
      "disable_at_cadence_end": test_disable_at_cadence_end();
      "walks": test_walks();
      "overrun": test_overrun(0);
      "overrun_reset": test_overrun(1);
      "worst_walks": test_worst_walks();
      "stream_walk": test_stream_walk();
      "empty_entries": test_empty_entries();
      "cut_table_write": test_cut_table_write();
      "cadence_order": test_cadence_order();
      default: ;
    endcase
  endtask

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
