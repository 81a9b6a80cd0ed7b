source [file join [file dirname [info script]] layout.tcl]
package require json

set build $::env(BUILD_DIR)
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set report [file join $build eco_apply]
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set fanout_limit 8

# NAMES AND NETS
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc base_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 151 "Base net $name is not in the routed database."
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Liberty's fanout counts every input pin, antenna diodes included.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A base net and every net below it through plain buffers carry the same value. A new load
# takes the copy whose driver is nearest among those below the fanout limit.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

# Loads are counted on the database, which already holds the spare pins connected before.
proc nearest_copy {net point} {
  set best ""
  set best_distance ""
  foreach copy [buffered_copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "" || [load_count $copy] >= $::fanout_limit} {
      continue
    }
    set gap [distance [pin_center $driver] $point]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 152 "Every copy of [$net getName] is at the fanout limit."
  }
  return $best
}

# SPARES
# Spare names carry their cluster and kind: spare_COLUMN_ROW_KIND_NUMBER.
set kind_of_master {
  sg13g2_dfrbpq_1 flop sg13g2_mux2_1 mux2 sg13g2_a21oi_1 a21oi sg13g2_nand2_1 nand2
  sg13g2_nor2_1 nor2 sg13g2_nor4_1 nor4 sg13g2_inv_1 inv
}
# A spare is free only while every input but its clock, scan and reset pins sits on a tie,
# so that a later change never takes a spare that an earlier one used.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [[[$driver getInst] getMaster] getName] in [list [lindex $::env(TIE_LO) 0] [lindex $::env(TIE_HI) 0]]}
}
set free_spares {}
set spares_in_use 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> column row kind number] || $kind eq "fill"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B} && ![tied $iterm]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $kind $inst
  } else {
    incr spares_in_use
  }
}
puts "ECO: $spares_in_use spares in use already"

# TARGETS
# A logic cell goes to the mean of the base pins that it joins and of its new neighbours.
set cells {}
set flops {}
foreach cell [dict get $patch cells] {
  dict set cells [dict get $cell name] $cell
  if {[dict get $cell register] ne "null"} {
    lappend flops [dict get $cell name]
  }
}
set rewired {}
foreach rewire [dict get $patch rewires] {
  set inst [$block findInst [odb_name [dict get $rewire instance]]]
  if {$inst eq "NULL"} {
    utl::error FLW 153 "Rewired instance [dict get $rewire instance] is not in the routed database."
  }
  dict lappend rewired [dict get $rewire new new] [$inst findITerm [dict get $rewire pin]]
}

set anchors {}
set neighbours {}
dict for {name cell} $cells {
  set points {}
  dict for {pin ref} [dict get $cell pins] {
    if {$pin in {CLK RESET_B}} {
      continue
    }
    if {[dict exists $ref base]} {
      set net [base_net [dict get $ref base]]
      set driver [driver_of $net]
      if {$driver ne "" && [load_count $net] <= 16 && ![$net isSpecial]} {
        lappend points [pin_center $driver]
      }
    } elseif {[dict exists $ref new]} {
      set net_name [dict get $ref new]
      if {[dict exists $rewired $net_name]} {
        foreach iterm [dict get $rewired $net_name] {
          lappend points [pin_center $iterm]
        }
      }
      dict lappend neighbours $net_name $name
    }
  }
  dict set anchors $name $points
}
set targets {}
dict for {name points} $anchors {
  if {[llength $points]} {
    dict set targets $name [mean_point $points]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name cell} $cells {
    set points [dict get $anchors $name]
    dict for {pin ref} [dict get $cell pins] {
      if {![dict exists $ref new] || ![dict exists $neighbours [dict get $ref new]]} {
        continue
      }
      foreach other [dict get $neighbours [dict get $ref new]] {
        if {$other ne $name && [dict exists $targets $other]} {
          lappend points [dict get $targets $other]
        }
      }
    }
    if {[llength $points]} {
      dict set targets $name [mean_point $points]
    }
  }
}

# RING CLOCK LEAVES
# A flop of the change on ring_clk goes onto a leaf of the ring tree that has at most seven
# sinks, the Liberty fanout limit less one. The spare flop and the leaf are chosen together,
# for the least wire from the flop to its logic and to the leaf's nearest sink.
set ring_root [clock_root [base_net u_core.ring_clock]]
set leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [load_count $net] >= $fanout_limit} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [pin_center $iterm]
    }
  }
  if {[llength $sinks] && [clock_root $net] eq $ring_root} {
    lappend leaves [list $net $sinks]
  }
}
puts "ECO: [llength $leaves] ring_clk leaves below the fanout limit"

set mapping {}
set used {}
foreach name $flops {
  set target [dict get $targets $name]
  set best ""
  foreach spare [dict get $free_spares flop] {
    set place [inst_center $spare]
    set to_logic [distance $place $target]
    foreach leaf $leaves {
      lassign $leaf net sinks
      set to_leaf [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $place}]]
      set cost [expr {$to_logic + $to_leaf}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spare $net $to_logic $to_leaf]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 154 "No spare flop and ring_clk leaf for $name."
  }
  lassign $best cost spare leaf to_logic to_leaf
  dict set mapping $name $spare
  dict set flop_leaf $name $leaf
  lappend used $spare
  dict set targets $name [inst_center $spare]
  puts [format "ECO map: %s on %s, leaf %s (%d sinks), %.1f um to its logic, %.1f um to the leaf" $name \
    [$spare getName] [$leaf getName] [load_count $leaf] [ord::dbu_to_microns $to_logic] [ord::dbu_to_microns $to_leaf]]
}

# LOGIC SPARES
# Each cell first takes the free spare of its kind nearest to its target. Then, in a few
# passes, each cell moves to the free spare with the least wire to the base pins that it
# joins and to the spares of its neighbours, which keeps each new net short.
set logic_cells {}
foreach name [lsort [dict keys $cells]] {
  if {$name ni $flops} {
    lappend logic_cells $name
  }
}
proc kind_of {name} {
  dict get $::kind_of_master [dict get [dict get $::cells $name] master]
}
foreach name $logic_cells {
  set target [dict get $targets $name]
  set best ""
  foreach spare [dict get $free_spares [kind_of $name]] {
    if {$spare in $used} {
      continue
    }
    set gap [distance [inst_center $spare] $target]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $spare]
    }
  }
  if {$best eq ""} {
    utl::error FLW 155 "No free spare [kind_of $name] for $name."
  }
  dict set mapping $name [lindex $best 1]
  lappend used [lindex $best 1]
}

proc wire_cost {name place} {
  set cost 0
  foreach point [dict get $::anchors $name] {
    incr cost [distance $point $place]
  }
  dict for {pin ref} [dict get [dict get $::cells $name] pins] {
    if {![dict exists $ref new] || ![dict exists $::neighbours [dict get $ref new]]} {
      continue
    }
    foreach other [dict get $::neighbours [dict get $ref new]] {
      if {$other ne $name} {
        incr cost [distance [inst_center [dict get $::mapping $other]] $place]
      }
    }
  }
  return $cost
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $logic_cells {
    set current [dict get $mapping $name]
    set best [list [wire_cost $name [inst_center $current]] $current]
    foreach spare [dict get $free_spares [kind_of $name]] {
      if {$spare in $used} {
        continue
      }
      set cost [wire_cost $name [inst_center $spare]]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $spare]
      }
    }
    set chosen [lindex $best 1]
    if {$chosen ne $current} {
      set used [lreplace $used [lsearch -exact $used $current] [lsearch -exact $used $current] $chosen]
      dict set mapping $name $chosen
    }
  }
}
foreach name $logic_cells {
  set spare [dict get $mapping $name]
  puts [format "ECO map: %s (%s) on %s, %.1f um of estimated wire" $name [kind_of $name] [$spare getName] \
    [ord::dbu_to_microns [wire_cost $name [inst_center $spare]]]]
}

# EDITS
# Nets that gain a pin are routed again; nets that only lose pins keep their wires, less the
# branches that led to those pins.
set ::route_nets {}
set ::pruned_pins {}
proc touch {net} {
  dict set ::route_nets [$net getName] 1
}
proc release {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict lappend ::pruned_pins [$net getName] $iterm
    $iterm disconnect
  }
}
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [odb_name $name]]
  }
  return $net
}

# Rewires first, each at the pin that leaves the old net toward the register, so that buffers
# and delay cells in front of it stay there.
foreach rewire [dict get $patch rewires] {
  set iterm [[$block findInst [odb_name [dict get $rewire instance]]] findITerm [dict get $rewire pin]]
  set old_name [odb_name [dict get $rewire old base]]
  set steps 0
  while {[[$iterm getNet] getName] ne $old_name} {
    set driver [driver_of [$iterm getNet]]
    set driver_master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![string match sg13g2_buf_* $driver_master] && ![string match sg13g2_dlygate* $driver_master] || [incr steps] > 8} {
      utl::error FLW 156 "[dict get $rewire instance]/[dict get $rewire pin] is not reached from $old_name through buffers."
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set old_net [$iterm getNet]
  set net [new_net [dict get $rewire new new]]
  $iterm disconnect
  $iterm connect $net
  touch $old_net
  touch $net
  puts "ECO rewire: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old_net getName] to [$net getName]"
}

# Spare pins leave their ties. A pin that the patch holds at 0 keeps a low tie. The spares
# carry dont_touch against the base flow's repairs, and take it back at the end.
set old_scan_out {}
foreach name $flops {
  dict set old_scan_out $name [[[dict get $mapping $name] findITerm Q] getNet]
}
set held_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend held_spares $inst
    $inst setDoNotTouch 0
  }
}
dict for {name cell} $cells {
  set spare [dict get $mapping $name]
  lassign [inst_center $spare] x y
  dict for {pin ref} [dict get $cell pins] {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 157 "Spare [$spare getName] has no pin $pin."
    }
    if {$pin eq "CLK"} {
      release $iterm
      set net [dict get $flop_leaf $name]
    } elseif {[dict exists $ref const]} {
      set net [$iterm getNet]
      set tie [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {[dict get $ref const] != 0 || $tie eq "" || [[[$tie getInst] getMaster] getName] ne [lindex $::env(TIE_LO) 0]} {
        utl::error FLW 158 "[$spare getName]/$pin is to be [dict get $ref const] but is not on a low tie."
      }
      continue
    } elseif {[dict exists $ref base]} {
      release $iterm
      set net [nearest_copy [base_net [dict get $ref base]] [list $x $y]]
    } else {
      release $iterm
      set net [new_net [dict get $ref new]]
    }
    $iterm connect $net
    touch $net
  }
}

# SCAN
# The moved flop leaves its clk_core chain, whose link closes over it, and goes into the
# nearest link between two ring_clk flops, after any delay cells of that link. A link that
# starts on a synchronizer's first stage is left out, since that stage must feed its second
# stage alone.
set order_in [open $::env(ECO_SCAN_ORDER)]
set chains {}
foreach line [split [read $order_in] \n] {
  if {[regexp {^(\d+) (\S+) (\S+)$} $line -> chain kind name]} {
    dict lappend chains $chain [list $kind $name]
  }
}
close $order_in

proc flop_root {inst} {
  clock_root [[$inst findITerm CLK] getNet]
}

set scan_links {}
foreach name $flops {
  set spare [dict get $mapping $name]
  set spare_name [$spare getName]
  set home ""
  dict for {chain elements} $chains {
    set index [lsearch -exact -index 1 $elements $spare_name]
    if {$index >= 0} {
      set home [list $chain $index]
    }
  }
  if {$home eq ""} {
    utl::error FLW 159 "$spare_name is in no scan chain."
  }
  lassign $home chain index
  set elements [dict get $chains $chain]
  if {$index + 1 >= [llength $elements]} {
    utl::error FLW 160 "$spare_name ends chain $chain."
  }
  set after [$block findInst [lindex $elements [expr {$index + 1}] 1]]
  set scan_in [[$spare findITerm SCD] getNet]
  set scan_out [[$spare findITerm Q] getNet]
  set after_pin ""
  foreach iterm [$after getITerms] {
    if {[$iterm getNet] eq [dict get $old_scan_out $name] && [$iterm isInputSignal]} {
      set after_pin $iterm
    }
  }
  if {$after_pin eq ""} {
    utl::error FLW 167 "[$after getName] does not take the scan output of $spare_name."
  }
  $after_pin disconnect
  $after_pin connect $scan_in
  [$spare findITerm SCD] disconnect
  touch $scan_in
  dict set chains $chain [lreplace $elements $index $index]
  puts "ECO scan: $spare_name leaves chain $chain, [$after getName] takes [$scan_in getName]"

  lassign [inst_center $spare] x y
  set best ""
  dict for {link_chain link_elements} $chains {
    for {set link 1} {$link < [llength $link_elements]} {incr link} {
      lassign [lindex $link_elements [expr {$link - 1}]] first_kind first
      lassign [lindex $link_elements $link] second_kind second
      if {$first_kind ne "flop" || $second_kind ne "flop" || [regexp {\.stage1(\\\[[0-9]+\\\])?\$} $first]} {
        continue
      }
      set first_inst [$block findInst $first]
      set second_inst [$block findInst $second]
      if {[flop_root $first_inst] ne $ring_root || [flop_root $second_inst] ne $ring_root} {
        continue
      }
      set gap [expr {[distance [inst_center $first_inst] [list $x $y]] + [distance [inst_center $second_inst] [list $x $y]]}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $link_chain $link $second_inst]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 161 "No scan link between two ring_clk flops for $spare_name."
  }
  lassign $best gap link_chain link second_inst
  set link_in [[$second_inst findITerm SCD] getNet]
  [$spare findITerm SCD] connect $link_in
  [$second_inst findITerm SCD] disconnect
  [$second_inst findITerm SCD] connect $scan_out
  touch $link_in
  touch $scan_out
  set first [lindex [dict get $chains $link_chain] [expr {$link - 1}] 1]
  dict set chains $link_chain [linsert [dict get $chains $link_chain] $link [list flop $spare_name]]
  lappend scan_links [list $name $spare_name $chain $link_chain $first [$second_inst getName]]
  puts "ECO scan: $spare_name into chain $link_chain between $first and [$second_inst getName]"
}

foreach inst $held_spares {
  $inst setDoNotTouch 1
}

# Scan order and chain table. The wire column keeps the base figure.
set order_out [open $report.scan_order.txt w]
dict for {chain elements} $chains {
  foreach element $elements {
    puts $order_out "$chain [lindex $element 0] [lindex $element 1]"
  }
}
close $order_out
set table_in [open $::env(ECO_SCAN_TABLE)]
set table_out [open $report.scan.txt w]
set header 1
foreach line [split [string trimright [read $table_in] \n] \n] {
  if {$header} {
    puts $table_out $line
    set header 0
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set chain [lindex $fields 0]
  set count 0
  foreach element [dict get $chains $chain] {
    if {[lindex $element 0] eq "flop"} {
      incr count
    }
  }
  set before [lindex $fields 3]
  set fields [lreplace $fields 3 4 $count [expr {$count - 1}]]
  puts $table_out [format "%-5d  %-25s  %-25s  %6d  %6d  %7d  %9d  %9d  %-60s  %s" {*}$fields]
  if {$before != $count} {
    puts "ECO scan: chain $chain $before -> $count flops"
  }
}
close $table_in
close $table_out

# CLOCK MOVES
# A register can move by metal to another leaf of its own clock, where that leaf arrives later
# and has room below the fanout limit (ECO_CLOCK_MOVES: instance and leaf on each line).
set clock_moves {}
if {[info exists ::env(ECO_CLOCK_MOVES)] && $::env(ECO_CLOCK_MOVES) ne ""} {
  set channel [open $::env(ECO_CLOCK_MOVES)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line inst_name leaf_name
    set inst [$block findInst [odb_name $inst_name]]
    set leaf [$block findNet $leaf_name]
    if {$inst eq "NULL" || $leaf eq "NULL"} {
      utl::error FLW 164 "Clock move $inst_name to $leaf_name names no instance or net of the database."
    }
    set clock_pin [$inst findITerm CLK]
    set old_leaf [$clock_pin getNet]
    if {[clock_root $old_leaf] ne [clock_root $leaf]} {
      utl::error FLW 165 "$leaf_name is not on the clock of $inst_name."
    }
    if {[load_count $leaf] >= $fanout_limit} {
      utl::error FLW 166 "$leaf_name has no room below the fanout limit for $inst_name."
    }
    release $clock_pin
    $clock_pin connect $leaf
    touch $leaf
    lappend clock_moves [list $inst_name [$old_leaf getName] $leaf_name]
    puts "ECO clock move: $inst_name from [$old_leaf getName] to $leaf_name"
  }
  close $channel
}

# NET LISTS
# Every net whose pins changed is routed again, but for a clock net that only lost pins: it
# keeps its wires less the branches to those pins, so its other sinks keep their arrival. A
# tie net is routed again, because its wire runs over the pins that left it. A net with no
# pins left is removed.
set prune {}
set removed {}
dict for {name pins} $::pruned_pins {
  if {[dict exists $::route_nets $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getSigType] ne "CLOCK"} {
    touch $net
    continue
  }
  if {[llength [$net getBTerms]]} {
    utl::error FLW 163 "Pruned net $name has a port."
  }
  dict set prune $name $pins
}
dict for {name -} $::route_nets {
  set net [$block findNet $name]
  if {[load_count $net] > $fanout_limit} {
    utl::error FLW 162 "$name has [load_count $net] loads, above the fanout limit."
  }
}

# Pin boxes of the pruned nets: the pins that stay, and those that left
proc pin_box {iterm} {
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  return "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set channel [open $report.nets.txt w]
dict for {name -} $::route_nets {
  puts $channel "route $name"
}
foreach name $removed {
  puts $channel "remove $name"
}
dict for {name pins} $prune {
  foreach iterm [[$block findNet $name] getITerms] {
    puts $channel "keep $name [pin_box $iterm]"
  }
  foreach iterm $pins {
    puts $channel "left $name [pin_box $iterm]"
  }
}
close $channel

# MAPPING
set channel [open $report.map.txt w]
puts $channel [format "%-40s %-16s %-22s %10s %10s" cell master spare x_um y_um]
dict for {name cell} $cells {
  set spare [dict get $mapping $name]
  lassign [$spare getLocation] x y
  puts $channel [format "%-40s %-16s %-22s %10.3f %10.3f" $name [dict get $cell master] [$spare getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach link $scan_links {
  puts $channel "scan [join $link { }]"
}
dict for {name leaf} $flop_leaf {
  puts $channel "clock $name [$leaf getName]"
}
foreach move $clock_moves {
  puts $channel "move [join $move { }]"
}
close $channel
set channel [open $report.cells.txt w]
dict for {name spare} $mapping {
  puts $channel [$spare getName]
}
close $channel

puts "ECO: [dict size $cells] spare cells used, [dict size $::route_nets] nets to route, [dict size $prune] to prune, [llength $removed] removed"
write_db $report.odb
write_def $report.def
