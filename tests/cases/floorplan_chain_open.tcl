set expected_failure {chain 3}

# the first scan input of chain 3 left open
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string map {\\ {}} [$bterm getName]] eq {scan_in[3]}} {
    foreach iterm [[$bterm getNet] getITerms] {
      $iterm disconnect
    }
  }
}
