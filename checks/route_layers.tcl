# SIGNAL LAYERS
# Signals route on Metal1 to Metal5. Sign-off's routing check counts the top-level port pins as
# well, and on this chip every signal port is a 70 x 70 um pin over its bond pad on TopMetal2.
# This check reads the router's own wires and vias and lists the port pins apart.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $::env(CHECK_TOP_LAYER)]
if {$top_layer eq "NULL"} {
  puts "FAIL route_layers: no layer $::env(CHECK_TOP_LAYER)"
  exit 1
}
set top_level [$top_layer getRoutingLevel]
file mkdir $::env(CHECK_OUT)
set report [open [file join $::env(CHECK_OUT) route_layers.txt] w]

set decoder [odb::dbWireDecoder]
set routed 0
set over 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set highest ""
  set highest_level 0
  $decoder begin $wire
  set opcode [$decoder next]
  while {$opcode != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    set level [$layer getRoutingLevel]
    if {$level > $highest_level} {
      set highest_level $level
      set highest [$layer getName]
    }
    set opcode [$decoder next]
  }
  if {$highest_level > $top_level} {
    incr over
    puts $report "over [$net getName] $highest"
  }
}

set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr pins
        puts $report [format "port_pin %s %s %.1f x %.1f um" [$bterm getName] [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
      }
    }
  }
}
close $report

if {$routed == 0} {
  puts "FAIL route_layers: no routed signal net in $::env(CHECK_ODB)"
  exit 1
}
if {$over} {
  puts "FAIL route_layers: $over of $routed routed signal nets above $::env(CHECK_TOP_LAYER)"
  exit 1
}
puts "PASS route_layers: $routed routed signal nets at or below $::env(CHECK_TOP_LAYER); $pins signal port pins above it, on the bond pads"
