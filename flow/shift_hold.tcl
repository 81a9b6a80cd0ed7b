# CORNERS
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

# SHIFT MODE
# Every other stage times the functional constraints. In shift, clk_core also clocks the lane
# and ring registers through the clock muxes, so the scan links between domains and the
# tester inputs see other clock skews, and their hold is repaired here.
read_db [file join $build 7_cts.odb]
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
setup_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 3

# Only this stage times shift, and the routes and the ECO after it can take a few tenths of
# a nanosecond from an input's hold at the fast corner. The lane inputs get 0.25 ns of extra
# margin by a lower minimum input delay in this session, which their 2.6 ns setup window
# leaves room for. The same margin on every path put more than 10,000 delay cells on the
# scan links and stopped the repair (RSZ-0060).
set_input_delay -clock clk_core -min -0.25 [get_ports {lane0_data[*] lane1_data[*]}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
report_worst_slack -min -digits 3

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 3

write_db [file join $build 7_shift.odb]
