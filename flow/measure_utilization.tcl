# UTILIZATION
# Standard cells of the placed scan netlist and SRAMs over the core area. Pads, bond pads and
# fillers lie outside the core and are not counted.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f %% (cells %d, %.0f um2, SRAMs %.0f um2, core %.0f um2, %.2f x %.2f um)" \
  $utilization $cell_count $cell_area $macro_area $core_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
