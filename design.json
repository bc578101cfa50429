{
  "top": "spu",
  "files": [
    "rtl/spu_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/cam_ingest.sv",
    "rtl/cdc_fifo.sv",
    "rtl/window_loader.sv",
    "rtl/window_matcher.sv",
    "rtl/prefix_adder.sv",
    "rtl/accumulator.sv",
    "rtl/block_walk.sv",
    "rtl/cosmic_stage.sv",
    "rtl/guide_store.sv",
    "rtl/crc16.sv",
    "rtl/skid_buffer.sv",
    "rtl/stamp_framer.sv",
    "rtl/guide_framer.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/spu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "cam_clk0", "period_ns": 80.0, "target_ns": 80.0},
    {"port": "cam_clk1", "period_ns": 80.0, "target_ns": 80.0},
    {"port": "cam_clk2", "period_ns": 80.0, "target_ns": 80.0},
    {"port": "cam_clk3", "period_ns": 80.0, "target_ns": 80.0},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false},
    {"port": "cam_rst_n0", "active": "low", "sync": false},
    {"port": "cam_rst_n1", "active": "low", "sync": false},
    {"port": "cam_rst_n2", "active": "low", "sync": false},
    {"port": "cam_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "spu_tb",
    "files": ["model/spu_model.sv", "tb/spu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      {"name": "test=workload", "plusargs": "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1"},
      {"name": "test=throughput,registers,stream_walk", "plusargs": "+test=throughput,registers,stream_walk +seed=2 +verilator+rand+reset+2 +verilator+seed+2"},
      {"name": "test=accumulate,owed_notices", "plusargs": "+test=accumulate,owed_notices +seed=3 +verilator+rand+reset+2 +verilator+seed+3"},
      {"name": "test=loader,cut_table_write,cadence_order", "plusargs": "+test=loader,cut_table_write,cadence_order +seed=4 +verilator+rand+reset+2 +verilator+seed+4"},
      {"name": "test=markers,worst_walks", "plusargs": "+test=markers,worst_walks +seed=5 +verilator+rand+reset+2 +verilator+seed+5"},
      {"name": "test=resets,scan_reset", "plusargs": "+test=resets,scan_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6"},
      {"name": "test=block_ends,disable_at_cadence_end,stamp_pending", "plusargs": "+test=block_ends,disable_at_cadence_end,stamp_pending +seed=7 +verilator+rand+reset+2 +verilator+seed+7"},
      {"name": "test=entries,walks", "plusargs": "+test=entries,walks +seed=8 +verilator+rand+reset+2 +verilator+seed+8"},
      {"name": "test=reset_transfer", "plusargs": "+test=reset_transfer +seed=9 +verilator+rand+reset+2 +verilator+seed+9"},
      {"name": "test=reset_handshake,empty_entries,short_frames", "plusargs": "+test=reset_handshake,empty_entries,short_frames +seed=10 +verilator+rand+reset+2 +verilator+seed+10"},
      {"name": "test=reset_length", "plusargs": "+test=reset_length +seed=11 +verilator+rand+reset+2 +verilator+seed+11"},
      {"name": "test=guide_lost,overrun,guide_pending", "plusargs": "+test=guide_lost,overrun,guide_pending +seed=12 +verilator+rand+reset+2 +verilator+seed+12"}
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spu_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/spu_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
