source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] antenna_margin.tcl]
read_db [file join $build 8_grt.odb]

# FILLER CELLS
# Plain fill without decap cells, placed before the router so that it sees the final rows.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
set report [file join $build 9_route]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set route_options [list -output_drc $report.drc.rpt -drc_report_iter_step 5 -save_guide_updates \
  -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The detailed wires broke the ratio on 17 nets that global routing had passed. The fillers
# are taken out first, because with full rows none of the diodes could be placed (DPL-0036).
# The changed nets are then routed again.
# The margin covers the cells' own Metal1 pins and the SRAM's own metal behind its inputs,
# which the kit's deck adds to the ratio.
set_antenna_margin on
remove_fillers
set diodes_added [repair_antennas sg13g2_antennanp]
filler_placement $fillers
global_connect
check_placement -verbose
if {$diodes_added} {
  detailed_route {*}$route_options
}
check_antennas -report_file $report.antenna.txt
set_antenna_margin off

write_db [file join $build 9_route.odb]
