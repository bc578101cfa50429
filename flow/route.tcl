define_corners ss_100C_1v60 ff_n40C_1v95
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss_100C_1v60 $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff_n40C_1v95 $lib
}

# The libraries are read per corner above, so the common setup must read none.
# The layout comes in as DEF, so that the memories take the antenna figures
# of the run-time copies of their LEF.
set ::env(SLOW_LIBS) {}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 6
read_def $::env(FLOW_BUILD)/4_cts.def
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# supplies
# The connection rules live in the database and do not travel in DEF.
add_global_connection -net $::env(POWER_NET) -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_supplies
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

proc report_stage {stage} {
  foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
    puts [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
}

# global route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(FLOW_BUILD)/5_congestion.rpt
estimate_parasitics -global_routing
report_stage "global route"

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "repaired global route"

# antennas
# The memories' inputs have gate areas only in the run-time LEF copies.
global_route -start_incremental
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies
save_stage 5_1_global_route

# detailed route
detailed_route -output_drc $::env(FLOW_BUILD)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_BUILD)/5_route_antenna.rpt

# parasitics by the kit's rules, the largest at the slow corner and the
# smallest at the fast one
foreach {corner rules} [list ss_100C_1v60 $::env(EXTRACTION_RULES_SLOW) ff_n40C_1v95 $::env(EXTRACTION_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FLOW_BUILD)/5_route.$corner.spef
}
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.$corner.spef
}
set report $::env(FLOW_BUILD)/5_route_timing.rpt
report_tns > $report
report_wns >> $report
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  report_checks -scene $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_checks -scene $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
global_connect
check_supplies
report_stage "routed"
report_design_area

save_stage 5_route
