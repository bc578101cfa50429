source $::env(FLOW_DIR)/setup.tcl
load_design netlist
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core at the starting utilisation
# Flip-flops count at the area of their scan twins, since the swap follows the floorplan.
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
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set site_width 0.46
set row_height 2.72
set core_width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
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
