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
set mode $::env(ECO_MODE)
load_design $::env(ECO_FROM)
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints
} else {
  read_sdc $::env(SHIFT_SDC)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set slow ss_100C_1v60

# parasitics by the kit's rules, the largest at the slow corner and the
# smallest at the fast one
proc extract {} {
  foreach {corner rules} [list ss_100C_1v60 $::env(EXTRACTION_RULES_SLOW) ff_n40C_1v95 $::env(EXTRACTION_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_BUILD)/$::env(ECO_TO).$corner.spef
  }
  foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
    read_spef -corner $corner $::env(FLOW_BUILD)/$::env(ECO_TO).$corner.spef
  }
}

proc slacks {} {
  set figures {}
  foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
    lappend figures [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]
  }
  return $figures
}

proc report_slacks {when} {
  lassign [slacks] slow_setup slow_hold fast_setup fast_hold
  puts [format "eco: %s, setup %.3f / %.3f ns, hold %.3f / %.3f ns (slow / fast)" \
    $when $slow_setup $fast_setup $slow_hold $fast_hold]
}

proc route_edits {} {
  global_connect
  detailed_route -output_drc $::env(FLOW_BUILD)/$::env(ECO_TO)_drc.rpt -verbose 1
  check_antennas -report_file $::env(FLOW_BUILD)/$::env(ECO_TO)_antenna.rpt
  extract
}

# clock arrival at a pin, midway between early and late, in ns
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  if {$rise_early eq "---"} {
    return [expr {($fall_early + $fall_late) / 2}]
  }
  expr {($rise_early + $rise_late) / 2}
}

proc move_loads {loads net} {
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
  }
}

# the nearest net above with the same clock polarity
proc upper_net {net} {
  set inverted 0
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : ""}]
    if {![string match *clkbuf* $master] && ![string match *clkinv* $master] && ![string match *clkdly* $master]} {
      error "clock: [get_full_name $net] has no tree buffer above it"
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    if {[string match *clkinv* $master]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      return $net
    }
  }
}

set gated_before [gates_of_registers]

extract
report_slacks before

# The functional session trims the schedule and repairs both corners; the
# shift session repairs only the hold of paths that meet in one test clock,
# such as the FIFO pointers into their synchronisers.
if {$mode eq "func"} {
  # skew schedule and ordinary core registers
  set group_pins [dict create]
  set group_offsets [dict create]
  set grouped [dict create]
  set schedule [open $::env(SKEW_SCHEDULE)]
  while {[gets $schedule line] >= 0} {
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
        error "skew schedule: unknown group $group"
      }
    }
    if {![llength $pins]} {
      error "skew schedule: group $group has no clock pins"
    }
    dict set group_pins $group $pins
    dict set group_offsets $group [expr {$offset_ps / 1000.0}]
    foreach pin $pins {
      dict set grouped [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  close $schedule

  set core_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match sky130_sram_* $master] && ![string match *dlclkp* $master]
        && ![dict exists $grouped [get_full_name $cell]]} {
      lappend core_pins $pin
    }
  }

  # schedule trim
  # Wires estimated before routing put some groups over 200 ps off their
  # offsets, so the groups are trimmed again on extracted wires. A leaf net of
  # a group that lies over the threshold and is driven by a delay buffer of
  # the schedule gets the next faster or slower cell of the trim list. Any
  # other leaf net is moved to the nearby leaf net of ordinary registers whose
  # arrival best fits its offset, or else gets a delay buffer (early) or moves
  # up the tree (late). Each round routes the changed nets again.
  proc location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set ladder $::env(CLOCK_TRIM_CELLS)
  set threshold [expr {$::env(ECO_TRIM_THRESHOLD_PS) / 1000.0}]
  set reach [expr {$::env(ECO_RETAP_DISTANCE) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  # A net that an earlier round moved and that has since crossed to the other
  # side of its offset is left alone, since a trim step is larger than the
  # threshold and the next rounds would only swing it back.
  set moved_side [dict create]
  for {set round 1} {$round <= $::env(ECO_SCHEDULE_ROUNDS)} {incr round} {
    set leaf_times [dict create]
    foreach pin $core_pins {
      dict lappend leaf_times [get_full_name [get_nets -of_objects $pin]] [arrival $pin core_clk $slow]
    }
    set core_mean [expr {[tcl::mathop::+ {*}[concat {*}[dict values $leaf_times]]] / [llength $core_pins]}]
    set leaves [dict create]
    # only leaf nets without a clock gate above them may take a group's pins
    dict for {net_name times} $leaf_times {
      if {![dict exists $::gate_of_net $net_name]} {
        dict set ::gate_of_net $net_name [clock_gate_of [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] 0]]
      }
      if {[dict get $::gate_of_net $net_name] ne ""} {
        continue
      }
      set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
      dict set leaves $net_name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [location $driver] [llength $times]]
    }

    # A leaf net takes the pins of at most one net in a round, and no more
    # pins than it already drives, since its arrival was read before the move.
    # Several nets of a group once moved onto one leaf net made it 0.4 ns
    # late, and the next rounds only moved the pile between two such nets.
    set taken [dict create]

    set edits 0
    global_route -start_incremental
    dict for {group pins} $group_pins {
      set target [expr {$core_mean + [dict get $group_offsets $group]}]
      set nets [dict create]
      foreach pin $pins {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
      }
      dict for {net_name loads} $nets {
        set times [lmap pin $loads {expr {[arrival $pin core_clk $slow] - $target}}]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        set distance [expr {max(-$early, $late)}]
        if {$distance <= $threshold} {
          continue
        }
        set net [get_nets $net_name]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set step -1
        if {[string match *_delay* [get_full_name $driver]] || [string match *_trim* [get_full_name $driver]]} {
          set step [lsearch -exact $ladder [get_property $driver ref_name]]
        }
        set direction [expr {$late > $threshold ? -1 : 1}]
        set key [get_full_name [lindex $loads 0]]
        if {[dict exists $moved_side $key] && [dict get $moved_side $key] != $direction} {
          puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) left, it crossed its offset" $round $group $net_name $early $late]
          continue
        }
        dict set moved_side $key $direction

        lassign [location [lindex $loads 0]] x y
        set best ""
        set best_distance [expr {$distance - 0.03}]
        dict for {leaf figures} $leaves {
          lassign $figures time place size
          if {$leaf eq $net_name || [dict exists $taken $leaf] || $size < [llength $loads]
              || abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) > $reach} {
            continue
          }
          if {abs($time - $target) < $best_distance} {
            set best $leaf
            set best_distance [expr {abs($time - $target)}]
          }
        }

        if {$step >= 0 && $step + $direction >= 0 && $step + $direction < [llength $ladder]} {
          set cell [lindex $ladder [expr {$step + $direction}]]
          puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) resized to %s" $round $group $net_name $early $late $cell]
          [sta::sta_to_db_inst $driver] swapMaster [[ord::get_db] findMaster $cell]
        } elseif {$step < 0 && $best ne ""} {
          puts [format "eco: round %d, %s from %s (%+.3f to %+.3f ns) to %s (%+.3f ns)" \
            $round $group $net_name $early $late $best [expr {[lindex [dict get $leaves $best] 0] - $target}]]
          move_loads $loads [get_nets $best]
          dict set taken $best 1
        } elseif {$direction < 0 && $step == 0} {
          puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) trim cell removed" $round $group $net_name $early $late]
          move_loads $loads [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
          odb::dbInst_destroy [sta::sta_to_db_inst $driver]
          odb::dbNet_destroy [sta::sta_to_db_net $net]
        } elseif {$direction < 0} {
          # A level of the tree can be worth 0.4 ns, so a move up is kept only
          # if the timer's estimate puts the pins nearer their offset. One
          # move took two memories from +0.13 to -0.42 ns (run layout-18).
          set upper [upper_net $net]
          move_loads $loads $upper
          set trial [tcl::mathfunc::max {*}[lmap pin $loads {expr {abs([arrival $pin core_clk $slow] - $target)}}]]
          if {$trial >= $distance - 0.03} {
            move_loads $loads $net
            puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) left, a move up would put it %.3f ns off" \
              $round $group $net_name $early $late $trial]
            continue
          }
          puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) moved up (%.3f ns estimated)" $round $group $net_name $early $late $trial]
          if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            odb::dbInst_destroy [sta::sta_to_db_inst $driver]
            odb::dbNet_destroy [sta::sta_to_db_net $net]
          }
        } else {
          # Each of the three fastest trim cells is tried beside the loads, on
          # the timer's estimate for the new nets, and the nearer is kept if it
          # comes nearer than the net stands. A trim cell at the driver once
          # took 0.56 ns over a 0.7 mm wire to a memory's clock pins.
          set points [lmap pin $loads {location $pin}]
          set place [list [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
            [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]]
          set best_cell ""
          set best_distance [expr {$distance - 0.03}]
          foreach cell [lrange $ladder 0 2] {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${group}_try -net_name ${group}_try]
            [sta::sta_to_db_inst $buffer] setLocation {*}$place
            set trial [tcl::mathfunc::max {*}[lmap pin $loads {expr {abs([arrival $pin core_clk $slow] - $target)}}]]
            set delayed [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
            move_loads $loads $net
            odb::dbInst_destroy [sta::sta_to_db_inst $buffer]
            odb::dbNet_destroy [sta::sta_to_db_net $delayed]
            if {$trial < $best_distance} {
              set best_cell $cell
              set best_distance $trial
            }
          }
          # A tree cell that drives the group's pins alone may instead be
          # made weaker, which slows the edge on its own wire.
          set best_size ""
          set sinks [get_pins -of_objects $net -filter "direction == input"]
          set master [get_property $driver ref_name]
          if {$best_cell eq "" && [llength $sinks] == [llength $loads] && [regexp {^(.*clkinv_)([0-9]+)$} $master -> family drive]} {
            foreach size {4 2 1} {
              if {$size >= $drive} {
                continue
              }
              [sta::sta_to_db_inst $driver] swapMaster [[ord::get_db] findMaster $family$size]
              set trial [tcl::mathfunc::max {*}[lmap pin $loads {expr {abs([arrival $pin core_clk $slow] - $target)}}]]
              if {$trial < $best_distance} {
                set best_size $family$size
                set best_distance $trial
              }
            }
            [sta::sta_to_db_inst $driver] swapMaster [[ord::get_db] findMaster $master]
          }
          if {$best_size ne ""} {
            puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) driver made %s (%.3f ns estimated)" \
              $round $group $net_name $early $late $best_size $best_distance]
            [sta::sta_to_db_inst $driver] swapMaster [[ord::get_db] findMaster $best_size]
            incr edits
            continue
          }
          if {$best_cell eq ""} {
            puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) left, no trim cell comes nearer" $round $group $net_name $early $late]
            continue
          }
          puts [format "eco: round %d, %s on %s (%+.3f to %+.3f ns) delayed by %s (%.3f ns estimated)" \
            $round $group $net_name $early $late $best_cell $best_distance]
          set buffer [insert_buffer -buffer_cell $best_cell -load_pins $loads -buffer_name ${group}_trim -net_name ${group}_trim]
          [sta::sta_to_db_inst $buffer] setLocation {*}$place
        }
        incr edits
      }
    }
    if {$edits} {
      detailed_placement
    }
    global_route -end_incremental
    puts "eco: round $round, $edits leaf nets changed"
    if {!$edits} {
      break
    }
    route_edits
  }

  # insertion trim
  # On extracted wires the latest sinks of the core tree lie below clock gates
  # that the builder hung by its own estimate of the gate's delay, which reads
  # low. Each branch whose latest register arrives later than the target
  # (late arrival at ss) is moved onto a net of the core tree within reach
  # that arrives earlier on the same clock edge. The branch is the clock gate
  # above the register, or the tree cell that drives it where there is none;
  # a register clocked through any other cell is left alone. A net may take a
  # branch if it is neither the branch's own net nor above it, has no group
  # below it, takes no other branch in the round, and keeps every sink below
  # it under the target once the new wire has slowed it, which is counted as
  # a fixed time for each micron between the net's driver and the branch. Of
  # the nets that bring the branch under the target by the margin, the one
  # that takes off the least is kept, so that no branch is made earlier than
  # it must, and none that takes off more than the window is tried. The latest
  # branches choose first, and each round routes the moved nets again.
  proc late_edge {pin} {
    with_output_to_variable text {report_arrival -scene $::slow -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
      return ""
    }
    if {$rise_early eq "---"} {
      return [list fall $fall_late]
    }
    list rise $rise_late
  }

  # the clock gate on the clock path of a pin, or nothing
  proc gate_above {pin} {
    set net [get_nets -of_objects $pin]
    while 1 {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        return ""
      }
      set cell [get_cells -of_objects $driver]
      if {[string match *dlclkp* [get_property $cell ref_name]]} {
        return $cell
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }

  proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {([string match *__clkinv_* $master] || [string match *__clkbuf_* $master])
      && ![string match *_delay* [$inst getName]] && ![string match *_trim* [$inst getName]]}
  }

  set target $::env(CLOCK_INSERTION_TARGET_NS)
  set margin [expr {$::env(ECO_INSERTION_MARGIN_PS) / 1000.0}]
  set window [expr {$::env(ECO_INSERTION_WINDOW_PS) / 1000.0}]
  set load_slope [expr {$::env(ECO_INSERTION_LOAD_PS_PER_UM) / 1000.0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set group_pin_names [dict create]
  dict for {group pins} $group_pins {
    foreach pin $pins {
      dict set group_pin_names [get_full_name $pin] 1
    }
  }
  for {set round 1} {$round <= $::env(ECO_INSERTION_ROUNDS)} {incr round} {
    # latest register below each branch, and below each gate with its groups
    set branch_late [dict create]
    set branch_cell [dict create]
    set gate_late [dict create]
    set gate_grouped [dict create]
    set sink_late [dict create]
    foreach pin [concat $core_pins [concat {*}[dict values $group_pins]]] {
      lassign [late_edge $pin] - time
      if {$time eq ""} {
        error "eco: no core_clk arrival at [get_full_name $pin]"
      }
      set name [get_full_name $pin]
      set grouped_pin [dict exists $group_pin_names $name]
      dict set sink_late $name $time
      set cell [gate_above $pin]
      if {$cell ne ""} {
        set gate [get_full_name $cell]
        if {![dict exists $gate_late $gate] || $time > [dict get $gate_late $gate]} {
          dict set gate_late $gate $time
        }
        if {$grouped_pin} {
          dict set gate_grouped $gate 1
        }
      } elseif {!$grouped_pin} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver] || ![tree_cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]]} {
          continue
        }
        set cell [get_cells -of_objects $driver]
      }
      if {$grouped_pin || $cell eq ""} {
        continue
      }
      set branch [get_full_name $cell]
      dict set branch_cell $branch $cell
      if {![dict exists $branch_late $branch] || $time > [dict get $branch_late $branch]} {
        dict set branch_late $branch $time
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $branch_late]]
    puts [format "eco: insertion round %d, latest ordinary core_clk register %.3f ns late at %s" $round $latest $slow]
    set late_branches [lsort -real -decreasing -index 1 [lmap {name time} $branch_late {
      if {$time <= $target} continue
      list $name $time
    }]]
    if {![llength $late_branches]} {
      break
    }

    # the core tree from its port down through tree cells, short of gates,
    # registers and the schedule's delay cells: each net's parent, driver
    # figures and the latest sink below it
    set port_net [get_nets -of_objects [get_ports core_clk]]
    set order [list $port_net]
    set parent [dict create [get_full_name $port_net] ""]
    set figures [dict create]
    set below [dict create]
    set grouped_below [dict create]
    set front [list $port_net]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        set name [get_full_name $net]
        set latest_below -inf
        set grouped_net 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set inst [sta::sta_to_db_inst $cell]
          set load_name [get_full_name $load]
          if {[dict exists $sink_late $load_name]} {
            set latest_below [expr {max($latest_below, [dict get $sink_late $load_name])}]
            if {[dict exists $group_pin_names $load_name]} {
              set grouped_net 1
            }
          } elseif {[string match *dlclkp* [get_property $cell ref_name]]} {
            set gate [get_full_name $cell]
            if {[dict exists $gate_late $gate]} {
              set latest_below [expr {max($latest_below, [dict get $gate_late $gate])}]
            }
            if {[dict exists $gate_grouped $gate]} {
              set grouped_net 1
            }
          } elseif {[tree_cell $inst]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set child [get_nets -quiet -of_objects $output]
            if {![llength $child]} {
              continue
            }
            dict set parent [get_full_name $child] $name
            lappend next $child
            lappend order $child
            set edge [late_edge $output]
            if {[llength $edge]} {
              lassign [$inst getLocation] x y
              dict set figures [get_full_name $child] [list {*}$edge $x $y $child]
            }
          } else {
            # a delay cell of the schedule: its groups are below this net
            set grouped_net 1
          }
        }
        dict set below $name $latest_below
        dict set grouped_below $name $grouped_net
      }
      set front $next
    }
    foreach net [lreverse $order] {
      set name [get_full_name $net]
      set up [dict get $parent $name]
      if {$up ne ""} {
        dict set below $up [expr {max([dict get $below $up], [dict get $below $name])}]
        if {[dict get $grouped_below $name]} {
          dict set grouped_below $up 1
        }
      }
    }
    puts "eco: insertion round $round, [dict size $figures] nets of the core tree"

    set taken [dict create]
    set edits 0
    global_route -start_incremental
    foreach entry $late_branches {
      lassign $entry branch time
      set cell [dict get $branch_cell $branch]
      set master [get_property $cell ref_name]
      set input [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != GATE && lib_pin_name != SCE"]
      set input_net [get_nets -of_objects $input]
      set input_name [get_full_name $input_net]
      lassign [late_edge $input] edge here
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set above [dict create]
      for {set net $input_name} {$net ne "" && [dict exists $parent $net]} {set net [dict get $parent $net]} {
        dict set above $net 1
      }
      set excess [expr {$time - $target}]
      set best ""
      set best_gain inf
      dict for {tap tap_figures} $figures {
        lassign $tap_figures tap_edge tap_time tap_x tap_y tap_net
        if {$tap_edge ne $edge || [dict exists $above $tap] || [dict exists $taken $tap]
            || [dict get $grouped_below $tap]} {
          continue
        }
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set slowing [expr {$load_slope * $distance}]
        set gain [expr {$here - $tap_time - $slowing}]
        if {$distance > $::env(ECO_INSERTION_REACH_UM) || $gain < $excess + $margin || $gain > $excess + $window
            || [dict get $below $tap] + $slowing > $target} {
          continue
        }
        if {$gain < $best_gain} {
          set best $tap
          set best_net $tap_net
          set best_gain $gain
        }
      }
      if {$best eq ""} {
        puts [format "eco: insertion round %d, %s (%s) %.3f ns late, no net within reach brings it %.0f to %.0f ps earlier" \
          $round $branch $master $time [expr {($excess + $margin) * 1000}] [expr {($excess + $window) * 1000}]]
        continue
      }
      puts [format "eco: insertion round %d, %s (%s) %.3f ns late, moved from %s to %s (%.3f ns estimated)" \
        $round $branch $master $time $input_name $best [expr {$time - $best_gain}]]
      move_loads [list $input] $best_net
      dict set taken $best 1
      incr edits
    }
    global_route -end_incremental
    puts "eco: insertion round $round, $edits branches moved"
    if {!$edits} {
      break
    }
    route_edits
  }

  # camera and host trees against the core tree
  # The tree stage balances the small trees on placement estimates, which
  # read the long core branches low, so after routing a small tree came up to
  # 0.22 ns early and the test clock's skew in shift mode went over 0.6 ns
  # (run layout-18). A tree more than the threshold early gets one more step
  # cell at its port, as the tree stage gives it.
  set core_mean [expr {[tcl::mathop::+ {*}[lmap pin $core_pins {arrival $pin core_clk $slow}]] / [llength $core_pins]}]
  set edits 0
  global_route -start_incremental
  foreach clock {host_clk cam_clk0 cam_clk1 cam_clk2 cam_clk3} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
    set gap [expr {$core_mean - [tcl::mathop::+ {*}[lmap pin $pins {arrival $pin $clock $slow}]] / [llength $pins]}]
    if {$gap > $threshold} {
      puts [format "eco: %s %.3f ns before core_clk, one step cell added" $clock $gap]
      insert_buffer -buffer_cell $::env(CLOCK_STEP_CELL) -net [get_nets -of_objects [get_ports $clock]] \
        -buffer_name ${clock}_balance -net_name ${clock}_balance
      incr edits
    } else {
      puts [format "eco: %s %.3f ns before core_clk" $clock $gap]
    }
  }
  if {$edits} {
    detailed_placement
  }
  global_route -end_incremental
  if {$edits} {
    route_edits
  }
}

# timing repairs
# Only misses are repaired, and the wires of the nets that the repairs touch
# are routed again. Hold is repaired to a margin, because sign-off's own
# extraction read up to 0.08 ns less hold slack on the shift paths. The scan
# enable and scan mode are constant in each mode, so no repair sees their
# nets; they are freed for the slew and load repair, since both switch on the
# tester.
lassign [slacks] slow_setup slow_hold fast_setup fast_hold
set repaired 0
global_route -start_incremental
if {min($slow_hold, $fast_hold) < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set repaired 1
}
if {$mode eq "func"} {
  set repaired 1

  # a buffer at each data input that meets logic
  # Sign-off wants a buffer or a register between every switching input and
  # the logic, and synthesis can leave an input driving a gate directly
  # (guide_ready into the skid buffer on layout-14).
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]] || $name in {scan_en scan_mode}} {
      continue
    }
    set net [get_nets -of_objects $port]
    set direct 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if {![$master isSequential] && ![regexp {__(buf|clkbuf|inv|clkinv|bufinv|dlygate|clkdlybuf|dlymetal|diode)[0-9a-z]*_[0-9]+$} [$master getName]]} {
        set direct 1
      }
    }
    if {$direct} {
      puts "eco: buffer at input $name"
      insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $net -buffer_name port_buffer -net_name port_net
    }
  }

  # a buffer at each output whose net also feeds logic inside
  # A timing view times the inputs with a heavy load on every output, and
  # stamp_valid feeds the skid buffer's logic, whose slew then raised the
  # view's setup of stamp_ready 68 ps over flat timing (run arc-1). The
  # buffer drives the port alone, so no load outside reaches that logic.
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
      puts "eco: buffer at output $name"
      insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $net -buffer_name port_buffer -net_name port_net
      set driver [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"]
      move_loads $loads [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
  }

  unset_case_analysis [get_ports {scan_en scan_mode}]
  # sign-off's extraction read a few nets 1% over the 0.5 ns slew limit that
  # this repair had just met, so it works to a 5% margin
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {min($slow_setup, $fast_setup) < 0} {
    repair_timing -setup -setup_margin 0 {*}$::env(ECO_SETUP_TOOL_ARGS)
  }
}
detailed_placement
global_route -end_incremental
if {$repaired} {
  route_edits
}

# A net that the reroute lengthens can break the slew limit that the repair
# had met (0.85 ns on a pixel net of run cts-16), so the repair runs again on
# the extracted wires while any pin is over.
for {set round 1} {$round <= 2} {incr round} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {!$misses} {
    break
  }
  puts "eco: $misses slew and load misses after routing, repair round $round"
  global_route -start_incremental
  if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  repair_design -slew_margin 5
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  detailed_placement
  global_route -end_incremental
  route_edits
}
check_placement -verbose
check_supplies
report_slacks after

check_clock_gates $gated_before eco

save_stage $::env(ECO_TO)
