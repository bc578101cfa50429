read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set design [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$::env(FLOW_BUILD)/3_place.def"}]
read_def $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "case: $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

proc judge {item passed detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# A miss that signoff/pending lists under its key is reported as a listed
# miss and does not fail the check; an unlisted one fails as any other.
proc judge_listed {item key passed detail} {
  set pending [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "signoff/pending"}]
  set listed 0
  if {!$passed && [file readable $pending]} {
    set file [open $pending]
    while {[gets $file line] >= 0} {
      if {[lindex [split $line] 0] eq $key} {
        set listed 1
      }
    }
    close $file
  }
  if {$listed} {
    puts "MISS $item: $detail (listed in $pending as $key)"
  } else {
    judge $item $passed $detail
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# settings of the flow
judge "setting utilisation" [expr {$::env(CORE_UTILIZATION) == 45}] "CORE_UTILIZATION $::env(CORE_UTILIZATION), target 45"
judge "setting aspect" [expr {$::env(CORE_ASPECT) == 1.4}] "CORE_ASPECT $::env(CORE_ASPECT), target 1.4"
judge "setting channel" [expr {$::env(MACRO_CHANNEL) >= 40}] "MACRO_CHANNEL $::env(MACRO_CHANNEL), at least 40"
judge "setting spacing" [expr {$::env(MACRO_SPACING) >= 60}] "MACRO_SPACING $::env(MACRO_SPACING), at least 60"
judge "setting signal layers" [expr {$::env(SIGNAL_LAYERS) eq "met1-met4"}] "SIGNAL_LAYERS $::env(SIGNAL_LAYERS)"
judge "setting clock layers" [regexp {^met[1-4]-met[1-4]$} $::env(CLOCK_LAYERS)] "CLOCK_LAYERS $::env(CLOCK_LAYERS)"
judge "setting pin layers" [expr {$::env(PIN_LAYER_HORIZONTAL) eq "met3" && $::env(PIN_LAYER_VERTICAL) eq "met2"}] \
  "$::env(PIN_LAYER_HORIZONTAL) and $::env(PIN_LAYER_VERTICAL)"
judge "setting chains" [expr {$::env(SCAN_CHAINS) == 8}] "SCAN_CHAINS $::env(SCAN_CHAINS)"

# outline against the fixed settings
# The rows may end below the core's top, where memories stand at its edge.
proc microns {values} {
  lmap value $values {expr {round($value * $::dbu)}}
}
set die [$block getDieArea]
set die_wanted [microns $::env(DIE_AREA)]
judge "outline die" [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $die_wanted}] \
  [format "die %.3f %.3f %.3f %.3f um, setting %s" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $::env(DIE_AREA)]
set core [$block getCoreArea]
lassign [microns $::env(CORE_AREA)] wanted_left wanted_bottom wanted_right wanted_top
judge "outline core" [expr {[$core xMin] == $wanted_left && [$core yMin] == $wanted_bottom \
  && [$core xMax] == $wanted_right && [$core yMax] <= $wanted_top}] \
  [format "rows %.3f %.3f %.3f %.3f um, core setting %s" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $::env(CORE_AREA)]

# starting utilisation, from the floorplan's own cells
set start_def [expr {[info exists ::env(FLOORPLAN_START_DEF)] ? $::env(FLOORPLAN_START_DEF) : "$::env(FLOW_BUILD)/2_floorplan.def"}]
set start_area 0.0
set start_cells 0
set section ""
set file [open $start_def]
while {[gets $file line] >= 0} {
  if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
    continue
  }
  if {$section ne "COMPONENTS" || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    judge "starting utilisation" 0 "no master $name in $start_def"
    continue
  }
  if {[string match *__tap* $name]} {
    continue
  }
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr start_cells
}
close $file
set core_setting_area [expr {([um $wanted_right] - [um $wanted_left]) * ([um $wanted_top] - [um $wanted_bottom])}]
set start_utilisation [expr {100 * $start_area / $core_setting_area}]
judge_listed "starting utilisation" floorplan-start [expr {$start_cells > 0 && abs($start_utilisation - $::env(CORE_UTILIZATION)) <= 1.0}] \
  [format "%.1f%% of the core (%d cells and memories, %.0f um2), target %s%%" \
    $start_utilisation $start_cells $start_area $::env(CORE_UTILIZATION)]

# core and utilisation
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
judge "aspect" [near [expr {$core_width / $core_height}] 1.4 0.05] \
  [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height [expr {$core_width / $core_height}]]

set cell_area 0.0
set macro_area 0.0
set cells 0
set memories [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    regexp {^(u_[A-Za-z0-9_]+)} [$inst getName] -> owner
    dict set memories $owner $inst
  } elseif {[$master getType] eq "CORE" && ![string match *__tap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {![$inst isPlaced]} {
      judge "placed [$inst getName]" 0 "not placed"
    }
  }
}
set utilisation [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge "utilisation" [expr {$utilisation >= 43 && $utilisation <= 50}] \
  [format "%.1f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros), 45%% at sizing" \
    $utilisation $cells $cell_area $macro_area]

# macros
set owners {u_sum_bank0 u_minmax_bank0 u_coadd_bank0 u_sum_bank1 u_minmax_bank1 u_coadd_bank1 u_stamp_table u_guide}
foreach owner $owners {
  if {![dict exists $memories $owner]} {
    judge "macro $owner" 0 "missing"
  }
}
set boxes [dict create]
dict for {owner inst} $memories {
  set box [$inst getBBox]
  dict set boxes $owner [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# side of a macro that a pin lies on
proc pin_side {inst pin} {
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set body [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$body xMin]}] east [expr {[$body xMax] - $x}] \
    south [expr {$y - [$body yMin]}] north [expr {[$body yMax] - $y}]]
  set side ""
  foreach {name distance} $distances {
    if {$side eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set orientations {
  u_sum_bank0 MX u_minmax_bank0 MX u_coadd_bank0 MX
  u_sum_bank1 R0 u_minmax_bank1 R0 u_coadd_bank1 R0
  u_stamp_table {R90 R270} u_guide {R0 MX}
}
set read_sides {
  u_sum_bank0 south u_minmax_bank0 south u_coadd_bank0 south
  u_sum_bank1 north u_minmax_bank1 north u_coadd_bank1 north
  u_stamp_table east u_guide south
}
dict for {owner inst} $memories {
  lassign [dict get $boxes $owner] left bottom right top
  judge "orientation $owner" [expr {[$inst getOrient] in [dict get $orientations $owner]}] \
    "[$inst getOrient], wanted [dict get $orientations $owner]"
  set side [pin_side $inst {dout1[0]}]
  judge "read edge $owner" [expr {$side eq [dict get $read_sides $owner]}] \
    "dout1 faces $side, wanted [dict get $read_sides $owner]"
  set box [$inst getBBox]
  judge "grid $owner" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] \
    [format "origin %.3f %.3f" $left $bottom]
  judge "status $owner" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set edge [expr {min($left - $core_left, $bottom - $core_bottom, $core_right - $right, $core_top - $top)}]
  judge "channel $owner" [expr {$edge >= 40 - 1e-6}] [format "%.2f um to the nearest core edge" $edge]
  set step [expr {fmod($top - $::env(MACRO_TOP_OFFSET) + 1000 * 6.9, 6.9)}]
  judge "top edge $owner" [expr {$step < 0.01 || $step > 6.89}] [format "top %.3f um" $top]
}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] left_a bottom_a right_a top_a
    lassign [dict get $boxes [lindex $names $j]] left_b bottom_b right_b top_b
    set gap [expr {max($left_b - $right_a, $left_a - $right_b, $bottom_b - $top_a, $bottom_a - $top_b)}]
    judge "spacing [lindex $names $i] [lindex $names $j]" [expr {$gap >= 60 - 1e-6}] [format "%.2f um apart" $gap]
  }
}

# arrangement of the accumulator memories
if {[dict size $boxes] == 8} {
  foreach kind {sum minmax coadd} {
    lassign [dict get $boxes u_${kind}_bank0] north_left north_bottom
    lassign [dict get $boxes u_${kind}_bank1] south_left
    judge "column $kind" [near $north_left $south_left 0.01] [format "banks at x %.2f and %.2f" $north_left $south_left]
    judge "rows $kind" [expr {$north_bottom > [lindex [dict get $boxes u_${kind}_bank1] 3]}] "bank 0 north of bank 1"
  }
  set sum_left [lindex [dict get $boxes u_sum_bank1] 0]
  set minmax_left [lindex [dict get $boxes u_minmax_bank1] 0]
  set coadd_left [lindex [dict get $boxes u_coadd_bank1] 0]
  set coadd_right [lindex [dict get $boxes u_coadd_bank1] 2]
  judge "column order" [expr {$sum_left < $minmax_left && $minmax_left < $coadd_left}] "sum, min/max, co-add from west"
  judge "east channel" [expr {$core_right - $coadd_right <= 47}] [format "%.2f um" [expr {$core_right - $coadd_right}]]
  judge "east span" [expr {$core_right - $sum_left <= 2244}] [format "rows over the east %.0f um, about 2200" [expr {$core_right - $sum_left}]]
  set north_top [lindex [dict get $boxes u_sum_bank0] 3]
  set south_bottom [lindex [dict get $boxes u_sum_bank1] 1]
  judge "north channel" [expr {$core_top - $north_top <= 47}] [format "%.2f um" [expr {$core_top - $north_top}]]
  judge "south channel" [expr {$south_bottom - $core_bottom <= 47}] [format "%.2f um" [expr {$south_bottom - $core_bottom}]]
  lassign [dict get $boxes u_stamp_table] left bottom right top
  judge "stamp table height" [near [expr {($bottom + $top) / 2}] [expr {($core_bottom + $core_top) / 2}] 3.5] \
    [format "centre at %.1f um, core middle %.1f um" [expr {($bottom + $top) / 2}] [expr {($core_bottom + $core_top) / 2}]]
  judge "stamp table strip" [expr {$right <= $sum_left - 60}] [format "east edge %.1f um" $right]
  lassign [dict get $boxes u_guide] left bottom right top
  judge "guide memory corner" [expr {$right <= $sum_left - 60 && $core_top - $top <= 47}] \
    [format "box %.1f %.1f %.1f %.1f" $left $bottom $right $top]
}

# keep-outs
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {owner memory} $memories {
    set keepout [$memory getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within $::env(MACRO_HALO) um of $owner"
      }
    }
  }
}
judge "keep-out" [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"

# pins
set die [$block getDieArea]
set sides {
  {^cam_} west {^stamp_} east {^guide_} north
  {^(reg_|host_|core_rst_n|scan_)} south {^core_clk$} south
}
set misplaced 0
set layers_wrong 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne "met5"} {
          incr layers_wrong
          puts "  supply pin $name on $layer"
        }
        continue
      }
      if {$layer ni {met2 met3}} {
        incr layers_wrong
        puts "  pin $name on $layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side ""
      foreach {edge distance} $distances {
        if {$side eq "" || $distance < $nearest} {
          set side $edge
          set nearest $distance
        }
      }
      set wanted ""
      foreach {pattern edge} $sides {
        if {[regexp $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$side ne $wanted} {
        incr misplaced
        puts "  pin $name on the $side edge, wanted $wanted"
      }
      if {$name eq "core_clk" && [dict size $boxes] == 8} {
        set clock_x [um $x]
        set channel_low [lindex [dict get $boxes u_sum_bank1] 2]
        set channel_high [lindex [dict get $boxes u_minmax_bank1] 0]
        judge "core_clk entry" [expr {$clock_x > $channel_low && $clock_x < $channel_high}] \
          [format "x %.2f um, channel %.2f to %.2f um" $clock_x $channel_low $channel_high]
      }
    }
  }
}
judge "pin sides" [expr {$misplaced == 0}] "$misplaced pins on a wrong edge"
judge "pin layers" [expr {$layers_wrong == 0 && $supply_pins > 0}] "$layers_wrong pins on a wrong layer, $supply_pins supply pin shapes on met5"

# routing layers
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
judge "signal routing" [expr {$routed == 0}] \
  [expr {$routed ? "$routed routed nets, which this check does not read yet" : "not routed yet, pins and settings only"}]

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName][expr {$inverted ? " inverted" : ""}]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $master]} {
      set inverted [expr {!$inverted}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return "[$inst getName]"
    }
    set net [$input getNet]
  }
  return "none"
}

# the data of a first synchroniser stage comes from another clock or a constant
proc first_stage {flop} {
  set driver [driver_of [[$flop findITerm D] getNet]]
  while {$driver ne "" && [repeater [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  if {[regexp {__conb} [[$inst getMaster] getName]]} {
    return 1
  }
  set clock [$inst findITerm CLK]
  expr {$clock ne "NULL" && [clock_of $clock] ne [clock_of [$flop findITerm CLK]]}
}

# buffers and inverters that repair may put on any net
proc repeater {master} {
  regexp {__(buf|bufbuf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*|inv|clkinv|bufinv)_[0-9]+$} $master
}

proc inverter {master} {
  regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master
}

# lockup latches of any drive strength, since repair may resize them
proc is_lockup {master} {
  string match "[regsub {_[0-9]+$} $::env(LOCKUP_CELL) {}]_*" $master
}

# scan inputs and ports that a net reaches, through buffers that repair may have added
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [is_lockup $master])} {
        lappend loads $iterm
      } elseif {$pin eq "A" && [repeater $master]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  list $loads $ports
}

proc find_port {bus bit} {
  foreach name [list "$bus\[$bit\]" "$bus\\\[$bit\\\]"] {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [find_port scan_in $chain]
  set scan_out [find_port scan_out $chain]
  if {$scan_in eq "" || $scan_out eq "" || [$scan_in getNet] eq "NULL"} {
    judge "chain $chain" 0 "scan ports missing or open"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set problems {}
  set previous ""
  set previous_clock ""
  set lockup ""
  while {1} {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend problems "net [$net getName] forks into [llength $next] scan inputs"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[is_lockup [[$inst getMaster] getName]]} {
      if {$previous eq "" || [clock_of [$inst findITerm GATE_N]] ne $previous_clock} {
        lappend problems "lockup [$inst getName] is not on the launching clock"
      }
      set lockup $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {![dict exists $scan_flops $inst]} {
      lappend problems "[$inst getName] is not a scan flip-flop"
      break
    }
    if {[dict get $scan_flops $inst]} {
      lappend problems "[$inst getName] is in two chains or a loop"
      break
    }
    dict set scan_flops $inst 1
    set clock [clock_of [$inst findITerm CLK]]
    if {$previous ne "" && $clock ne $previous_clock && $lockup eq ""} {
      lappend problems "$previous_clock to $clock without a lockup latch at [$inst getName]"
    }
    if {$previous eq "" && $clock ne "core_clk"} {
      lappend problems "starts on $clock"
    }
    lappend flops $inst
    set previous $inst
    set previous_clock $clock
    set lockup ""
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName] has an open output"
      break
    }
  }
  if {[lindex [scan_loads $net] 1] ne [list $scan_out]} {
    lappend problems "does not reach scan_out\[$chain\] alone"
  }
  if {$previous ne "" && $previous_clock ne "core_clk"} {
    lappend problems "ends on $previous_clock"
  }
  if {$previous ne "" && [first_stage $previous]} {
    lappend problems "ends on the synchroniser stage [$previous getName]"
  }
  lappend lengths [llength $flops]
  judge "chain $chain" [expr {[llength $problems] == 0 && [llength $flops] > 0}] \
    "[llength $flops] flip-flops[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
}
set loose 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr loose
  }
}
judge "chains cover every flip-flop" [expr {$loose == 0}] "[dict size $scan_flops] scan flip-flops, $loose outside the chains"
judge "chain balance" [expr {[tcl::mathfunc::min {*}$lengths] > 0 &&
  [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 0.05 * [tcl::mathfunc::max {*}$lengths] + 1}] \
  "lengths $lengths"

# scan enable reaches every scan flip-flop through buffers only
set enable_open 0
dict for {inst used} $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  set reached 0
  set inverted 0
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      set reached [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en" && !$inverted}]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![repeater [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[inverter [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    incr enable_open
  }
}
judge "scan enable" [expr {$enable_open == 0}] "$enable_open scan flip-flops not driven from scan_en through buffers and inverter pairs"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
