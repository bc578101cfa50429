source $::env(FLOW_DIR)/setup.tcl
load_design netlist
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline is fixed, as the chip top has it. The starting utilisation is
# only reported, with flip-flops at the area of their scan twins, since the
# swap follows the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilisation %.1f%%" \
  $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site unithd -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# macros
source $::env(FLOW_DIR)/macros.tcl

# pins
source $::env(FLOW_DIR)/pins.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# taps, with the rows cut around every macro
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# scan flip-flops
source $::env(FLOW_DIR)/scan_swap.tcl

# power grid
source $::env(FLOW_DIR)/power_grid.tcl
check_supplies

save_stage 2_floorplan
