#!/usr/bin/env bash
# scan shift of a gate-level netlist in the simulator: $1 is the netlist, $2 the
# run folder, which holds scan_chains.svh
set -euo pipefail
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
run=$2
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$run/models"
for model in "$kit"/sky130_sram_macros/verilog/sky130_sram_{2kbyte_1rw1r_32x512_8,1kbyte_1rw1r_32x256_8}.v; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$run/models/$(basename "$model")"
done
bench=$(pwd)/tb/scan_shift_tb.sv
cd "$run"
status=0
# the cells' flip-flops and latches switch one unit after their clock, and
# every other cell at once, so that the clock trees add no race
poppy sim "$netlist" "$bench" models/*.v -I . -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  --top scan_shift_tb > sim.log 2>&1 || status=$?
grep -v -i warning sim.log | tail -n 12
[ "$status" -eq 0 ] && grep -q '^SCAN PASS' sim.log
