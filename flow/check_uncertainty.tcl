# Clock uncertainty at the memories' clock pins, for the open timer (sta).
#
# An uncertainty set on a pin replaces the clock's there, for setup and hold
# alike, so a pin given a hold uncertainty alone is timed with no setup
# uncertainty. Sign-off's constraint check reads the clocks' uncertainty and
# not the pins', so this check stands in for it at the memories: it times the
# chip-select input of each port of each memory against that port's clock pin
# and reads the uncertainty of the setup and the hold check from the report.
# A pin with no timed check, a report line that can't be read or an
# uncertainty under the specification's figure fails.
#
# Environment: UNCERTAINTY_NETLIST, UNCERTAINTY_LIBS, UNCERTAINTY_SDC,
# UNCERTAINTY_MODE (a name for the report), UNCERTAINTY_DIR (where the
# timing reports go), UNCERTAINTY_SETUP_NS and UNCERTAINTY_HOLD_NS (the least
# uncertainty that each check must carry).

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set netlist [need_env UNCERTAINTY_NETLIST]
set libs [need_env UNCERTAINTY_LIBS]
set sdc [need_env UNCERTAINTY_SDC]
set mode [need_env UNCERTAINTY_MODE]
set report_dir [need_env UNCERTAINTY_DIR]
set least(max) [need_env UNCERTAINTY_SETUP_NS]
set least(min) [need_env UNCERTAINTY_HOLD_NS]
set check_name(max) setup
set check_name(min) hold

foreach path [concat $libs [list $netlist $sdc]] {
  if {![file isfile $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design spu
source $sdc

set clock_pins [get_pins -quiet {*.u_macro/clk0 *.u_macro/clk1}]
set failures 0
set checked 0
if {[llength $clock_pins] == 0} {
  puts "FAIL $mode: no memory clock pin found"
  exit 1
}
foreach clock_pin $clock_pins {
  set name [get_full_name $clock_pin]
  if {![regexp {^(.*)/clk([01])$} $name -> instance port]} {
    puts "FAIL $mode: $name: not a memory clock pin"
    incr failures
    continue
  }
  set data_pin [get_pins -quiet "$instance/csb$port"]
  if {[llength $data_pin] != 1} {
    puts "FAIL $mode: $instance/csb$port: not found"
    incr failures
    continue
  }
  foreach delay {max min} {
    set report [file join $report_dir \
      "${mode}_[regsub -all {[^A-Za-z0-9_]} $instance _]_csb${port}_$delay.rpt"]
    report_checks -to $data_pin -path_delay $delay -format full_clock_expanded \
      -digits 3 > $report
    set input [open $report]
    set text [read $input]
    close $input
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      puts "FAIL $mode: $instance/csb$port: no timed $check_name($delay) check (report $report)"
      incr failures
      continue
    }
    set values {}
    foreach line [split $text \n] {
      if {[string match "*clock uncertainty*" $line]} {
        if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+-?[0-9]+\.[0-9]+\s+clock uncertainty\s*$} $line -> value]} {
          puts "FAIL $mode: $instance/csb$port: unread line '$line' (report $report)"
          incr failures
          continue
        }
        lappend values [expr {abs($value)}]
      }
    }
    # the report leaves the line out where the uncertainty is 0
    if {[llength $values] > 1} {
      puts "FAIL $mode: $instance/csb$port: [llength $values] uncertainty lines in one $check_name($delay) check"
      incr failures
      continue
    }
    set value [expr {[llength $values] ? [lindex $values 0] : 0.0}]
    set verdict ok
    if {$value < $least($delay) - 1e-6} {
      set verdict FAIL
      incr failures
    }
    incr checked
    puts [format "%-4s %s: %s %s against %s: uncertainty %.3f ns, least %.3f ns" \
      $verdict $mode $instance/csb$port $check_name($delay) $name $value $least($delay)]
  }
}
set expected [expr {2 * [llength $clock_pins]}]
if {$checked != $expected} {
  puts "FAIL $mode: $checked of $expected checks read"
  incr failures
}
if {$failures} {
  puts "FAIL $mode: $failures of $expected checks at the memory clock pins fail"
  exit 1
}
puts "PASS $mode: every setup and hold check at the [llength $clock_pins] memory clock pins carries its uncertainty"
