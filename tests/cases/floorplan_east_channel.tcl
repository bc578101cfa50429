set expected_failure {channel u_coadd_bank1}

# co-add bank 1 moved 25 um east, into its edge channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_coadd_bank1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 25000}] $y
    $inst setPlacementStatus FIRM
  }
}
