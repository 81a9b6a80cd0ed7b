# CORNERS
# The common script reads the slow views without a corner, which the timer refuses once
# corners are defined, so they are sent to the slow corner here.
define_corners slow fast typ
rename read_liberty read_liberty_any
proc read_liberty {file} {
  read_liberty_any -corner slow $file
}
source [file join [file dirname [info script]] common.tcl]
rename read_liberty ""
rename read_liberty_any read_liberty

foreach lib [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty -corner fast $lib
}
foreach lib [concat $::env(CELL_LIB_TYP) $::env(MACRO_LIBS_TYP)] {
  read_liberty -corner typ $lib
}

read_db [file join $build 7_shift.odb]
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]

# ROUTING RESOURCES
# The tracks were laid on the cell grid at the floorplan (0.48 um across, 0.42 um up). The
# placer used the same adjustments. Metal2 and Metal3 are derated most, because the detailed
# router slows down where they are crowded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
set report [file join $build 8_grt]
global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt -verbose

# TIMING REPAIR
# Setup reads worse with route parasitics than with placement estimates, and is repaired on
# the first routes. Hold repair on route parasitics legalized the whole design after every
# pass (about 2.5 minutes each), so hold is repaired on placement estimates instead. The SRAM
# input hold lost 0.23 ns between the two, and only there is the margin raised, by a hold
# uncertainty of 0.05 + 0.23 ns on the macro clock pins in this session. Raised everywhere,
# it put 8,822 endpoints under repair.
estimate_parasitics -global_routing

# As after the tree, the depth outputs are left out in this session of several corners.
set_false_path -to [get_ports {depth_valid depth_data[*]}]

repair_timing -setup -setup_margin 0.0 -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

estimate_parasitics -placement
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
set_clock_uncertainty -hold 0.28 [get_pins -of_objects $srams -filter "name == A_CLK"]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_iterations 50 -congestion_report_file $report.congestion_repair.rpt \
  -verbose

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $report.antenna.txt
global_connect

# ROUTE PARASITICS
# One SPEF is written for each corner (8_grt_slow.spef and so on), so that timing can be
# read with one corner loaded at a time.
estimate_parasitics -global_routing -spef_file $report.spef

write_db [file join $build 8_grt.odb]
