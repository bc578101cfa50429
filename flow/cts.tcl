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
load_design 3_place
read_constraints
set gated_before [gates_of_registers]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock pins of the ordinary registers of a clock
# Memories, clock gates and the scheduled groups are left out.
proc ordinary_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sky130_sram_* $master] || [string match *dlclkp* $master]} {
      continue
    }
    if {[dict exists $::group_of_instance [get_full_name $cell]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins clock corner} {
  mean [lmap pin $pins {arrival $pin $clock $corner}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow ss_100C_1v60

# skew schedule
# A group is a memory (clk0 and clk1) or one of the accumulator register groups.
set group_offsets [dict create]
set group_pins [dict create]
set group_of_instance [dict create]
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
  dict set group_offsets $group [expr {$offset_ps / 1000.0}]
  dict set group_pins $group $pins
  foreach pin $pins {
    dict set group_of_instance [get_full_name [get_cells -of_objects $pin]] $group
  }
}
close $schedule

# trees
# No skew limit is given, since with one the tree builder spends skew on
# timing and later repairs may change the tree, which would move the schedule.
# The gated branches were the latest of the tree: a weak gate, then a buffer
# and two more levels under it. The gates are made strong, and where the tree
# builder can copy gates (CLOCK_TREE_TOOL_ARGS), each copy stands by its own
# cluster of registers.
foreach gate [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
  [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
}

# gate copies by register cluster
# A window slot's registers are spread by the placement over up to 400 um, and
# the tree builder then puts up to five levels under the slot's gate. Those
# branches were the latest of the tree, and every other branch was padded to
# them. Each core gate is therefore copied once for each cluster of its
# registers, placed at the cluster's centre, so that each copy drives its
# registers directly.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc clusters {points count} {
  set step [expr {max(1, [llength $points] / $count)}]
  set centres {}
  for {set centre 0} {$centre < $count} {incr centre} {
    lappend centres [lindex $points [expr {$centre * $step}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set centre 0} {$centre < $count} {incr centre} {
        lassign [lindex $centres $centre] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $centre
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres [lmap group $members centre $centres {
      if {![llength $group]} {
        set centre
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap index $group {lindex $points $index 0}]] / double([llength $group])}] \
          [expr {[tcl::mathop::+ {*}[lmap index $group {lindex $points $index 1}]] / double([llength $group])}]
      }
    }]
  }
  list $centres $members
}

set copies 0
set core_net [get_nets -of_objects [get_ports core_clk]]
foreach gate [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
  set inst [sta::sta_to_db_inst $gate]
  if {[[$inst findITerm CLK] getNet] ne [sta::sta_to_db_net $core_net]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set count [expr {int(ceil([llength $loads] / double($::env(CLOCK_GATE_FANOUT))))}]
  if {$count < 2} {
    continue
  }
  set points [lmap iterm $loads {location [$iterm getInst]}]
  lassign [clusters $points $count] centres members
  set number 0
  foreach centre $centres group $members {
    if {![llength $group]} {
      continue
    }
    lassign $centre x y
    if {$number == 0} {
      set copy $inst
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$number"]
      foreach name {CLK GATE SCE} {
        [$copy findITerm $name] connect [[$inst findITerm $name] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$number"]
      [$copy findITerm GCLK] connect $net
      foreach index $group {
        set iterm [lindex $loads $index]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr number
  }
}
puts "clock: $copies gate copies made by register cluster"
detailed_placement

# The builder's own gate copies (CLOCK_TREE_TOOL_ARGS) serve the core tree.
# Copying the camera FIFOs' gates stopped the builder on one placement
# (CTS-0900), and their trees are balanced to the core tree afterwards anyway.
set camera_gates [get_cells -hierarchical -filter "ref_name =~ *dlclkp*" g_camera*]
set_dont_touch $camera_gates
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_TREE_BUFFERS) {*}$::env(CLOCK_TREE_TOOL_ARGS)
unset_dont_touch $camera_gates
estimate_parasitics -placement

# core clock root
# The south pin lies below the channel between the sum and min/max columns.
# The root must stand in that channel, since a root off to the side adds the
# detour to every arrival. The builder may put the root in the band between
# the memory rows; the wire from the pin then runs 1.2 mm on the port's own
# drive (0.65 ns of slew at ss on layout-11, over the 0.5 ns limit). A root
# beside the pin drove the whole wire itself, and with the first level as two
# inverters 0.3 mm apart in the band that gave 0.54 ns (run layout-19). The
# root is therefore moved to the north end of the channel, 20 um below the
# band, so that the port drives the wire's first 0.45 mm and the root the
# rest, and its loads stay in the band, where the tree spreads.
lassign [memory_box u_sum_bank1] - - sum_right south_top
lassign [memory_box u_minmax_bank1] minmax_left
set root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
if {[llength $root] != 1} {
  error "clock: core_clk drives [llength $root] cells, not one root"
}
lassign [[sta::sta_to_db_inst $root] getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]
puts [format "clock: core_clk root %s at %.0f, %.0f um" [get_full_name $root] $root_x $root_y]
if {$root_x < $sum_right || $root_x > $minmax_left || $root_y > $south_top} {
  set root_inst [sta::sta_to_db_inst $root]
  set root_x [expr {($sum_right + $minmax_left) / 2.0}]
  set root_y [expr {$south_top - 20}]
  $root_inst setLocation [expr {int($root_x * $dbu)}] [expr {int($root_y * $dbu)}]
  puts [format "clock: core_clk root moved to %.0f, %.0f um" $root_x $root_y]
}
if {$root_x < $sum_right || $root_x > $minmax_left || $root_y > $south_top} {
  error "clock: the core_clk root is not in the channel between the sum and min/max columns below the band"
}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]] -filter "direction == input"] {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  puts [format "clock: first level %s at %.0f, %.0f um" [get_full_name [get_cells -of_objects $pin]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set core_pins [ordinary_clock_pins core_clk]
set core_mean [mean_arrival $core_pins core_clk $slow]
puts [format "clock: core_clk mean arrival %.3f ns at %s" $core_mean $slow]

# latest core register
proc late_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)" $text -> rise_late fall_late]} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  expr {$rise_late eq "---" ? $fall_late : $rise_late}
}

lassign [lindex [lsort -real -decreasing -index 0 [lmap pin $core_pins {list [late_arrival $pin core_clk $slow] $pin}]] 0] latest_time latest_pin
set cells 0
set single 0
set net [get_nets -of_objects $latest_pin]
while {[llength [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
  incr cells
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    incr single
  }
  set net [get_nets -of_objects [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && lib_pin_name != GATE && lib_pin_name != SCE"] 0]]
}
puts [format "clock: latest core_clk register %s, %.3f ns late at %s, behind %d cells, %d of them with one load" \
  [get_full_name $latest_pin] $latest_time $slow $cells $single]

# group offsets
# A late group is moved up the tree one level at a time, and an early one gets a
# delay buffer ahead of its pins on each leaf net, until it lies within the
# tolerance. Of the two buffers the one that lands nearer is kept, and none
# where neither comes nearer.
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

# largest distance of the pins from the target
proc distance {pins target} {
  tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([arrival $pin core_clk $::slow] - $target)}}]
}

set tolerance [expr {$::env(CLOCK_GROUP_TOLERANCE_PS) / 1000.0}]
dict for {group pins} $group_pins {
  set target [expr {$core_mean + [dict get $group_offsets $group]}]
  for {set round 1} {$round <= 8} {incr round} {
    set times [lmap pin $pins {arrival $pin core_clk $slow}]
    set early [expr {[tcl::mathfunc::min {*}$times] - $target}]
    set late [expr {[tcl::mathfunc::max {*}$times] - $target}]
    puts [format "clock: %s round %d, %+.3f to %+.3f ns from its offset" $group $round $early $late]
    if {$early >= -$tolerance && $late <= $tolerance} {
      break
    }
    set nets [dict create]
    foreach pin $pins {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set moves 0
    dict for {net_name loads} $nets {
      set net [get_nets $net_name]
      set before [distance $loads $target]
      set times [lmap pin $loads {arrival $pin core_clk $slow}]
      if {[tcl::mathfunc::max {*}$times] - $target > $tolerance} {
        move_loads $loads [upper_net $net]
        estimate_parasitics -placement
        if {[distance $loads $target] >= $before} {
          move_loads $loads $net
          continue
        }
        if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
          odb::dbInst_destroy [sta::sta_to_db_inst $driver]
          odb::dbNet_destroy [sta::sta_to_db_net $net]
        }
        incr moves
      } elseif {[tcl::mathfunc::min {*}$times] - $target < -$tolerance} {
        set best ""
        set best_distance $before
        foreach cell [list $::env(CLOCK_STEP_CELL) $::env(CLOCK_DELAY_CELL)] {
          set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${group}_delay -net_name ${group}_delay]
          estimate_parasitics -placement
          set distance [distance $loads $target]
          set delayed [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
          move_loads $loads $net
          odb::dbInst_destroy [sta::sta_to_db_inst $buffer]
          odb::dbNet_destroy [sta::sta_to_db_net $delayed]
          if {$distance < $best_distance} {
            set best $cell
            set best_distance $distance
          }
        }
        if {$best ne ""} {
          insert_buffer -buffer_cell $best -load_pins $loads -buffer_name ${group}_delay -net_name ${group}_delay
          incr moves
        }
      }
    }
    estimate_parasitics -placement
    if {!$moves} {
      break
    }
  }
}

# camera and host trees
# In shift mode one test clock drives every tree, so each small tree gets
# buffers at its root until its mean arrival comes within the tolerance below
# that of the core tree. The first of them, which ends up driving the wire to
# the tree's root, is a strong buffer, since a delay cell there gave 1.1 ns of slew.
foreach clock {host_clk cam_clk0 cam_clk1 cam_clk2 cam_clk3} {
  set pins [ordinary_clock_pins $clock]
  for {set round 1} {$round <= 12} {incr round} {
    set gap [expr {$core_mean - [mean_arrival $pins $clock $slow]}]
    puts [format "clock: %s round %d, %.3f ns before core_clk" $clock $round $gap]
    if {$gap <= $tolerance} {
      break
    }
    set cell [expr {$gap > 0.5 ? $::env(CLOCK_DELAY_CELL) : $::env(CLOCK_STEP_CELL)}]
    if {$round == 1} {
      set cell $::env(CLOCK_ROOT_BUFFER)
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $clock]] \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    estimate_parasitics -placement
  }
}

# port budgets against the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# timing repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
check_supplies

# results
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/4_cts_timing.rpt
report_tns > $report
report_wns >> $report
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  report_checks -scene $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_checks -scene $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
  puts [format "cts %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_design_area

check_clock_gates $gated_before cts
save_stage 4_cts
