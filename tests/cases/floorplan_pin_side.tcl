set expected_failure {pin sides}

# the stamp stream's valid moved to the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm stamp_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm stamp_valid]]
odb::dbBox_create $bpin $layer 1000000 [expr {[$die yMax] - $height}] [expr {1000000 + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
