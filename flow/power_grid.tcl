set block [ord::get_db_block]
set power $::env(POWER_NET)
set ground $::env(GROUND_NET)
set memory_masters {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  lappend memory_masters [get_property $cell ref_name]
}
set memory_masters [lsort -unique $memory_masters]

add_global_connection -net $power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power $power -ground $ground

# met5 pitch and offset
# The turned stamp table has its met4 rails running east to west, parallel to met5. Its
# ground rail sits 2.23 um inside the lower edge and its power rail 5.63 um inside the upper
# edge, 24.5 met5 pitches apart, so one ground strap and one power strap lie along them.
lassign [memory_box u_stamp_table] - table_bottom - table_top
set met5_pitch 27.56
set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set ground_strap [expr {$table_bottom + 2.23}]
set met5_offset [expr {fmod($ground_strap - $met5_pitch / 2 - $core_bottom + 10 * $met5_pitch, $met5_pitch)}]

# core grid, joining the chip grid on met5
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch -offset [format %.3f $met5_offset] -starts_with POWER
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# memories
# The core's met5 straps cross them and land on their met4 supply rails.
define_pdn_grid -name memories -voltage_domains Core -macro -cells $memory_masters \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen
