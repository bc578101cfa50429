# SPU block: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size, corrected at RTL freeze: the state of the 256 table entries
# is kept in flip-flops, and the window count is at its smallest
cells = 44000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["cam_clk0", "cam_clk1", "cam_clk2", "cam_clk3"]
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift: every domain on one test clock
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# west: camera ports on their own camera clock
[[timing.port]]
name = ["cam_data*", "cam_valid*", "cam_line*", "cam_frame*", "cam_parity*"]
modes = ["func"]
input_ns = [0.0, 32.0]

# east: stamp stream to the downlink compressor
[[timing.port]]
name = ["stamp_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# north: guide stream to the attitude-control neighbour
[[timing.port]]
name = ["guide_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# south: register port on host_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained rate with every camera FIFO non-empty
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# outline at 45% starting utilisation, about 1.4 wide to 1 tall
[[goal]]
figure = "die_area_um2"
max = 6200000
