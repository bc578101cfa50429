set expected_failure {orientation u_sum_bank0}

# sum bank 0 turned back to R0, its read data then faces the north channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_sum_bank0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
