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

# SPARE CELLS, SCAN AND TIES
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
global_connect

# The spare gates are held once their inputs and supplies are connected, so that no repair
# resizes or buffers them. The spare flops stay free, because the tree builder must move
# their clock pins and stops on a dont_touch register (ODB-0370).
foreach inst $spare_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set stage 4_place
source [file join [file dirname [info script]] report_placed.tcl]
write_db [file join $build 4_place.odb]
