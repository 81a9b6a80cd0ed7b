if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL utilization no readable database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# PLACEMENT MEASURE
# The placement script counts every core cell, which on the routed database includes the
# fillers, so the fill is measured here and taken out again.
source [file join [file dirname [info script]] .. flow measure_utilization.tcl]

set fill_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set fill_area [expr {$fill_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr fill_count
  }
}

set logic_area [expr {$cell_area - $fill_area}]
set logic_count [expr {$cell_count - $fill_count}]
set filled [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set unfilled [expr {100.0 * ($logic_area + $macro_area) / $core_area}]

# RESULTS
puts [format "cells without fill and taps  %6d  %12.0f um2" $logic_count $logic_area]
puts [format "fill and tap cells           %6d  %12.0f um2" $fill_count $fill_area]
puts [format "cells with fill and taps     %6d  %12.0f um2" $cell_count $cell_area]
puts [format "SRAM macros                          %12.0f um2" $macro_area]
puts [format "core                                 %12.0f um2" $core_area]
puts [format "utilization with fill                %12.2f %%" $filled]
puts [format "utilization                          %12.2f %%" $unfilled]

lassign $::env(UTILIZATION_BAND) low high
set headline [format "utilization %.2f %% (band %s to %s %%)" $unfilled $low $high]
if {$unfilled >= $low && $unfilled <= $high} {
  puts "PASS $headline"
} else {
  puts "FAIL $headline"
  exit 1
}
