# Lists every register clock pin of a stage with 1 if a clock gate stands
# above it and 0 if not, so that two stages can be compared: no stage after
# placement may move a register between a gated and an ungated clock.
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(GATES_STAGE)
if {[info exists ::env(GATES_CASE)]} {
  puts "case: $::env(GATES_CASE)"
  source $::env(GATES_CASE)
}
set gates [gates_of_registers]
set out [open $::env(GATES_OUT) w]
foreach pin [lsort [dict keys $gates]] {
  puts $out "$pin [dict get $gates $pin]"
}
close $out
puts "clock gates: [dict size $gates] register clock pins written to $::env(GATES_OUT)"
