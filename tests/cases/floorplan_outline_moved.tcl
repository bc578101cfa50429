set expected_failure {outline die}

# the die 10 um wider than the chip top's outline
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10000}] [$die yMax]]
