# the starting utilisation miss with no pending list must fail
set ::env(FLOORPLAN_PENDING) /dev/null
set expected_failure {starting utilisation}
