set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port and edge of a clock pin, through buffers, inverters and clock gates
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -regexp -- $master {
      {__(clk)?inv} {
        set inverted [expr {!$inverted}]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      {__(clk)?buf|__clkdlybuf} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      {__s?dlclkp} {
        set net [[[$driver getInst] findITerm CLK] getNet]
      }
      default {
        break
      }
    }
  }
  error "scan: no clock port found for [[$iterm getInst] getName]"
}

# A flip-flop whose data comes from another clock domain or from a constant
# is the first stage of a synchroniser; a chain must not end on it.
proc first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__conb} $master]} {
      return 1
    }
    if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$inst findITerm GATE]
    }
    if {$clock eq "NULL"} {
      return 0
    }
    return [expr {[clock_domain $clock] ne $domain}]
  }
  return 0
}

# cells in serpentine order over horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - $::core_bottom) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# bus bits are named with or without escapes, depending on how the netlist was written
proc find_port {bus bit} {
  foreach name [list "$bus\[$bit\]" "$bus\\\[$bit\\\]"] {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan: no port $bus\[$bit\]"
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# remove a net left without loads, and the buffers and ties that drove only it
proc remove_dead {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    set input [$inst getFirstInput]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    set net $source
  }
}

proc place_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flip-flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict lappend domains [clock_domain [$inst findITerm CLK]] $inst
  }
}
set main {core_clk rise}
if {![dict exists $domains $main]} {
  error "scan: no flip-flop on core_clk"
}
dict for {domain flops} $domains {
  puts "scan: [llength $flops] flip-flops on $domain"
}

# chains cut from one serpentine over the core domain
set band [expr {100 * $dbu}]
set core_flops [serpentine [dict get $domains $main] $band]

# The accumulator's scheduled register groups each stand together in the
# order, at the place of their first member, so that a chain's scan hops leave
# a group at most once and a group's offset never sits between many hops.
set scan_groups [dict create accumulator_capture $::env(CAPTURE_REGISTERS) \
  accumulator_result $::env(RESULT_REGISTERS)]
proc group_of {inst} {
  dict for {group patterns} $::scan_groups {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        return $group
      }
    }
  }
  return ""
}
set members [dict create]
foreach flop $core_flops {
  set group [group_of $flop]
  if {$group ne ""} {
    dict lappend members $group $flop
  }
}
dict for {group patterns} $scan_groups {
  if {![dict exists $members $group]} {
    error "scan: no flip-flop of group $group"
  }
  puts "scan: group $group has [llength [dict get $members $group]] flip-flops"
}
set grouped {}
set placed [dict create]
foreach flop $core_flops {
  set group [group_of $flop]
  if {$group eq ""} {
    lappend grouped $flop
  } elseif {![dict exists $placed $group]} {
    dict set placed $group 1
    lappend grouped {*}[dict get $members $group]
  }
}
set core_flops $grouped
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set length [expr {int(ceil($total / double($chains)))}]
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend segments [lrange $core_flops [expr {$chain * [llength $core_flops] / $chains}] \
    [expr {($chain + 1) * [llength $core_flops] / $chains - 1}]]
}

# Each other domain joins the chain nearest to it, one domain to a chain, and
# the chains are then cut again so that they come out of equal length.
set guests [dict create]
set others [lsort -command {apply {{a b} {expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} \
  [lsearch -all -inline -not -exact [dict keys $domains] $main]]
if {[llength $others] > $chains} {
  error "scan: [llength $others] clock domains for $chains chains"
}
foreach domain $others {
  lassign [centroid [dict get $domains $domain]] x y
  set best -1
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[dict exists $guests $chain]} {
      continue
    }
    lassign [centroid [lindex $segments $chain]] cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  dict set guests $best $domain
}
set segments {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set share $length
  if {[dict exists $guests $chain]} {
    incr share -[llength [dict get $domains [dict get $guests $chain]]]
  }
  if {$chain == $chains - 1} {
    set share [expr {[llength $core_flops] - $start}]
  }
  if {$share < 2} {
    error "scan: chain $chain has no room for core flip-flops"
  }
  lappend segments [lrange $core_flops $start [expr {$start + $share - 1}]]
  incr start $share
}

# stitch
# A lockup latch on the launching clock stands at every change of clock domain.
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
for {set chain 0} {$chain < $chains} {incr chain} {
  set core_part [lindex $segments $chain]

  # never end on the first stage of a synchroniser
  set last [expr {[llength $core_part] - 1}]
  while {$last > 0 && [first_stage [lindex $core_part $last] $main]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan: chain $chain has no flip-flop to end on"
  }
  set core_part [concat [lreplace $core_part $last $last] [list [lindex $core_part $last]]]

  set order {}
  if {[dict exists $guests $chain]} {
    set guest [dict get $guests $chain]
    # the other domain goes between two flip-flops that share no group
    set middle [expr {[llength $core_part] / 2}]
    while {$middle < [llength $core_part] - 1 && [group_of [lindex $core_part $middle]] ne ""
           && [group_of [lindex $core_part $middle]] eq [group_of [lindex $core_part [expr {$middle - 1}]]]} {
      incr middle
    }
    set order [concat [lrange $core_part 0 [expr {$middle - 1}]] \
      [serpentine [dict get $domains $guest] $band] [lrange $core_part $middle end]]
  } else {
    set order $core_part
  }

  # Nor may a lockup latch follow one, since the latch would be a second
  # reader of its output. Such a flip-flop trades places with the nearest
  # earlier flip-flop of its domain that is no first stage.
  set count [llength $order]
  for {set index 0} {$index < $count - 1} {incr index} {
    set flop [lindex $order $index]
    set domain [clock_domain [$flop findITerm CLK]]
    if {[clock_domain [[lindex $order [expr {$index + 1}]] findITerm CLK]] eq $domain || ![first_stage $flop $domain]} {
      continue
    }
    set other [expr {$index - 1}]
    while {$other >= 0 && [clock_domain [[lindex $order $other] findITerm CLK]] eq $domain
           && [first_stage [lindex $order $other] $domain]} {
      incr other -1
    }
    if {$other < 0 || [clock_domain [[lindex $order $other] findITerm CLK]] ne $domain} {
      error "scan: chain $chain has no flip-flop of [$flop getName]'s domain to leave it on"
    }
    set order [lreplace [lreplace $order $index $index [lindex $order $other]] $other $other $flop]
    puts "scan: chain $chain leaves its domain on [[lindex $order $index] getName] in place of [$flop getName]"
  }

  set scan_in [find_port scan_in $chain]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set previous_domain $main
  set lockups 0
  foreach flop $order {
    set domain [clock_domain [$flop findITerm CLK]]
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [new_net "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      place_beside $latch $previous
      incr lockups
    }
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [new_net "[$flop getName]_scan"]
      [$flop findITerm Q] connect $net
    }
    set previous $flop
    set previous_domain $domain
  }

  # the output replaces the constant that the netlist drives
  set scan_out [find_port scan_out $chain]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead $old

  puts "scan: chain $chain has [llength $order] flip-flops and $lockups lockup latches"

  # scan hops that leave a group, counted over the chain as stitched
  set exits [dict create]
  set previous_group ""
  foreach flop $order {
    set group [group_of $flop]
    if {$previous_group ne "" && $group ne $previous_group} {
      dict incr exits $previous_group
    }
    set previous_group $group
  }
  dict for {group count} $exits {
    puts "scan: chain $chain leaves $group $count times"
    if {$count > 1} {
      error "scan: chain $chain leaves group $group $count times"
    }
  }
}

# scan enable tree
# The enable is buffered level by level, each buffer driving a compact group of loads.
set enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
while {[llength [$enable getITerms]] > $fanout} {
  set loads {}
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst] $iterm
    }
  }
  set pins [dict create]
  foreach {inst iterm} $loads {
    dict lappend pins $inst $iterm
  }
  set ordered [serpentine [dict keys $pins] [expr {$band * (1 << (2 * $level))}]]
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set members [lrange $ordered $first [expr {$first + $fanout - 1}]]
    # buffer and net names differ, since netlist readers refuse a cell
    # named like a net
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$group"]
    set branch [new_net "scan_enable_${level}_$group"]
    foreach inst $members {
      foreach iterm [dict get $pins $inst] {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $enable
    [$buffer findITerm X] connect $branch
    lassign [centroid $members] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr group
  }
  puts "scan: enable level $level has $group buffers"
  incr level
}
