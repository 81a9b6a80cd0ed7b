read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# SPARE CELLS
# Locations are the lower left corners in um. A spare flop gives the net on its clock pin,
# which is a leaf of the tree once the tree is built.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  utl::error FLW 140 "$::env(SPARE_ODB) holds no spare cells."
}

set stream [open $::env(SPARE_LIST) w]
puts $stream [format "%-28s %-18s %10s %10s %-6s %s" instance master x_um y_um orient clock_net]
set counts {}
foreach entry [lsort -dictionary -index 0 $spares] {
  lassign $entry name inst
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set clock -
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    if {[$clock_pin getNet] eq "NULL"} {
      utl::error FLW 141 "Spare flop $name has no clock."
    }
    set clock [[$clock_pin getNet] getName]
  }
  puts $stream [format "%-28s %-18s %10.3f %10.3f %-6s %s" $name $master \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $clock]
  dict incr counts $master
}
close $stream

dict for {master count} $counts {
  puts [format "%-18s %4d" $master $count]
}
puts "Spare list $::env(SPARE_LIST): [llength $spares] cells"
