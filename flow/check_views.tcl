set_thread_count $::env(FLOW_THREADS)
set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)

# a view or constraint file that reads with a warning fails the check, but
# for the memories' slow-corner factor over 2 (STA-0469); the constraints
# take the memory factors of the corner
set ::env(TIMING_CORNER) $corner
proc read_cleanly {args} {
  utl::redirectStringBegin
  set failed [catch {{*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed || [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} [regsub -all {\[WARNING STA-0469\][^\n]*} $log {}]]} {
    error "check views: $args did not read cleanly: $message"
  }
}

read_lef $::env(TECH_LEF)

# the routed block, or the block as one Liberty cell in a top
if {$session eq "flat"} {
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_cleanly read_def $::env(CHECK_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_cleanly read_sdc $::env(CHECK_SDC)
  read_cleanly read_spef $::env(CHECK_SPEF)
} elseif {$session eq "block"} {
  read_cleanly read_lef $::env(CHECK_LEF)
  read_cleanly read_liberty $::env(CHECK_LIB)
  read_cleanly read_verilog $::env(CHECK_TOP)
  read_cleanly link_design spu_view_top
  read_cleanly read_sdc $::env(CHECK_SDC)
} else {
  error "check views: CHECK_SESSION must be flat or block, not $session"
}

# slew at every input port, clocks included; the view was written with none
set slew $::env(CHECK_INPUT_SLEW)
if {$slew > 0} {
  set_input_transition $slew [all_inputs]
}

set out [open $::env(CHECK_OUT) w]
foreach clock [all_clocks] {
  puts $out [format "clock %s %.4f %s" [get_name $clock] [get_property $clock period] \
    [get_full_name [get_property $clock sources]]]
}

# Every figure counts from zero at the port, as the Liberty's arcs do. The
# ports' own delays are therefore replaced, one launching clock at a time, so
# that each path found is launched and captured by the same clock.
proc zero_port_delays {clock} {
  utl::redirectStringBegin
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]
  set log [utl::redirectStringEnd]
  foreach line [split [string trim $log] "\n"] {
    if {$line ne "" && ![string match {*STA-9738*} $line]} {
      error "check views: unexpected message while the port delays were set: $line"
    }
  }
}

proc ns {value} {
  sta::time_sta_ui $value
}

# clock latency at the capturing pin, also for paths under a bound that
# ignores clock latency
proc capture_latency {end} {
  expr {[ns [$end target_clk_arrival]] - [ns [$end target_clk_time]]}
}

proc edge_name {edge} {
  expr {[$edge transition] eq "^" ? "rising" : "falling"}
}

# setup and hold of an input: data delay from the port, less the clock's
# latency at the capturing pin, plus the check's own margin
proc input_figures {out clock} {
  set name [get_name $clock]
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set capture [$end endpoint_clock]
        if {$capture eq "NULL" || [get_name $capture] ne $name} {
          continue
        }
        set role [$end check_role]
        set data [expr {[ns [$end data_arrival_time]] - [ns [[lindex [$end points] 0] arrival]]}]
        set latency [capture_latency $end]
        set margin [ns [$end margin]]
        if {$side eq "max"} {
          set kind setup
          set figure [expr {$data - $latency + $margin}]
        } else {
          set kind hold
          set figure [expr {$latency - $data + $margin}]
        }
        set edge [edge_name [$end target_clk_edge]]
        puts $out [format "input %s %s %s %s %.5f %s %s" [get_full_name $port] $kind $name $edge $figure \
          [string map {" " _} $role] [get_full_name [$end pin]]]
      }
    }
  }
}

# clock to output: arrival at the port from the launching edge
proc output_figures {out clock} {
  set name [get_name $clock]
  foreach port [all_outputs] {
    foreach side {max min} kind {clock_to_output_max clock_to_output_min} {
      foreach end [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set start [lindex [$end points] 0]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> launch mark] || $launch ne $name} {
          error "check views: no launching clock edge in the tag '[$start tag]' of the path to [get_full_name $port]"
        }
        if {[[$start pin] is_top_level_port]} {
          set kind port_to_port
        }
        puts $out [format "output %s %s %s %s %.5f %s %s" [get_full_name $port] $kind $name \
          [expr {$mark eq "^" ? "rising" : "falling"}] [ns [$end data_arrival_time]] [string map {" " _} [$end check_role]] \
          [get_full_name [$start pin]]]
      }
    }
  }
}

foreach clock [all_clocks] {
  zero_port_delays $clock
  input_figures $out $clock
  output_figures $out $clock
}
close $out
puts "check views: $session $corner with $slew ns at the inputs written to $::env(CHECK_OUT)"
