set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
lassign [memory_box u_stamp_table] table_left table_bottom table_right table_top
lassign [memory_box u_guide] guide_left guide_bottom guide_right guide_top
lassign [memory_box u_sum_bank1] sum_left south_bottom sum_right south_top
lassign [memory_box u_minmax_bank1] minmax_left
lassign [memory_box u_sum_bank0] - north_bottom

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc window {side low high} {
  format "%s:%.2f-%.2f" $side $low $high
}

set assigned {}
proc constrain {region names} {
  set_io_pin_constraint -region $region -pin_names $names
  foreach name $names {
    lappend ::assigned [string map {\\ {}} $name]
  }
}

# west: cameras 0 and 1 between the stamp table and the guide memory, 2 and 3 below the table
set upper_low [expr {$table_top + 20}]
set upper_high [expr {$guide_bottom - 20}]
set upper_mid [expr {($upper_low + $upper_high) / 2}]
set lower_low [expr {$core_bottom + $channel}]
set lower_high [expr {$table_bottom - 20}]
set lower_mid [expr {($lower_low + $lower_high) / 2}]
set camera_windows [list \
  [window left $upper_mid $upper_high] [window left $upper_low $upper_mid] \
  [window left $lower_mid $lower_high] [window left $lower_low $lower_mid]]
foreach camera {0 1 2 3} region $camera_windows {
  constrain $region [port_names cam_clk$camera cam_rst_n$camera cam_data$camera* \
    cam_valid$camera cam_line$camera cam_frame$camera cam_parity$camera]
}

# east: stamp stream at the middle of the band
set band_mid [expr {($south_top + $north_bottom) / 2}]
constrain [window right [expr {$band_mid - 150}] [expr {$band_mid + 150}]] [port_names stamp_*]

# north: guide stream between the guide memory and the sum column
constrain [window top [expr {$guide_right + 10}] [expr {$sum_left - 10}]] [port_names guide_*]

# south: register port, host clock, resets and scan west of the south row
constrain [window bottom [expr {$core_left + 20}] [expr {$sum_left - 20}]] \
  [port_names reg_* host_clk host_rst_n core_rst_n scan_*]

# core clock
# It enters below the channel between the sum and min/max columns, so that the
# tree's root stands in the middle of the band.
set clock_x [expr {0.23 + 0.46 * round((($sum_right + $minmax_left) / 2 - 0.23) / 0.46)}]
place_pin -pin_name core_clk -layer met2 -location [list $clock_x 0] -pin_size {0.28 2.0}
lappend assigned core_clk

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [string map {\\ {}} [$bterm getName]] ni $assigned} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "pins: no side for $loose"
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# pin shapes inside the outline
# The pin placer centres each pin on the die edge, half outside the block.
# Each shape is moved inward to end at the edge, so that neither the abstract
# view nor the chip top sees anything outside the outline.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set moved 0
    foreach box [$bpin getBoxes] {
      set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
      set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
      if {$dx || $dy} {
        set moved 1
      }
      lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    if {!$moved} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}
