set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/$stage.def

set picture [file normalize $::env(FLOW_BUILD)/$stage.png]
file delete $picture

# The picture shows exactly the die, so that a position scales to it directly.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $microns}}]

# supply straps would hide the cells
save_image -area $area -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
