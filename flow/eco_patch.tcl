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
set out $::env(ECO_BUILD)
set stage $::env(ECO_STAGE)
set block_db [ord::get_db]

proc report_slacks {when} {
  foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
    puts [format "eco %s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $when $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

proc extract {name} {
  foreach {corner rules} [list ss_100C_1v60 $::env(EXTRACTION_RULES_SLOW) ff_n40C_1v95 $::env(EXTRACTION_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ECO_BUILD)/$name.$corner.spef
  }
  foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
    read_spef -corner $corner $::env(ECO_BUILD)/$name.$corner.spef
  }
}

proc save {name} {
  write_db $::env(ECO_BUILD)/$name.odb
  write_def $::env(ECO_BUILD)/$name.def
}

proc layout_setup {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set ::clock_tree_built 1
  read_constraints
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
  }
}

# Every cell that the start database has stays where it is: only the new
# cells are placed.
proc place_new {new_cells} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The database keeps the brackets of a hierarchical name escaped, as the
# netlist's reader made them; a name from the edit list may come either way.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  return $net
}

# net that a reference of the edit list stands for
proc resolve {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      return [dict get $::new_nets $name]
    }
    net {
      set net [find_net [lindex [split $name |] 0]]
      if {$net eq "NULL"} {
        error "eco: the layout has no net $name"
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: the layout has no cell [string range $name 0 [expr {$slash - 1}]]"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_q_[incr ::counter]]
        $iterm connect $net
        dict set ::touched [$net getName] $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: the layout has no port $name"
      }
      set net [$bterm getNet]
      # An input's port buffer stands between the pin and the logic.
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match *__buf_* [[$inst getMaster] getName]]} {
          return [[$inst findITerm X] getNet]
        }
      }
      return $net
    }
    tie {
      set master [$::block_db findMaster sky130_fd_sc_hd__conb_1]
      set inst [odb::dbInst_create $block $master eco_tie_[incr ::counter]]
      dict set ::new_cells [$inst getName] $inst
      set net [odb::dbNet_create $block eco_tie_net_$::counter]
      [$inst findITerm [expr {$name ? "HI" : "LO"}]] connect $net
      return $net
    }
  }
  error "eco: reference $reference not understood"
}

# a scan input, or a buffer that feeds scan loads only
proc scan_only {iterm} {
  if {[scan_pin $iterm]} {
    return 1
  }
  set inst [$iterm getInst]
  if {![buffer_like $inst]} {
    return 0
  }
  set output [[lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc buffer_like {inst} {
  regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]
}

# scan loads: scan inputs, lockup latches and the scan outputs
proc scan_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_lockup_* [[$iterm getInst] getName]]}
}

proc has_scan_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[scan_pin $load]} {
      return 1
    }
    set inst [$load getInst]
    if {[buffer_like $inst]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [has_scan_load [$other getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Moves the functional loads of a net to another, and leaves its scan loads.
# A buffer or inverter that feeds both kinds is copied: the copy, on the new
# net, takes the functional loads behind it.
proc take_loads {net target register} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $register || [scan_only $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set mixed 0
    if {[buffer_like $inst]} {
      set output [[lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getNet]
      set mixed [has_scan_load $output]
    }
    if {!$mixed} {
      connect $inst [[$iterm getMTerm] getName] $target
      incr moved
      continue
    }
    set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] eco_copy_[incr ::counter]]
    dict set ::new_cells [$copy getName] $copy
    set copy_net [odb::dbNet_create [ord::get_db_block] eco_copy_net_$::counter]
    dict set ::touched [$copy_net getName] $copy_net
    foreach pin [$copy getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isOutputSignal]} {
        $pin connect $copy_net
      } else {
        $pin connect $target
      }
    }
    lassign [location $inst] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr moved [take_loads $output $copy_net $register]
  }
  return $moved
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::old_nets [$old getName] $old
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# clock root of a register's clock pin: the port above its tree, or the
# clock gate that drives it
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return gate:[$inst getName]
    }
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
      return other:[$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# scan flip-flops on the ungated core clock whose output feeds the next scan
# flip-flop's scan input directly: a new flip-flop can go between the two
proc chain_places {} {
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master] || [string match u_accumulator.* [$inst getName]]} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne "port:core_clk"} {
      continue
    }
    set q [[$inst findITerm Q] getNet]
    set next ""
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next eq "" || [clock_root [[$next getInst] findITerm CLK]] ne "port:core_clk"} {
      continue
    }
    lappend places [list $inst $next {*}[location $inst]]
  }
  return $places
}

proc centroid {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SCE SCD}} {
      continue
    }
    # a net of many loads (a reset, a select) says little about the place
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [dict exists $::unplaced [$neighbour getName]]} {
        continue
      }
      lassign [location $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A gate whose output no longer reaches any pin is removed, and so, in turn,
# are the gates that fed only it.
proc sweep {work} {
  # A gate whose output no longer reaches any pin is removed, and so, in
  # turn, are the gates that fed only it.
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}]} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    if {$driver eq ""} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr others
          }
        }
      }
    }
    if {$others} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend work $input
        dict set ::touched [$input getName] $input
      }
    }
    lappend ::removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# A copied gate keeps the drive that synthesis gave it, and a weak one with
# a tall transistor stack can miss the slew limit at its own output however
# short its wire, where buffering does not help: it is made stronger, one
# size at a time.
proc upsize_slow_cells {target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set upsized 0
  foreach name [dict keys $::eco_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      while {[llength $pin]} {
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew <= $target || ![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> family drive]} {
          break
        }
        set next ""
        foreach size {1 2 4 6 8 12 16} {
          if {$size > $drive && [$db findMaster $family$size] ne "NULL"} {
            set next $family$size
            break
          }
        }
        if {$next eq ""} {
          break
        }
        $inst swapMaster [$db findMaster $next]
        incr upsized
      }
    }
  }
  puts "eco: $upsized size steps on new cells whose own output missed $target ns of slew"
}

# One round of repairs: only misses are repaired, with every other cell held
# in its place, and the nets that the repairs touch are routed again.
proc repair_round {round slew_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Only nets of the ECO's cells and the nets that the patch changed are
  # repaired; the start's own nets met sign-off and stay as they are.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $::eco_nets [$net getName]]} {
      continue
    }
    set ours 0
    foreach iterm [$net getITerms] {
      if {[dict exists $::eco_cells [[$iterm getInst] getName]]} {
        set ours 1
        break
      }
    }
    if {!$ours} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: round $round, [llength $held_nets] nets held, the others may be repaired"
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # The scan enable and scan mode are constant in the functional constraints,
  # so no repair would see their nets; they are freed for the slew and load
  # repair, since both switch on the tester.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  upsize_slow_cells [expr {0.5 * (1 - $slew_margin / 100.0)}]
  if {[sta::worst_slack -max] < $::env(SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_SETUP_TOOL_ARGS)
  }
  if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      dict set ::eco_cells $name 1
      $inst setPlacementStatus PLACED
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "eco: round $round, [llength $changed] cells added or resized by the repairs"

  set cells [llength [$block getInsts]]
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  global_connect
  check_supplies
  expr {[llength $changed] + [llength [$block getInsts]] - $cells}
}

switch $stage {
  patch {
    read_db $::env(ECO_START)
    layout_setup
    set block [ord::get_db_block]
    remove_fillers
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental

    # edits
    set new_nets [dict create]
    set new_cells [dict create]
    set old_nets [dict create]
    set touched [dict create]
    set removed_registers {}
    set new_registers {}
    set counter 0
    set repick {}
    set plan [open $::env(ECO_PLAN)]
    while {[gets $plan line] >= 0} {
      if {[string match #* $line] || ![llength $line]} {
        continue
      }
      set words $line
      switch [lindex $words 0] {
        register {
          lassign $words - name master
          set inst [odb::dbInst_create $block [$block_db findMaster [scan_twin $master]] [db_name $name]]
          dict set new_cells [$inst getName] $inst
          lappend new_registers $inst
        }
        master {
          lassign $words - name master
          set inst [find_inst $name]
          set twin [scan_twin $master]
          if {[[$inst getMaster] getName] ne $twin} {
            puts "eco: $name becomes $twin"
            $inst swapMaster [$block_db findMaster $twin]
          }
        }
        remove {
          lappend removed_registers [lindex $words 1]
        }
        substitute {
          # the new register takes over the signal's functional loads; its
          # scan path stays on the old register
          lassign $words - source name
          set net [resolve pin:$source]
          set register [find_inst $name]
          set target [resolve pin:$name/Q]
          set moved [take_loads $net $target $register]
          puts "eco: $name takes $moved loads of $source"
        }
        cell {
          lassign $words - name master
          set inst [odb::dbInst_create $block [$block_db findMaster $master] $name]
          dict set new_cells [$inst getName] $inst
        }
        net {
          set net [odb::dbNet_create $block [lindex $words 1]]
          dict set new_nets [lindex $words 1] $net
        }
        connect {
          lassign $words - name pin reference
          connect [find_inst $name] $pin [resolve $reference]
          if {[string match net:*|* $reference]} {
            lappend repick [list $name $pin [split [string range $reference 4 end] |]]
          }
        }
        endpoint {
          lassign $words - name pin reference
          set inst [find_inst $name]
          if {$inst eq "NULL"} {
            error "eco: the layout has no register $name"
          }
          if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            error "eco: the enable of clock gate $name changed, and its copies would keep the old one"
          }
          connect $inst $pin [resolve $reference]
          if {[string match net:*|* $reference]} {
            lappend repick [list $name $pin [split [string range $reference 4 end] |]]
          }
        }
        default {
          error "eco: edit not understood: $line"
        }
      }
    }
    close $plan

    # dead logic, before and after the removed registers leave
    set removed_cells {}
    sweep [dict values $old_nets]
    set old_nets [dict create]
    # A removed register leaves its scan chain: what its output fed in the
    # chain takes its scan input instead, once the logic that only it read
    # has gone. Its other loads must be gone by then.
    set joins {}
    foreach name $removed_registers {
      set inst [find_inst $name]
      lappend joins [list $name [[$inst findITerm SCD] getNet] [[$inst findITerm Q] getNet]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE CLK}} {
          dict set old_nets [$net getName] $net
          dict set touched [$net getName] $net
        }
      }
      odb::dbInst_destroy $inst
    }
    sweep [dict values $old_nets]
    set old_nets [dict create]
    foreach join $joins {
      lassign $join name scan_in output
      if {[llength [$output getBTerms]]} {
        error "eco: removed register $name ends a scan chain at a port"
      }
      foreach iterm [$output getITerms] {
        if {![scan_only $iterm]} {
          error "eco: removed register $name still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        connect [$iterm getInst] [[$iterm getMTerm] getName] $scan_in
      }
      dict set old_nets [$output getName] $output
      puts "eco: $name removed, its chain joined around it"
    }
    sweep [dict values $old_nets]

    set report [open $out/eco_removed.txt w]
    foreach cell $removed_cells {
      puts $report $cell
    }
    foreach name $removed_registers {
      puts $report [list $name register]
    }
    close $report
    puts "eco: [dict size $new_cells] cells added by the edits, [llength $removed_cells] gates and [llength $removed_registers] registers removed"

    # places of the new cells, nearest their placed neighbours first
    set unplaced [dict create]
    dict for {name inst} $new_cells {
      dict set unplaced $name 1
    }
    for {set pass 0} {$pass < 20 && [dict size $unplaced]} {incr pass} {
      foreach name [dict keys $unplaced] {
        set inst [dict get $new_cells $name]
        set point [centroid $inst]
        if {$point ne "" || $pass == 19} {
          if {$point eq ""} {
            set point [location [lindex [dict values $new_cells] 0]]
          }
          $inst setLocation {*}$point
          $inst setPlacementStatus PLACED
          dict unset unplaced $name
        }
      }
    }

    # clock and scan of the new flip-flops
    # Each takes the clock net of the nearest ungated core_clk scan flip-flop
    # whose output goes straight to the next flip-flop's scan input, and is
    # put into the chain between the two.
    set places [chain_places]
    set used [dict create]
    set chain_report [open $out/eco_chains.txt w]
    foreach inst $new_registers {
      lassign [location $inst] x y
      set best ""
      set best_distance 1e18
      foreach place $places {
        lassign $place neighbour next px py
        if {[dict exists $used [$neighbour getName]]} {
          continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best $place
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "eco: no place in a scan chain for [$inst getName]"
      }
      lassign $best neighbour next
      dict set used [$neighbour getName] 1
      connect $inst CLK [[$neighbour findITerm CLK] getNet]
      connect $inst SCE [[$neighbour findITerm SCE] getNet]
      connect $inst SCD [[$neighbour findITerm Q] getNet]
      connect [$next getInst] SCD [[$inst findITerm Q] getNet]
      puts $chain_report [list [$inst getName] after [$neighbour getName] before [[$next getInst] getName]         [format %.1f [expr {$best_distance / 1000.0}]]]
    }
    close $chain_report

    global_connect
    place_new $new_cells

    # Where the layout has several nets of one function (a buffer tree), each
    # new load takes the nearest, and the cells are placed again for it.
    set picked 0
    foreach entry $repick {
      lassign $entry name pin candidates
      set inst [find_inst $name]
      lassign [location $inst] x y
      set best ""
      set best_distance 1e18
      foreach candidate $candidates {
        set net [find_net $candidate]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver [$iterm getInst]
          if {[regexp {__(dlygate|dlymetal|clkdlybuf|clkbuf|clkinv)} [[$driver getMaster] getName]]} {
            continue
          }
          lassign [location $driver] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
      set iterm [$inst findITerm $pin]
      if {$best ne "" && $best ne [$iterm getNet]} {
        connect $inst $pin $best
        incr picked
      }
    }
    puts "eco: [llength $repick] new loads on nets of several copies, $picked moved to a nearer copy"
    if {$picked} {
      dict for {name inst} $new_cells {
        set point [centroid $inst]
        if {$point ne ""} {
          $inst setLocation {*}$point
        }
      }
      place_new $new_cells
    }
    check_placement -verbose

    # the patched nets lose their old wires and are routed again
    foreach name [dict keys $new_cells] {
      foreach iterm [[dict get $new_cells $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    set rerouted 0
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
    global_route -end_incremental -congestion_report_file $out/7_1_congestion.rpt
    puts "eco: $rerouted nets routed again"

    set report [open $out/eco_added.txt w]
    dict for {name inst} $new_cells {
      puts $report [list $name [[$inst getMaster] getName]]
    }
    close $report
    set report [open $out/eco_nets.txt w]
    foreach name [dict keys $touched] {
      puts $report $name
    }
    close $report
    puts "eco: [llength [$block getInsts]] cells, [expr {[llength [$block getInsts]] - $cells_before}] more than at the start (fill removed)"
    save 7_1_patch
  }
  route {
    read_db $out/7_1_patch.odb
    layout_setup
    detailed_route -output_drc $out/7_2_route_drc.rpt -verbose 1
    extract 7_2_route
    report_slacks "patched, routed"
    save 7_2_route
  }
  repair {
    read_db $out/7_2_route.odb
    layout_setup
    set block [ord::get_db_block]
    foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
      read_spef -corner $corner $out/7_2_route.$corner.spef
    }
    set eco_cells [dict create]
    set list [open $out/eco_added.txt]
    while {[gets $list line] >= 0} {
      dict set eco_cells [lindex $line 0] 1
    }
    close $list
    set eco_nets [dict create]
    set list [open $out/eco_nets.txt]
    while {[gets $list line] >= 0} {
      dict set eco_nets $line 1
    }
    close $list
    report_slacks "patched, routed"
    repair_round 1 $::env(ECO_SLEW_MARGIN)
    detailed_route -output_drc $out/7_3_route_drc.rpt -verbose 1
    check_antennas -report_file $out/7_3_route_antenna.rpt
    extract 7_3_route
    report_slacks "repaired, routed"

    # A second round on the extracted wires mends what the estimates of the
    # first missed (slews of new buffers' nets, seen only after routing).
    if {[repair_round 2 $::env(ECO_SECOND_SLEW_MARGIN)]} {
      detailed_route -output_drc $out/7_4_route_drc.rpt -verbose 1
      check_antennas -report_file $out/7_4_route_antenna.rpt
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    check_supplies
    extract 7_final
    set report $out/7_final_timing.rpt
    report_tns > $report
    report_wns >> $report
    foreach corner [list ss_100C_1v60 ff_n40C_1v95] {
      report_checks -scene $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
      report_checks -scene $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    report_slacks final
    report_design_area
    save 7_final
    write_verilog $out/7_final.v
  }
}
