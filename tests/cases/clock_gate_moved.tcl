# failing input of the clock-gate comparison: one ungated accumulator register
# is moved onto a leaf net below a clock gate
set victim [get_pins u_accumulator.previous_valid*/CLK]
set gate [lindex [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] 0]
set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
set iterm [sta::sta_to_db_pin $victim]
$iterm disconnect
$iterm connect [sta::sta_to_db_net $gated_net]
puts "case: [get_full_name $victim] moved onto [get_full_name $gated_net]"
