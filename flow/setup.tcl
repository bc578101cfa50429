set_thread_count $::env(FLOW_THREADS)

# technology and cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

proc load_design {stage} {
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(FLOW_BUILD)/$stage.odb
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# A warning while the constraints are read (an object that matches nothing,
# a command that does nothing) stops the flow, so that no constraint is lost silently.
proc read_constraints {} {
  foreach sdc $::env(FUNC_SDC) {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
      error "constraints: $sdc did not read: $message"
    }
    # The memories' late factor at the slow corner is over 2, which the timer
    # warns of (STA-0469) although it applies it.
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} [regsub -all {\[WARNING STA-0469\][^\n]*} $log {}]]} {
      error "constraints: $sdc gave warnings, see above"
    }
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "constraints: check_setup found the problems listed above"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins are unconnected"
  }
  foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
    check_power_grid -net $net
  }
}

# scan twin of a flip-flop master, or nothing for other cells
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach name [list ${prefix}s${kind}_$drive ${prefix}s${kind}_1] {
    if {[$db findMaster $name] ne "NULL"} {
      return $name
    }
  }
  error "scan: $master_name has no scan twin"
}

# memories by owner, from the netlist
proc memory_instances {} {
  set memories [dict create]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    regexp {^(u_[A-Za-z0-9_]+)} [get_full_name $cell] -> owner
    dict set memories $owner [sta::sta_to_db_inst $cell]
  }
  foreach owner {u_sum_bank0 u_sum_bank1 u_minmax_bank0 u_minmax_bank1 u_coadd_bank0 u_coadd_bank1 u_stamp_table u_guide} {
    if {![dict exists $memories $owner]} {
      error "macros: no memory under $owner"
    }
  }
  return $memories
}

# placed box of a memory in um
proc memory_box {owner} {
  set box [[dict get [memory_instances] $owner] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc save_stage {stage} {
  write_db $::env(FLOW_BUILD)/$stage.odb
  write_def $::env(FLOW_BUILD)/$stage.def
}

# clock gate on the clock path of a pin, or nothing for an ungated pin; no
# stage may move a register between a gated and an ungated clock
proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    if {[dict exists $::gate_of_net [get_full_name $net]]} {
      return [dict get $::gate_of_net [get_full_name $net]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *dlclkp* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
set gate_of_net [dict create]
proc gates_of_registers {} {
  set gates [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $::gate_of_net $net]} {
      dict set ::gate_of_net $net [clock_gate_of $pin]
    }
    dict set gates [get_full_name $pin] [expr {[dict get $::gate_of_net $net] ne ""}]
  }
  return $gates
}

# fails if a register gained or lost a clock gate above it since 'before'
proc check_clock_gates {before stage} {
  set ::gate_of_net [dict create]
  set after [gates_of_registers]
  set changed 0
  dict for {pin gated} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] != $gated} {
      incr changed
      if {$changed <= 10} {
        puts "$stage: $pin [expr {$gated ? {lost} : {gained}}] a clock gate"
      }
    }
  }
  if {$changed} {
    error "$stage: $changed registers changed between gated and ungated clocks"
  }
  puts "$stage: [dict size $after] register clock pins keep their clock gates"
}
