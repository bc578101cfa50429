lassign $argv out row_windows shape
set sources [lrange $argv 3 end]

# libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells
# the platform bars probe and multi-supply cells; delay cells are left to hold
# repair, and scan and enable flip-flops to the scan swap after the floorplan
set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb*
}

# design
if {$row_windows eq "default"} {
  read_rtl -top spu {*}$sources
} else {
  read_rtl -top spu -parameter ROW_WINDOWS=$row_windows {*}$sources
}

# registers
# sign-off compares the netlist with the RTL register by register, so no
# register is merged, dropped as constant or stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n host_rst_n cam_rst_n0 cam_rst_n1 cam_rst_n2 cam_rst_n3}

if {$shape eq "units"} {
  set_keep_hierarchy cam_ingest cdc_fifo window_loader window_matcher accumulator cosmic_stage guide_store stamp_framer guide_framer reg_port reg_file
}

# constraints
set_thread_count 4
read_sdc -read_dir /opt/signoff constraints/spu_func.sdc

# synthesis
if {$shape eq "flat"} {
  synthesize -stages $out/stages
} else {
  synthesize
}

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/setup_paths.rpt
report_check_types -violators > $out/electrical.rpt
report_self_check > $out/self_check.rpt

if {$shape eq "flat"} {
  write_netlist $out/spu.v
  write_register_record $out/registers.tsv
  write_reference -findings $out/reference.findings $out/reference.v
}
