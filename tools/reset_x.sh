#!/usr/bin/env bash
# four-state run of tb/reset_x_tb.sv in the simulator; $1 holds rtl/, $2 is the run folder
set -euo pipefail
source_root=$(cd "$1" && pwd)
run=$2
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$run/models"
for model in "$kit"/sky130_sram_macros/verilog/sky130_sram_{2kbyte_1rw1r_32x512_8,1kbyte_1rw1r_32x256_8}.v; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$run/models/$(basename "$model")"
done
files=$(python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
sources=()
for file in $files; do
  sources+=("$source_root/$file")
done
bench=$(pwd)/tb/reset_x_tb.sv
cd "$run"
status=0
poppy sim "${sources[@]}" "$bench" models/*.v -DFUNCTIONAL -DUNIT_DELAY=#0 \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  --top reset_x_tb > sim.log 2>&1 || status=$?
grep -v warning sim.log | tail -n 4
[ "$status" -eq 0 ] && grep -q '^BENCH PASS' sim.log
