source $::env(FLOW_DIR)/setup.tcl
load_design 2_floorplan
read_constraints

# first placement, then the pins follow the cells
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/pins.tcl

# scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect
check_constraints

# timing-driven placement
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
save_stage 3_1_global_place

# repair and legalise
# conb_1 and and2_0 break the n-implant spacing (npc.2) beside some
# neighbours, so each keeps one site free on its side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
check_supplies

# placed timing at the slow corner
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [format "placed: wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_design_area

save_stage 3_place
write_verilog $::env(FLOW_BUILD)/3_place.v
