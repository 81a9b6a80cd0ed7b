source [file join [file dirname [info script]] common.tcl]
read_db [file join $build 3_pdn.odb]
setup_timing

check_constraints
source [file join [file dirname [info script]] port_registers.tcl]

# GLOBAL PLACEMENT
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PADDING) -pad_right $::env(CELL_PADDING)
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

set stage 4_place
source [file join [file dirname [info script]] report_placed.tcl]
write_db [file join $build 4_place.odb]
