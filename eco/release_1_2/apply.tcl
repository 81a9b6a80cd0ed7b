source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow antenna_margin.tcl]
source [file join [file dirname [info script]] layout.tcl]
package require json

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set report [file join $build eco_apply]
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

# Incremental global routing follows every edit from here on.
global_route -start_incremental

# NAMES AND NETS
# The database keeps the netlist's names with escaped brackets.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc base_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 101 "Base net $name is not in the routed database."
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [odb_name $name]]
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

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# A base net and every net above or below it through plain buffers carry the same value. The
# new pin takes the copy whose driver is nearest among those with fewer than eight loads,
# the Liberty fanout limit, counting the pins that the patch has already added.
proc buffered_copies {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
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

set ::added_loads {}
proc nearest_copy {net x y} {
  set best ""
  set best_distance ""
  foreach copy [buffered_copies $net] {
    set driver [driver_of $copy]
    set added [expr {[dict exists $::added_loads [$copy getName]] ? [dict get $::added_loads [$copy getName]] : 0}]
    if {$driver eq "" || [load_count $copy] + $added >= 8} {
      continue
    }
    lassign [pin_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [clone_driver $net $x $y]
  }
  dict incr ::added_loads [$best getName]
  return $best
}

# Where every copy of a net is full, its driver is cloned beside the new pin, with each input
# taken from a copy that has room. Only single-output logic cells are cloned.
set ::clone_names {}
proc clone_driver {net x y} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  if {$driver eq ""} {
    utl::error FLW 111 "Every copy of [$net getName] has eight loads, and it has no driver to clone."
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$outputs != 1 || [$master isSequential] || ![string match sg13g2_* [$master getName]]} {
    utl::error FLW 112 "Every copy of [$net getName] has eight loads, and its driver [$inst getName] cannot be cloned."
  }
  set clone [odb::dbInst_create $block $master eco_clone_[llength $::clone_names]]
  lappend ::clone_names [$clone getName]
  place_on_fillers $clone $x $y
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set copy [odb::dbNet_create $block [$clone getName]_out]
    } else {
      set copy [nearest_copy $pin_net $x $y]
    }
    [$clone findITerm $pin] connect $copy
    dict set ::touched_nets [$copy getName] $copy
  }
  puts "ECO clone: [$inst getName] ([$master getName]) as [$clone getName] for a load of [$net getName]"
  return [[$clone findITerm [[$driver getMTerm] getName]] getNet]
}

# NEW CELLS
set cells [dict get $patch cells]
set new_cells {}
set new_flops {}
foreach cell $cells {
  dict set new_cells [dict get $cell name] $cell
  if {[dict exists $cell register] && [dict get $cell register] ne "null"} {
    lappend new_flops [dict get $cell name]
  }
}

# Rewired base pins, by the new net that they take
set rewired_pins {}
foreach rewire [dict get $patch rewires] {
  set inst [$block findInst [odb_name [dict get $rewire instance]]]
  if {$inst eq "NULL"} {
    utl::error FLW 102 "Rewired instance [dict get $rewire instance] is not in the routed database."
  }
  dict lappend rewired_pins [dict get $rewire new new] [$inst findITerm [dict get $rewire pin]]
}

# TARGET PLACES
# A cell goes to the mean of the pins that it joins: the drivers of its base inputs, the base
# pins that its output feeds, and the targets of the new cells beside it. Widely shared nets
# (resets, enables of many flops) pull no cell.
set anchors {}
set neighbours {}
dict for {name cell} $new_cells {
  set points {}
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref base]} {
      set net [base_net [dict get $ref base]]
      set driver [driver_of $net]
      if {$driver ne "" && [load_count $net] <= 16} {
        lappend points [pin_center $driver]
      }
    } elseif {[dict exists $ref new]} {
      set net_name [dict get $ref new]
      if {[dict exists $rewired_pins $net_name]} {
        foreach iterm [dict get $rewired_pins $net_name] {
          lappend points [pin_center $iterm]
        }
      }
      dict lappend neighbours $net_name $name
    }
  }
  dict set anchors $name $points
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

set all_points {}
dict for {name points} $anchors {
  lappend all_points {*}$points
}
set targets {}
dict for {name points} $anchors {
  dict set targets $name [mean_point [expr {[llength $points] ? $points : $all_points}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name cell} $new_cells {
    set points [dict get $anchors $name]
    dict for {pin ref} [dict get $cell pins] {
      if {[dict exists $ref new] && [dict exists $neighbours [dict get $ref new]]} {
        foreach other [dict get $neighbours [dict get $ref new]] {
          if {$other ne $name} {
            lappend points [dict get $targets $other]
          }
        }
      }
    }
    if {[llength $points]} {
      dict set targets $name [mean_point $points]
    }
  }
}

# CLOCKS
# Each new flop takes a leaf of the tree that clocks its sibling in the base: a net that
# drives flop clock pins, reached from the same root with as many inversions, with fewer than
# eight loads once the new flops that it already took are counted. Of those, the leaf whose
# sinks lie nearest to the flop's logic is taken, and the flop is placed among those sinks,
# so that its clock arrives as theirs does.
set leaves {}
set leaf_loads {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [load_count $net] >= 8} {
    continue
  }
  set points {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_center $iterm]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
  }
  if {$flops > 0} {
    dict lappend leaves [clock_root $net] [list $net {*}[mean_point $points]]
    dict set leaf_loads [$net getName] [load_count $net]
  }
}

set clock_links {}
set clock_leaf {}
foreach name $new_flops {
  set cell [dict get $new_cells $name]
  set sibling [$block findInst [odb_name [dict get $cell clock_like]]]
  if {$sibling eq "NULL"} {
    utl::error FLW 107 "Clock sibling [dict get $cell clock_like] of $name is not in the routed database."
  }
  set root [clock_root [[$sibling findITerm CLK] getNet]]
  if {![dict exists $leaves $root]} {
    utl::error FLW 108 "No clock leaf with a free load under root $root for $name."
  }
  lassign [dict get $targets $name] x y
  set best ""
  set best_distance ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net lx ly
    if {[dict get $leaf_loads [$net getName]] >= 8} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 110 "Every clock leaf under root $root is full for $name."
  }
  lassign $best net lx ly
  dict incr leaf_loads [$net getName]
  dict set clock_leaf $name $net
  dict set targets $name [list $lx $ly]
  lappend clock_links [list $name [$net getName] [lindex $root 0] [format %.1f [ord::dbu_to_microns $best_distance]]]
  puts "ECO clock: $name on [$net getName] (root $root), its sinks [format %.1f [ord::dbu_to_microns $best_distance]] um from the flop's logic"
}

# The logic cells follow the flops to their leaves.
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name cell} $new_cells {
    if {$name in $new_flops} {
      continue
    }
    set points [dict get $anchors $name]
    dict for {pin ref} [dict get $cell pins] {
      if {[dict exists $ref new] && [dict exists $neighbours [dict get $ref new]]} {
        foreach other [dict get $neighbours [dict get $ref new]] {
          if {$other ne $name} {
            lappend points [dict get $targets $other]
          }
        }
      }
    }
    if {[llength $points]} {
      dict set targets $name [mean_point $points]
    }
  }
}

# PLACEMENT
# New flops are scan flops, as every flop of the base is.
set filler_index [filler_rows]
foreach name [lsort [dict keys $new_cells]] {
  set cell [dict get $new_cells $name]
  set master [dict get $cell master]
  if {$name in $new_flops} {
    set master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 103 "Cell $name ($master) could not be created."
  }
  place_on_fillers $inst {*}[dict get $targets $name]
}

# REWIRES
# A changed register's pin may sit behind hold delay cells or buffers that the base flow put
# on its net. The pin that leaves the patch's old net toward it is moved, so those cells stay
# in front of the register. The rewires come before the new cells' inputs are joined, so that
# the nets behind a moved pin no longer count as copies of the old net, which would close a
# loop through the new logic.
set ::touched_nets {}
foreach rewire [dict get $patch rewires] {
  set inst [$block findInst [odb_name [dict get $rewire instance]]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  set old_name [odb_name [dict get $rewire old base]]
  set steps 0
  while {[[$iterm getNet] getName] ne $old_name} {
    set driver [driver_of [$iterm getNet]]
    set driver_master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![string match sg13g2_buf_* $driver_master] && ![string match sg13g2_dlygate* $driver_master] || [incr steps] > 8} {
      utl::error FLW 106 "[dict get $rewire instance]/[dict get $rewire pin] is not reached from $old_name through buffers."
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set old_net [$iterm getNet]
  set net [new_net [dict get $rewire new new]]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched_nets [$old_net getName] $old_net
  dict set ::touched_nets [$net getName] $net
  puts "ECO rewire: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old_net getName] to [$net getName] ($steps cells in front of the register)"
}

# CONNECTIONS
# A base input takes the copy of its net nearest to the cell, and a constant the nearest tie
# cell with a free load.
proc tie_net {value x y} {
  set master [lindex [expr {$value ? $::env(TIE_HI) : $::env(TIE_LO)}] 0]
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set output [[$inst findITerm [lindex [expr {$value ? $::env(TIE_HI) : $::env(TIE_LO)}] 1]] getNet]
    set added [expr {[dict exists $::added_loads [$output getName]] ? [dict get $::added_loads [$output getName]] : 0}]
    if {$output eq "NULL" || [load_count $output] + $added >= 8} {
      continue
    }
    lassign [inst_center $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 104 "No tie cell ($master) with a free load."
  }
  dict incr ::added_loads [$best getName]
  return $best
}

dict for {name cell} $new_cells {
  set inst [$block findInst [odb_name $name]]
  lassign [inst_center $inst] x y
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref base]} {
      set net [nearest_copy [base_net [dict get $ref base]] $x $y]
    } elseif {[dict exists $ref new]} {
      set net [new_net [dict get $ref new]]
    } else {
      set net [tie_net [dict get $ref const] $x $y]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 105 "Cell $name has no pin $pin."
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
  }
}

foreach name $new_flops {
  set net [dict get $clock_leaf $name]
  [[$block findInst [odb_name $name]] findITerm CLK] connect $net
  dict set ::touched_nets [$net getName] $net
}

# SCAN
# Each new flop goes into the chain link nearest to it whose two flops share its clock root,
# so that no lockup latch or crossing gate is needed. A synchronizer's first stage must feed
# its second stage alone, so a link that starts on one is left out. It takes the link's scan input and scan
# enable, and the link's second flop takes the new flop's output.
set order_in [open $::env(ECO_SCAN_ORDER)]
set chains {}
foreach line [split [read $order_in] \n] {
  if {[regexp {^(\d+) (\S+) (\S+)$} $line -> chain kind name]} {
    dict lappend chains $chain [list $kind $name]
  }
}
close $order_in

set roots {}
proc flop_root {name} {
  if {![dict exists $::roots $name]} {
    set inst [[ord::get_db_block] findInst $name]
    dict set ::roots $name [clock_root [[$inst findITerm CLK] getNet]]
  }
  return [dict get $::roots $name]
}

set scan_links {}
foreach name $new_flops {
  set inst [$block findInst [odb_name $name]]
  set root [flop_root [odb_name $name]]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance ""
  dict for {chain elements} $chains {
    for {set index 1} {$index < [llength $elements]} {incr index} {
      lassign [lindex $elements [expr {$index - 1}]] first_kind first
      lassign [lindex $elements $index] second_kind second
      if {$first_kind ne "flop" || $second_kind ne "flop" || [regexp {\.stage1(\\\[[0-9]+\\\])?\$} $first]} {
        continue
      }
      set second_inst [$block findInst $second]
      if {[flop_root $first] ne $root || [flop_root $second] ne $root} {
        continue
      }
      lassign [inst_center [$block findInst $first]] ax ay
      lassign [inst_center $second_inst] bx by
      set distance [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $chain $index $second_inst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 109 "No scan chain link under clock root $root for $name."
  }
  lassign $best chain index second_inst
  set scan_in [[$second_inst findITerm SCD] getNet]
  set scan_enable [nearest_copy [[$second_inst findITerm SCE] getNet] $x $y]
  set output [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect $scan_enable
  [$second_inst findITerm SCD] disconnect
  [$second_inst findITerm SCD] connect $output
  foreach net [list $scan_in $scan_enable $output] {
    dict set ::touched_nets [$net getName] $net
  }
  dict set chains $chain [linsert [dict get $chains $chain] $index [list flop [odb_name $name]]]
  lappend scan_links [list $name $chain [lindex [dict get $chains $chain] [expr {$index - 1}] 1] [$second_inst getName]]
  puts "ECO scan: $name into chain $chain before [$second_inst getName]"
}

# Scan order and chain table of the ECO. The wire column keeps the base figure.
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
  set flops 0
  foreach element [dict get $chains $chain] {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    }
  }
  set before [lindex $fields 3]
  set fields [lreplace $fields 3 4 $flops [expr {$flops - 1}]]
  puts $table_out [format "%-5d  %-25s  %-25s  %6d  %6d  %7d  %9d  %9d  %-60s  %s" {*}$fields]
  puts "ECO scan: chain $chain $before -> $flops flops"
}
close $table_in
close $table_out

# SUPPLIES AND ROUTING
global_connect
check_placement -verbose
set destroyed 0
dict for {name net} $::touched_nets {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $new_cells] cells added, [llength $::clone_names] drivers cloned, [llength $::removed_fillers] fillers removed, [dict size $::touched_nets] nets touched, $destroyed wires taken out"
global_route -end_incremental -congestion_report_file $report.congestion.rpt
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
fix_antennas $report eco_apply

# RECORD
set cell_names [lmap name [dict keys $new_cells] {odb_name $name}]
lappend cell_names {*}$::clone_names {*}$::diode_names
foreach {suffix lines} [list cells $cell_names fillers $::removed_fillers clocks $clock_links scan_links $scan_links] {
  set channel [open $report.$suffix.txt w]
  foreach line $lines {
    puts $channel [join $line " "]
  }
  close $channel
}
write_db [file join $build eco_apply.odb]
