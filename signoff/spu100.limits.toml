# SPU, 100 MHz speed grade: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size of release 2.1 (specification, section Size), from which
# the faster grade starts
cells = 54500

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

# functional clocks: the core at 100 MHz, the others as in the 75 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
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

# scan shift: every domain on one test clock at 25 MHz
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

# east: stamp stream to the downlink compressor, 65% of the core period
# each way (6.5 ns at 100 MHz)
[[timing.port]]
name = ["stamp_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# north: guide stream to the attitude-control neighbour, 6.0 ns each way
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

# sustained rate with every camera FIFO non-empty: one pixel per core cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# the 75 MHz grade's outline: the chip top keeps the slot
[[goal]]
figure = "die_area_um2"
max = 6200000
