set mode $::env(CLOCK_MODE)
set corners [list ss_100C_1v60 ff_n40C_1v95]
set slow [lindex $corners 0]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_NS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_NS)
set group_limit [expr {$::env(CLOCK_GROUP_LIMIT_PS) / 1000.0}]

define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss_100C_1v60 $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff_n40C_1v95 $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_REPORT_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
# parasitics by the kit's rules, the largest at the slow corner and the
# smallest at the fast one, or sign-off's own extraction where it is given
if {[info exists ::env(CLOCK_REPORT_SPEF_DIR)] && $::env(CLOCK_REPORT_SPEF_DIR) ne ""} {
  set spef $::env(CLOCK_REPORT_SPEF_DIR)/
  set extraction "sign-off's parasitics in $::env(CLOCK_REPORT_SPEF_DIR)"
} else {
  set spef [file rootname $::env(CLOCK_REPORT)].
  set extraction "parasitics extracted by the kit's rules (largest at ss, smallest at ff)"
  foreach {corner rules} [list ss_100C_1v60 $::env(EXTRACTION_RULES_SLOW) ff_n40C_1v95 $::env(EXTRACTION_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $spef$corner.spef
  }
}
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  if {![file exists $spef$corner.spef]} {
    error "clock report: missing parasitics $spef$corner.spef"
  }
  read_spef -corner $corner $spef$corner.spef
}

# early and late clock arrival at a pin, in ns
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "clock report: no arrival of $clock at [get_full_name $pin] in: $text"
  }
  if {$rise_early eq "---"} {
    set rise_early $fall_early
    set rise_late $fall_late
  }
  if {![string is double -strict $rise_early] || ![string is double -strict $rise_late]} {
    error "clock report: unreadable arrival of $clock at [get_full_name $pin] in: $text"
  }
  list $rise_early $rise_late
}

proc middle {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set failures {}
proc check {what value limit} {
  if {$value > $limit} {
    lappend ::failures [format "%s: %.3f over %.3f" $what $value $limit]
    return over
  }
  return met
}

# skew schedule groups
set group_pins [dict create]
set group_offsets [dict create]
set grouped [dict create]
set schedule [open $::env(SKEW_SCHEDULE)]
while {[gets $schedule line] >= 0} {
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    error "clock report: unreadable schedule line '$line'"
  }
  lassign $line group offset_ps
  switch -glob -- $group {
    u_* {
      set pins [get_pins -quiet [list $group.u_macro/clk0 $group.u_macro/clk1]]
    }
    accumulator_capture {
      set pins [get_pins -quiet [lmap pattern $::env(CAPTURE_REGISTERS) {string cat $pattern /CLK}]]
    }
    accumulator_result {
      set pins [get_pins -quiet [lmap pattern $::env(RESULT_REGISTERS) {string cat $pattern /CLK}]]
    }
    default {
      error "clock report: unknown group $group"
    }
  }
  if {![llength $pins]} {
    error "clock report: group $group has no clock pins in the layout"
  }
  dict set group_pins $group $pins
  dict set group_offsets $group [expr {$offset_ps / 1000.0}]
  foreach pin $pins {
    dict set grouped [get_full_name $pin] $group
  }
}
close $schedule

# sinks of each clock
# Ordinary registers exclude memories, clock gates and the scheduled groups.
set ordinary [dict create]
set sinks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set ordinary $name {}
  dict set sinks $name {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *dlclkp* $master]} {
      continue
    }
    dict lappend sinks $name $pin
    if {![string match sky130_sram_* $master] && ![dict exists $grouped [get_full_name $pin]]} {
      dict lappend ordinary $name $pin
    }
  }
  if {![llength [dict get $ordinary $name]]} {
    error "clock report: $name reaches no ordinary register"
  }
}

set output [open $::env(CLOCK_REPORT) w]
puts $output "Clock arrivals ($mode)"
puts $output [string repeat = [string length "Clock arrivals ($mode)"]]
puts $output ""
puts $output "Layout: $::env(CLOCK_REPORT_DEF), with $extraction."
puts $output "Arrivals are midway between early and late, in ns. Insertion is the latest late arrival at any sink."
puts $output ""

# domains
set rows {}
set mean_arrival [dict create]
foreach corner $corners {
  dict for {name pins} $ordinary {
    set times [lmap pin $pins {middle [arrival $pin $name $corner]}]
    set lates [lmap pin [dict get $sinks $name] {lindex [arrival $pin $name $corner] 1}]
    set mean [mean $times]
    dict set mean_arrival $name $corner $mean
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set insertion_state [check "$name insertion at $corner" $insertion $insertion_limit]
    set skew_state [check "$name skew at $corner" $skew $skew_limit]
    lappend rows [list $name $corner [llength $pins] [format %.3f $mean] \
      [format %.3f $insertion] $insertion_state [format %.3f $skew] $skew_state]
  }
}
set header [list domain corner registers mean_ns insertion_ns "limit $insertion_limit" skew_ns "limit $skew_limit"]

proc write_table {output header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $output $rule
  puts $output [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]
  puts $output $rule
  foreach row $rows {
    puts $output [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]
  }
  puts $output $rule
  puts $output ""
}
write_table $output $header $rows

# groups against their offsets, from the mean of the ordinary core_clk registers
if {$mode eq "func"} {
  set rows {}
  dict for {group pins} $group_pins {
    set offset [dict get $group_offsets $group]
    set row [list $group [format %.0f [expr {$offset * 1000}]]]
    foreach corner $corners {
      set reference [dict get $mean_arrival core_clk $corner]
      set times [lmap pin $pins {expr {[middle [arrival $pin core_clk $corner]] - $reference}}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend row [format "%.0f to %.0f" [expr {$low * 1000}] [expr {$high * 1000}]]
      if {$corner eq $slow} {
        set distance [expr {max(abs($low - $offset), abs($high - $offset))}]
        lappend row [format %.0f [expr {$distance * 1000}]] [check "$group offset at $corner" $distance $group_limit]
      }
    }
    lappend rows $row
  }
  # the same table as plain columns, for the hand-off views
  set plain [open [file rootname $::env(CLOCK_REPORT)]_schedule.txt w]
  puts $plain "# skew schedule of [file tail $::env(CLOCK_REPORT_DEF)]: offset and measured arrival of each group against the mean of the ordinary core_clk registers, in ps"
  puts $plain [format "# core_clk mean arrival: %.3f ns at %s, %.3f ns at %s" \
    [dict get $mean_arrival core_clk $slow] $slow [dict get $mean_arrival core_clk [lindex $corners 1]] [lindex $corners 1]]
  puts $plain [format "%-20s %9s %10s %10s %10s %10s" group offset_ps ss_low_ps ss_high_ps ff_low_ps ff_high_ps]
  foreach row $rows {
    lassign $row group offset slow_range - - fast_range
    lassign [split [string map {" to " " "} $slow_range]] slow_low slow_high
    lassign [split [string map {" to " " "} $fast_range]] fast_low fast_high
    puts $plain [format "%-20s %9s %10s %10s %10s %10s" $group $offset $slow_low $slow_high $fast_low $fast_high]
  }
  close $plain
  puts $output "Scheduled groups, arrival against the mean of the ordinary core_clk registers, in ps."
  puts $output ""
  write_table $output [list group offset_ps "arrival at $slow" distance_ps \
    "limit [format %.0f [expr {$group_limit * 1000}]]" "arrival at [lindex $corners 1]"] $rows
}

# latest sinks of the core tree at the slow corner, with the gate above each
# and the cells between it and the port
proc clock_path {pin} {
  set cells {}
  set gate ""
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    if {[string match *dlclkp* [get_property $cell ref_name]] && $gate eq ""} {
      set gate [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != GATE && lib_pin_name != SCE"]]
  }
  list [llength $cells] $gate
}
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]] 0]
  lassign [[sta::sta_to_db_inst $root] getLocation] root_x root_y
  set latest [lsort -real -decreasing -index 0 [lmap pin [dict get $sinks core_clk] {list [lindex [arrival $pin core_clk $slow] 1] $pin}]]
  set rows {}
  foreach entry [lrange $latest 0 9] {
    lassign $entry time pin
    lassign [clock_path $pin] levels gate
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend rows [list [get_full_name $pin] [format %.3f $time] $levels [expr {$gate eq "" ? "none" : $gate}] \
      [format %.0f [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]]]
  }
  puts $output "Latest core_clk sinks at $slow (late arrival), with the cells between each and the port, the clock gate above it and its distance from the root."
  puts $output ""
  write_table $output [list sink late_ns cells gate distance_um] $rows
}

if {[llength $failures]} {
  puts $output "Over the limits:"
  puts $output ""
  foreach failure $failures {
    puts $output "* $failure"
  }
} else {
  puts $output "Every figure is within its limit."
}
close $output

set text [open $::env(CLOCK_REPORT)]
puts [read $text]
close $text
if {[llength $failures]} {
  puts "clock report: [llength $failures] figures over their limits"
  exit 1
}
