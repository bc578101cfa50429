set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set spacing $::env(MACRO_SPACING)

set memories [memory_instances]

proc size_of {owner} {
  set master [[dict get $::memories $owner] getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc site_floor {x} {
  expr {$::core_left + floor(($x - $::core_left) / 0.46 + 1e-6) * 0.46}
}

proc site_ceil {x} {
  expr {$::core_left + ceil(($x - $::core_left) / 0.46 - 1e-6) * 0.46}
}

# top edges 0.8 um above a multiple of 6.9 um
proc top_below {y} {
  set grid $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  expr {floor(($y - $offset) / $grid + 1e-6) * $grid + $offset}
}

proc top_above {y} {
  set grid $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  expr {ceil(($y - $offset) / $grid - 1e-6) * $grid + $offset}
}

proc top_nearest {y} {
  set grid $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  expr {round(($y - $offset) / $grid) * $grid + $offset}
}

proc place_memory {owner x y orientation} {
  set inst [dict get $::memories $owner]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
}

# accumulator rows
# Both rows keep their read-data edges towards the band between them.
lassign [size_of u_sum_bank0] width height
set coadd_x [site_floor [expr {$core_right - $channel - $width}]]
set minmax_x [site_floor [expr {$coadd_x - $spacing - $width}]]
set sum_x [site_floor [expr {$minmax_x - $spacing - $width}]]
set north_y [expr {[top_below [expr {$core_top - $channel}]] - $height}]
set south_y [expr {[top_above [expr {$core_bottom + $channel + $height}]] - $height}]
foreach {kind x} [list sum $sum_x minmax $minmax_x coadd $coadd_x] {
  place_memory u_${kind}_bank0 $x $north_y MX
  place_memory u_${kind}_bank1 $x $south_y R0
}

# stamp table
# Turned R270, its read-data edge faces east towards the loader and the band.
lassign [size_of u_stamp_table] width height
set table_top [top_nearest [expr {($core_bottom + $core_top + $width) / 2.0}]]
place_memory u_stamp_table [site_ceil [expr {$core_left + $channel}]] [expr {$table_top - $width}] R270

# guide memory
# Mirrored so that its read-data edge faces south towards the guide framer.
lassign [size_of u_guide] width height
set guide_y [expr {[top_below [expr {$core_top - $channel}]] - $height}]
place_memory u_guide [site_ceil [expr {$core_left + $channel}]] $guide_y MX

# legality
set grid [[$db getTech] getManufacturingGrid]
set boxes {}
dict for {owner inst} $memories {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $owner lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: $owner is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macros: $owner overlaps $other"
    }
  }
  lappend boxes $owner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
  puts [format "macro %-15s %-7s %9.3f %9.3f" $owner [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
