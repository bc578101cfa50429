# grade
# The 75 MHz grade runs core_clk at 13.333 ns and the 100 MHz grade at
# 10.0 ns; nothing else in these constraints depends on the grade but the
# budgets that count in core periods (specification, section Speed grades).
# Each grade's sign-off configuration sets CORE_PERIOD_NS, and the flow
# hands it the period that it builds to.
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 13.333
}
# the east port takes 65% of the core period each way, rounded up to 0.1 ns
# (8.7 ns at 75 MHz, 6.5 ns at 100 MHz)
set stamp_budget [expr {ceil($core_period * 6.5) / 10.0}]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
foreach camera {0 1 2 3} {
  create_clock -name cam_clk$camera -period 80.0 [get_ports cam_clk$camera]
}

set setup_uncertainty 0.4
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memory corner factors
# The memories have a typical view only. Their delays and setup checks are
# scaled to the corner by factors derived from the kit's standard cells
# (flow/memory_factors.py; specification, section Memories), with the 10% of
# a typical-only view at the typical corner and on the side that the corner
# cannot reach. Sign-off names the corner; a session with both corners loaded
# takes the slow corner's late and the fast corner's early factors.
if {[info exists ::SIGNOFF_CORNER]} {
  set memory_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(TIMING_CORNER)]} {
  set memory_corner $::env(TIMING_CORNER)
} else {
  set memory_corner both
}
set memory_factors {
  ss_100C_1v60 {2.24 0.90 2.69 0.90}
  tt_025C_1v80 {1.10 0.90 1.10 0.90}
  ff_n40C_1v95 {1.10 0.57 1.10 0.50}
  both {2.24 0.57 2.69 0.50}
}
lassign [dict get $memory_factors $memory_corner] late early late_check early_check
set memories [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay $late $memories
set_timing_derate -early -cell_delay $early $memories
set_timing_derate -late -cell_check $late_check $memories

# The memories' hold times are negative (-0.056 ns), so their scaled value
# asks more of a path, but a hold check derate under 1 reads as relief to
# sign-off. The difference is added to the hold uncertainty at the memories'
# clock pins instead. An uncertainty set on a pin replaces the clock's there
# for setup and hold alike, so these pins are given both: the clocks' setup
# uncertainty, and the larger hold uncertainty.
set memory_hold_ns -0.056
set memory_clock_pins [get_pins {*.u_macro/clk0 *.u_macro/clk1}]
set_clock_uncertainty -setup $setup_uncertainty $memory_clock_pins
set_clock_uncertainty -hold [expr {$hold_uncertainty - $memory_hold_ns * (1 - $early_check)}] \
  $memory_clock_pins

# scan off
# holding scan_mode low also selects the reset synchronisers, and scan_en
# selects the functional data input of every scan flip-flop
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
# the chip drives each pin from a buffer at the block edge, clocks from a
# clock buffer, and each output sees one buffer input and a short stub
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk host_clk cam_clk*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {cam_rst_n* cam_data* cam_valid* cam_line* cam_frame* cam_parity*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {stamp_ready guide_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_rst_n host_rst_n scan_in*}]
set_load 0.010 [all_outputs]

# the memories are characterised only up to 0.04 ns of input slew, which no
# net across the block can meet, so every net is held to the 0.5 ns that they
# allow on their other inputs
set_max_transition 0.5 [current_design]

# port budgets
source /opt/signoff/sdc.tcl

# west: cameras
foreach camera {0 1 2 3} {
  set outside [at_mean_arrival cam_clk$camera]
  set ports [get_ports "cam_data$camera\[*\] cam_valid$camera cam_line$camera cam_frame$camera cam_parity$camera"]
  set_input_delay {*}$outside -max 32.0 $ports
  set_input_delay {*}$outside -min 0.0 $ports
}

# east: stamp stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $stamp_budget [get_ports stamp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports stamp_ready]
set_output_delay {*}$outside -max $stamp_budget [get_ports {stamp_data[*] stamp_valid stamp_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {stamp_data[*] stamp_valid stamp_last}]

# north: guide stream
set_input_delay {*}$outside -max 6.0 [get_ports guide_ready]
set_input_delay {*}$outside -min 0.0 [get_ports guide_ready]
set_output_delay {*}$outside -max 6.0 [get_ports {guide_data[*] guide_valid guide_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {guide_data[*] guide_valid guide_last}]

# south: scan
# The chains begin and end on core_clk flip-flops, and the scan ports keep
# their shift budget of 10 ns here although they carry no functional data.
# At 100 MHz that budget would leave scan_out nothing of the period, so
# scan_out, which carries the last flip-flop of its chain, takes the east
# port's share there (6.5 ns).
set scan_out_budget [expr {$core_period > 10.0 ? 10.0 : $stamp_budget}]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# scan_in reaches only the scan data input (SCD) of the first flip-flop of
# each chain, which scan_en, held at 0 in this mode, deselects. The timer
# still checks setup at SCD, so the test clock's shift budget would be timed
# against core_clk. Setup from scan_in is therefore not timed in this mode,
# and its hold still is. Sign-off's equivalence of the final netlist, with
# scan_en held at 0, against the RTL, in which scan_in reaches no register,
# proves that no register takes scan_in in this mode.
set_false_path -setup -from [get_ports {scan_in[*]}]

# south: register port
# the host launches reg_write, reg_addr and reg_wdata, although the core
# domain captures them, so their budget counts from host_clk
set outside [at_mean_arrival host_clk]
set ports [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 10.0 $ports
set_input_delay {*}$outside -min 0.0 $ports
set_output_delay {*}$outside -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# resets
# each reset is asserted asynchronously and released through a synchroniser
# of its domain; the assertion must reach every synchroniser within one
# core_clk period, and no clock launches it, so hold is not timed
set resets [get_ports {core_rst_n host_rst_n cam_rst_n*}]
set_max_delay -ignore_clock_latency -from $resets $core_period
set_false_path -hold -from $resets

# a camera reset also enters a plain two-stage synchroniser on core_clk (the
# FIFO read side); a zero input delay gives that data path a launch so that it
# counts as constrained, and the bound above still decides its check
set_input_delay 0.0 -clock core_clk [get_ports {cam_rst_n*}]

# crossings
# every path between clocks ends in a synchroniser or is held data that one
# qualifies: Gray FIFO pointers, FIFO words, the register request and done
# levels, the held register address, data and read data, and the reset levels
# between the two sides of a FIFO. Each such pair of clocks is bounded to one
# core_clk period, so that a Gray pointer skews by less than a period of its
# faster clock and held data settles before its qualifier is seen. The clocks
# are unrelated, so hold is not timed.
foreach camera {0 1 2 3} {
  set_max_delay -ignore_clock_latency -from [get_clocks cam_clk$camera] -to [get_clocks core_clk] $core_period
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk$camera] $core_period
  set_false_path -hold -from [get_clocks cam_clk$camera] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk$camera]
}
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk] $core_period
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# the host holds reg_write, reg_addr and reg_wdata from before reg_req rises
# until reg_ack; the core takes them two core_clk edges after the request has
# passed a host_clk register and its synchroniser, so they get two core periods
# (the register port rules of the interface specification require the hold).
# The bound names the capturing registers, not the ports, so that the ports
# stay host_clk inputs whose words the synchronised request qualifies.
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_cells {u_reg_file.access_write* u_reg_file.access_address* u_reg_file.access_wdata*}] [expr {2 * $core_period}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
