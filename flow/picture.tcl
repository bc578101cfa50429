set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/$stage.def

set picture [file normalize $::env(FLOW_BUILD)/$stage.png]
file delete $picture
# supply straps would hide the cells
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
