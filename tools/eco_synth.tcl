lassign $argv out like
set sources [lrange $argv 2 end]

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

# cells, as for the released netlist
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

read_rtl -top spu {*}$sources

# registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n host_rst_n cam_rst_n0 cam_rst_n1 cam_rst_n2 cam_rst_n3}

set_thread_count 4
read_sdc -read_dir /opt/signoff constraints/spu_func.sdc

# The released run writes how it built each operator, and the patched run
# builds them the same way, so that unchanged logic keeps its gates.
if {$like eq "none"} {
  synthesize -stages $out/stages
  report_choices > $out/choices.txt
} else {
  synthesize -stages $out/stages -like $like
}

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -digits 3 > $out/setup_paths.rpt
write_netlist $out/spu.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
