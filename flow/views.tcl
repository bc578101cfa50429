# Hand-off views of the routed block.
# VIEW_CORNER names one corner; its session loads only that corner's cells,
# since with several corners loaded a timing view takes the slow corner's
# clock-to-output at the fast one too. VIEW_CORNER=none writes the abstract
# LEF and the netlist, which no corner changes.
set_thread_count $::env(FLOW_THREADS)
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {$corner eq "none"} {
  read_db $::env(FLOW_BUILD)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/spu.lef
  write_verilog $out/spu.v
  write_verilog -include_pwr_gnd $out/spu_power.v
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# the view's constraints name no driving cell, whose delay the model would
# otherwise count into every arc from a port; the memory factors follow the
# corner, and the slow corner's, over 2, draw a warning (STA-0469)
set ::env(TIMING_CORNER) $corner
utl::redirectStringBegin
set failed [catch {read_sdc $::env(VIEW_SDC)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed || [regexp {\[(WARNING|ERROR) STA-[0-9]+\]} [regsub -all {\[WARNING STA-0469\][^\n]*} $log {}]]} {
  error "views: $::env(VIEW_SDC) did not read cleanly: $message"
}

# constraints for the chip, resolved to the flat design and free of the helper
# that the block's own files source
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -map_hpins -no_timestamp $::env(VIEW_SDC_OUT)
  exit
}

extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $out/spu_$corner.spef
read_spef $out/spu_$corner.spef
puts [format "views %s: setup wns %.3f ns, hold wns %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name spu_$corner -cell_name spu $out/spu_$corner.lib
