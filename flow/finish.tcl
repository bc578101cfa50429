define_corners ss_100C_1v60 ff_n40C_1v95
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss_100C_1v60 $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff_n40C_1v95 $lib
}

# The libraries are read per corner above, so the common setup must read none.
set ::env(SLOW_LIBS) {}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 6
load_design 5_eco
set ::clock_tree_built 1
read_constraints

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# final timing on the routed wires
# parasitics by the kit's rules, the largest at the slow corner and the
# smallest at the fast one
foreach {corner rules} [list ss_100C_1v60 $::env(EXTRACTION_RULES_SLOW) ff_n40C_1v95 $::env(EXTRACTION_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FLOW_BUILD)/6_final.$corner.spef
}
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final.$corner.spef
}
set report $::env(FLOW_BUILD)/6_final_timing.rpt
report_tns > $report
report_wns >> $report
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  report_checks -scene $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_checks -scene $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  puts [format "final %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_design_area

save_stage 6_final
write_verilog $::env(FLOW_BUILD)/6_final.v
