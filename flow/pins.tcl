set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# pins from the chip top's table
# Every signal pin stands where the chip top routes to it: the table holds
# the positions of release 1.0, whose pins were placed by side in windows
# chosen from the data flow (cameras west, stamp stream east at the middle of
# the band, guide stream north, register port, resets and scan south, and
# core_clk below the channel between the sum and min/max columns). A netlist
# pin that the table lacks, or a table pin that the netlist lacks, stops the
# stage.
set table [open $::env(PIN_TABLE)]
set placed {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || ![llength $line]} {
    continue
  }
  lassign $line name layer x_low y_low x_high y_high
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of the pin table is not a pin of the netlist"
  }
  # the shape is made as the table gives it, since a pin placed by its
  # centre came out 5 nm taller on a half-grid height
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus FIRM
  lappend placed $name
}
close $table

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "pins: not in the pin table: $loose"
}
puts "pins: [llength $placed] pins placed from the pin table"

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
