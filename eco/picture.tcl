read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# Cells that the ECO added, highlighted, in the window that holds them all
set channel [open $::env(ECO_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set x_min ""
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
  ord::dbu_to_microns $value
}]
puts "ECO cells [llength $names] in [join $area { }] um"

save_image -area $area -width 900 \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal2 true} \
  -display_option {Layers/Metal3 true} \
  $::env(PICTURE_PNG)
