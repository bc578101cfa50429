# clocks
# the tester drives one test clock into all six clock ports during shift
create_clock -name test_clk -period 40.0 [get_ports {core_clk host_clk cam_clk0 cam_clk1 cam_clk2 cam_clk3}]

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

# shift
# scan_mode bypasses the reset synchronisers and scan_en selects the scan
# input of every flip-flop and opens every clock gate; the tester holds all
# resets released for the whole of shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n host_rst_n cam_rst_n*}]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk host_clk cam_clk*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {cam_data* cam_valid* cam_line* cam_frame* cam_parity*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {stamp_ready guide_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {scan_in*}]
set_load 0.010 [all_outputs]

set_max_transition 0.5 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# south: scan
# the chip routes scan_in and scan_out to test pads, which takes up to a
# quarter of the shift period on each side
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# nothing captures them during shift; they keep their functional budgets
# against the test clock so that no port is left untimed
set ports [get_ports "cam_data* cam_valid* cam_line* cam_frame* cam_parity*"]
set_input_delay {*}$outside -max 32.0 $ports
set_input_delay {*}$outside -min 0.0 $ports

set_input_delay {*}$outside -max 8.7 [get_ports stamp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports stamp_ready]
set_output_delay {*}$outside -max 8.7 [get_ports {stamp_data[*] stamp_valid stamp_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {stamp_data[*] stamp_valid stamp_last}]

set_input_delay {*}$outside -max 6.0 [get_ports guide_ready]
set_input_delay {*}$outside -min 0.0 [get_ports guide_ready]
set_output_delay {*}$outside -max 6.0 [get_ports {guide_data[*] guide_valid guide_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {guide_data[*] guide_valid guide_last}]

set ports [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 10.0 $ports
set_input_delay {*}$outside -min 0.0 $ports
set_output_delay {*}$outside -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
