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

read_db [file join $build 6_detail.odb]
setup_timing
set block [ord::get_db_block]

# CLOCK NET CLEAN-UP
# Setup repair split the ideal clock nets with buffers, at the pads and behind the clock
# gates. They are taken out so that the tree builder sees the registers as its own sinks.
set pending {}
foreach port {clk_core lane0_clk lane1_clk ring_clk} {
  lappend pending [[[$block findInst u_pad_$port.u_cell] findITerm p2c] getNet]
}
set split_buffers {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend split_buffers $inst
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_mux2_* $master]} {
      set output [[$inst getMaster] findMTerm X]
      if {$output eq "NULL"} {
        set output [[$inst getMaster] findMTerm Y]
      }
      lappend pending [[$inst getITerm $output] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
foreach buffer $split_buffers {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
puts "Buffers removed from the clock nets: [llength $split_buffers]"

# SRAM CLOCK PINS
# The macros are taken off their nets while the register tree is built, and are hung on an
# earlier point of the same tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK GATE PLACEMENT
# The placer pulls a clock gate toward the logic of its enable as much as toward its
# registers. The bank 2 gate stood 435 um from its registers across its SRAM, and its
# sg13g2_slgcp_1 drove that wire with 1.84 ns of slew at the slow corner, so every gate is
# moved to the centre of its registers before the tree is built below it.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {$sum_x / $count}]
  set new_y [expr {$sum_y / $count}]
  $inst setLocation $new_x $new_y
  puts [format "%s moved %.0f um to the centre of its %d registers" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]] $count]
  incr gates_moved
}
detailed_placement
puts "Clock gates placed at their registers: $gates_moved"

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so clusters hold at most 8 sinks.
# The tree builder drives each cluster with its strongest buffer unless told otherwise. A
# buf_16 on eight flops within 100 um cost 111,268 um2 of leaf buffers in the closing run,
# and a buf_4 there kept the worst clock slew at the typical corner at 123 ps (137 before).
set instances_before_tree {}
foreach inst [$block getInsts] {
  dict set instances_before_tree [$inst getName] 1
}
# Non-default rules are left off, since timing repair on such trees can stop with ODB-0445.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# CORE CLOCK PAD DRIVER
# The input pad drove both tree roots over a long wire, with 1 ns of slew at the typical
# corner. A strong buffer is placed just inside the core below the pad.
set pad_pin [[$block findInst u_pad_clk_core.u_cell] findITerm p2c]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set buffer_y [expr {min($pad_y, [$core yMax]) - 10 * [$block getDbUnitsPerMicron]}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [[$pad_pin getNet] getName] \
  -location [list [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $buffer_y]] \
  -buffer_name clkbuf_pad_clk_core -net_name clk_core_pad
estimate_parasitics -placement

# TREE TAPS
# Moves a clock pin to the net below root whose driver arrival lies closest to target, among
# tree buffers within reach that still have room under the fanout limit of 8. Gates and pads
# are too weak to drive a further wire.
proc move_to_tap {pin root target reach} {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set pending [list $root]
  set best_net $root
  set best_error inf
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    if {$driver eq "" || $loads >= 8 || $net eq [$pin getNet]} {
      continue
    }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
    set error [expr {abs($arrival - $target)}]
    if {$distance <= $reach && $error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $best_net
  return $best_net
}

# Mean arrival at the clock pins of the registers below a net, through the tree buffers
proc mean_arrival_below {root} {
  set pending [list $root]
  set sum 0.0
  set count 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# GATED DOMAINS
# The tree builder balances the clock gates as sinks and not the trees below them, and the
# vote unit tree (3,381 registers) ends about 0.75 ns after the rest. A gate whose domain
# is off the core mean by more than 0.25 ns is moved to a tap that cancels the offset.
set core_root [[[$block findInst u_pad_clk_core.u_cell] findITerm p2c] getNet]
set core_mean [mean_arrival_below $core_root]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_mean [mean_arrival_below [[$inst findITerm GCLK] getNet]]
  if {$gate_mean eq "" || abs($gate_mean - $core_mean) < 0.25} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set tap [move_to_tap $clock_pin $core_root [expr {$arrival - ($gate_mean - $core_mean)}] 400.0]
  puts [format "%s domain mean %.3f against %.3f, clocked from %s" [$inst getName] $gate_mean $core_mean [$tap getName]]
}
estimate_parasitics -placement

# FALLING-EDGE LANE CAPTURE
# The falling-edge lane flops see the pad's slow falling edge, about 0.6 ns behind its rising
# one at the slow corner, and then an inverter that the tree builder hung on a leaf. They
# came out 1.3 to 1.6 ns after the lane register mean, against 0.6 ns allowed at the port.
# The inverter is moved to the root of the lane tree and given a stronger size.
foreach lane {0 1} {
  set lane_root [[[$block findInst u_core.u_lane${lane}_clock_mux.u_cell] findITerm X] getNet]
  set inverter ""
  foreach inst [$block getInsts] {
    if {![string match "u_core.u_lane_rx${lane}.fall_bits*" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$inverter eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        set inverter $driver
      } elseif {[string match sg13g2_buf_* $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        utl::error FLW 70 "No clock inverter found above [$inst getName]."
      }
    }
    break
  }
  set inverter_input [$inverter findITerm A]
  $inverter_input disconnect
  $inverter_input connect $lane_root
  $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
  $inverter setLocation {*}[[$block findInst u_core.u_lane${lane}_clock_mux.u_cell] getLocation]
  puts "[$inverter getName] clocked from [$lane_root getName]"

  # The tree below the inverter took three levels and two repeaters for twelve flops along
  # the pad column. It is replaced by one buf_16 for each group of up to six flops, in the
  # order of the pads.
  set inverted_net [[$inverter findITerm Y] getNet]
  set pending [list $inverted_net]
  set sinks {}
  set tree_buffers {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend tree_buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend sinks [list [lindex [$inst getLocation] 1] $iterm]
      }
    }
  }
  foreach buffer $tree_buffers {
    set output_net [[$buffer findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  set sinks [lsort -integer -index 0 $sinks]
  set group_count [expr {([llength $sinks] + 5) / 6}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sinks [expr {$group * 6}] [expr {$group * 6 + 5}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_lane${lane}_fall_$group]
    set buffer_net [odb::dbNet_create $block clknet_lane${lane}_fall_$group]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $inverted_net
    [$buffer findITerm X] connect $buffer_net
    foreach member $members {
      [lindex $member 1] disconnect
      [lindex $member 1] connect $buffer_net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "[$inverter getName] drives [llength $sinks] flops through $group_count buffers, [llength $tree_buffers] tree buffers removed"
}
estimate_parasitics -placement

# SRAM CLOCK ADVANCE
# Each macro clock pin is joined to the tree of its own domain, at the tap closest to the
# register mean less the lead. The lead buys read time for the DOUT registers and covers the
# macro input hold at the slow corner. The pin sits midway along the macro, up to 700 um from
# the bank registers, so the reach is twice that of the gates.
set sram_lead 0.8
set core_mean [mean_arrival_below $core_root]
puts [format "clk_core register mean arrival %.3f ns, SRAM clock target %.3f ns" $core_mean [expr {$core_mean - $sram_lead}]]
foreach entry $sram_clocks {
  lassign $entry pin root_name
  set tap [move_to_tap $pin [$block findNet $root_name] [expr {$core_mean - $sram_lead}] 800.0]
  puts "[[$pin getInst] getName] clocked from [$tap getName]"
}
estimate_parasitics -placement

# CLOCK WIRES
# Leaf nets up to 550 um long gave 0.54 ns of clock slew at the typical corner with route
# parasitics, against a limit of 150 ps. Clock wires are buffered every 250 um.
repair_clock_nets -max_wire_length 250

# The tree and wire repair placed buf_2 repeaters on clock wires of up to 250 um, with 0.8 ns
# of slew on the longest and up to 1.1 ns of extra insertion on a vote register leaf.
# Every repeater that the tree stage added is made a buf_8.
set repeaters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before_tree $name] || ![regexp {^(wire|max_length)[0-9]+$} $name]} {
    continue
  }
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr repeaters
  }
}
puts "Clock repeaters made buf_8: $repeaters"

# LONG CLOCK WIRES
# The tree builder left wires of up to 800 um inside the tree, between levels of the bank
# and vote trees and to the gate and SRAM taps. A buf_8 into 474 um gave 250 ps at the
# typical corner after extraction, against 150 ps allowed. Every clock net is walked from
# the pad, and the loads of a net that lie more than 200 um from its driver get a buf_16
# repeater 180 um along the way, until none is left.
# Nets are returned in the order of the walk from the pad. Sorted as SWIG handles, they came
# in the order of their memory addresses, which changes from run to run, and the buffer moves
# and repeater numbers below followed it.
proc clock_nets_below {roots} {
  set pending $roots
  set nets {}
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match sg13g2_*lgcp_* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# The tree builder places its buffers over the SRAMs, and legalization moved some of them
# 200 to 450 um, so the wires are measured on legal places and legalized again after each pass.
detailed_placement
# Only the clk_core tree is walked, up to the lane and ring clock muxes. The lane trees
# hold the lane port registers within 0.6 ns of their mean, and repeaters on their branches
# had put six of them up to 6 ps over it.
set clock_roots [list [[[$block findInst u_pad_clk_core.u_cell] findITerm p2c] getNet]]
set reach [expr {200 * [$block getDbUnitsPerMicron]}]
set step [expr {180 * [$block getDbUnitsPerMicron]}]

# A repeater stops short of an SRAM and its halo on the way, and none is placed within 20 um
# of its driver.
set sample [expr {5 * [$block getDbUnitsPerMicron]}]
set least_step [expr {20 * [$block getDbUnitsPerMicron]}]
set halo [expr {$::env(MACRO_HALO) * [$block getDbUnitsPerMicron]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}
# Legalization also put some tree buffers on the far side of an SRAM pair from both their
# driver and most of their loads, so that the tree crossed the pair twice (channel A to B
# and back, 440 um each way). A tree buffer moves to the median of its driver and loads
# where that saves more than 200 um of wire and lies off the SRAMs.
set buffers_moved 0
foreach net [clock_nets_below $clock_roots] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input_driver ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set input_driver $iterm
    }
  }
  if {$input_driver eq ""} {
    continue
  }
  set points {}
  foreach iterm [concat [list $input_driver] [$net getITerms]] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  set middle [expr {([llength $points] - 1) / 2}]
  set median_x [lindex [lsort -integer -index 0 $points] $middle 0]
  set median_y [lindex [lsort -integer -index 1 $points] $middle 1]
  lassign [$buffer getLocation] old_x old_y
  set now 0
  set then 0
  foreach point $points {
    lassign $point x y
    set now [expr {$now + abs($x - $old_x) + abs($y - $old_y)}]
    set then [expr {$then + abs($x - $median_x) + abs($y - $median_y)}]
  }
  if {$now - $then > $reach && ![on_macro $median_x $median_y]} {
    $buffer setLocation $median_x $median_y
    incr buffers_moved
  }
}
detailed_placement
puts "Tree buffers moved back to their loads: $buffers_moved"

# A repeater's place is measured along the wire's way. Where the straight line crosses an
# SRAM (with its halo), the way goes round it, by the shortest detour beside one of its four
# sides that stays inside the core and crosses no other SRAM.
proc path_is_clear {path} {
  for {set index 2} {$index < [llength $path]} {incr index 2} {
    lassign [lrange $path [expr {$index - 2}] [expr {$index - 1}]] x0 y0
    lassign [lrange $path $index [expr {$index + 1}]] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set step 1} {$step * $::sample < $leg} {incr step} {
      set along [expr {double($step) * $::sample / $leg}]
      if {[on_macro [expr {$x0 + $along * ($x1 - $x0)}] [expr {$y0 + $along * ($y1 - $y0)}]]} {
        return 0
      }
    }
  }
  return 1
}

proc detour_path {from_x from_y to_x to_y} {
  set straight [list $from_x $from_y $to_x $to_y]
  if {[path_is_clear $straight]} {
    return $straight
  }
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best ""
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    set candidates {}
    foreach side [list [expr {$x_min - $margin}] [expr {$x_max + $margin}]] {
      if {$side > [$core xMin] && $side < [$core xMax]} {
        lappend candidates [list $from_x $from_y $side $from_y $side $to_y $to_x $to_y]
      }
    }
    foreach side [list [expr {$y_min - $margin}] [expr {$y_max + $margin}]] {
      if {$side > [$core yMin] && $side < [$core yMax]} {
        lappend candidates [list $from_x $from_y $from_x $side $to_x $side $to_x $to_y]
      }
    }
    foreach path $candidates {
      if {[path_is_clear $path] && ($best eq "" || [path_length $path] < [path_length $best])} {
        set best $path
      }
    }
  }
  if {$best eq ""} {
    return $straight
  }
  return $best
}

# The point at a given length along a path of straight legs
proc point_along {path length} {
  for {set index 2} {$index < [llength $path]} {incr index 2} {
    lassign [lrange $path [expr {$index - 2}] [expr {$index - 1}]] x0 y0
    lassign [lrange $path $index [expr {$index + 1}]] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$leg >= $length && $leg > 0} {
      set along [expr {double($length) / $leg}]
      return [list [expr {round($x0 + $along * ($x1 - $x0))}] [expr {round($y0 + $along * ($y1 - $y0))}]]
    }
    set length [expr {$length - $leg}]
  }
  return [lrange $path end-1 end]
}

proc path_length {path} {
  set total 0
  for {set index 2} {$index < [llength $path]} {incr index 2} {
    lassign [lrange $path [expr {$index - 2}] [expr {$index - 1}]] x0 y0
    lassign [lrange $path $index [expr {$index + 1}]] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

set long_repeaters 0
for {set pass 1} {$pass <= 12} {incr pass} {
  set added 0
  foreach net [clock_nets_below $clock_roots] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set near ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      } else {
        append near " [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    # The near loads of a net with far loads get a repeater of their own beside the driver,
    # so that every load passes the same number of stages. With repeaters on the far loads
    # alone, vote registers sat behind 5 to 17 of them and arrived 4.45 to 6.07 ns at the
    # slow corner, and most hold buffers of the closing run sat on the paths between them.
    if {[llength $far] && $near ne ""} {
      incr long_repeaters
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $near] \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name clkrep_$long_repeaters -net_name clkrep_net_$long_repeaters
      incr added
    }
    # Far loads within 100 um of each other share a repeater.
    set groups {}
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set members {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach / 2} {
          lappend members $iterm
        } else {
          lappend rest $entry
        }
      }
      lappend groups [llength $groups] $members
      set far $rest
    }
    dict for {group loads} $groups {
      set sum_x 0
      set sum_y 0
      # Names are joined into one string, not a list, so that their escaped brackets reach
      # get_pins as they do elsewhere in this script.
      set pins ""
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        append pins " [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set target_x [expr {$sum_x / [llength $loads]}]
      set target_y [expr {$sum_y / [llength $loads]}]
      set path [detour_path $driver_x $driver_y $target_x $target_y]
      set length [path_length $path]
      set along [expr {$length > $step ? $step : $length / 2}]
      lassign [point_along $path $along] x y
      while {[on_macro $x $y] && $along >= $least_step} {
        set along [expr {$along - $sample}]
        lassign [point_along $path $along] x y
      }
      if {$along < $least_step} {
        continue
      }
      incr long_repeaters
      set name clkrep_$long_repeaters
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name clkrep_net_$long_repeaters
      [[lindex $loads 0] getNet] setSigType CLOCK
      incr added
    }
  }
  puts "Long clock wires, pass $pass: $added repeaters"
  if {$added == 0} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement

# The repeaters moved the gated domains off the core mean again, by up to 2.4 ns (bank 1), so
# they are balanced once more on the repeated tree.
set core_mean [mean_arrival_below $core_root]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_mean [mean_arrival_below [[$inst findITerm GCLK] getNet]]
  if {$gate_mean eq "" || abs($gate_mean - $core_mean) < 0.25} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set tap [move_to_tap $clock_pin $core_root [expr {$arrival - ($gate_mean - $core_mean)}] 400.0]
  puts [format "%s domain mean %.3f against %.3f after the repeaters, clocked from %s" [$inst getName] $gate_mean $core_mean [$tap getName]]
}
estimate_parasitics -placement

# LANE CLOCK MUX TAPS
# In shift and capture the lane registers take clk_core through their lane clock mux (input
# A1), and sign-off holds the lane port registers within 1.2 ns of the clk_core register mean.
# The tree builder hung each mux input on a leaf, and the long-wire passes put up to six
# repeaters after it: in the release 1.1 run the lane 1 port registers came up to 1.46 ns
# after the mean at the slow corner. Each mux input is moved to the tap whose arrival, with a
# chain of buf_16 repeaters every 180 um on the way to the mux, brings the mean of the lane's
# port registers to the clk_core register mean. The lane's own delay below the mux is measured
# from the other input (A0, the lane clock), separately for the rising and the falling edge.
# lane_stage_delay is one buf_16 stage over 180 um at the slow corner with placement
# parasitics, as read on the repeater chains of the release 1.1 tree (0.12 to 0.13 ns). The
# stage stops (FLW-73) if a lane still lies more than lane_tap_tolerance from the mean.
set lane_tap_tolerance 0.3
set lane_stage_delay 0.125
set clk_core_half [expr {[get_property [get_clocks clk_core] period] / 2.0}]

proc pin_arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}

# Mean clk_core latency of a lane's port registers if its mux input A1 had the given rising
# and falling latencies
proc lane_mean_through {lane rise fall} {
  set mux u_core.u_lane${lane}_clock_mux.u_cell
  set a0_rise [pin_arrival $mux/A0 rise]
  set a0_fall [pin_arrival $mux/A0 fall]
  set sum 0.0
  set count 0
  foreach kind {rise fall} {
    foreach cell [get_cells u_core.u_lane_rx${lane}.${kind}_bits*] {
      set clock_pin [get_full_name $cell]/CLK
      if {$kind eq "rise"} {
        set sum [expr {$sum + $rise + [pin_arrival $clock_pin rise] - $a0_rise}]
      } else {
        set sum [expr {$sum + $fall + [pin_arrival $clock_pin rise] - $a0_fall}]
      }
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 71 "No port registers found for lane $lane."
  }
  return [expr {$sum / $count}]
}

# The clk_core latencies of a mux input, rising and falling
proc core_latency {pin} {
  return [list [pin_arrival $pin rise] [expr {[pin_arrival $pin fall] - $::clk_core_half}]]
}

# The nets of the clk_core tree ahead of any clock gate, in the order of a walk from the pad
proc ungated_nets_below {root} {
  set pending [list $root]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

set core_mean [mean_arrival_below $core_root]
foreach lane {0 1} {
  set mux [$block findInst u_core.u_lane${lane}_clock_mux.u_cell]
  set mux_name [$mux getName]
  set input [$mux findITerm A1]
  lassign [core_latency $mux_name/A1] rise fall
  set lane_mean [lane_mean_through $lane $rise $fall]
  set shift [expr {$core_mean - $lane_mean}]
  puts [format "Lane %d port registers through %s: mean %.3f ns against the clk_core mean %.3f" \
    $lane [[$input getNet] getName] $lane_mean $core_mean]
  if {abs($shift) < 0.15} {
    continue
  }
  set target [expr {$rise + $shift}]
  set box [$input getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The tap: a tree buffer's net with room under the fanout limit, whose arrival plus the
  # repeater chain lies closest to the target
  set old_net [$input getNet]
  set best ""
  set best_error inf
  foreach net [ungated_nets_below $core_root] {
    if {$net eq $old_net} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads >= 8 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set path [detour_path $driver_x $driver_y $pin_x $pin_y]
    set repeaters [expr {int(max(0, ([path_length $path] - $least_step) / $step))}]
    set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] rise]
    set error [expr {abs($arrival + $repeaters * $lane_stage_delay - $target)}]
    if {$error < $best_error} {
      set best [list $net $path $repeaters $arrival]
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 72 "No clk_core tap found for $mux_name/A1."
  }
  lassign $best tap path repeaters tap_arrival

  # Repeaters from the tap toward the mux, each stopping short of an SRAM
  set length [path_length $path]
  set feed $tap
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$index * $step}]
    lassign [point_along $path $along] x y
    while {[on_macro $x $y] && $along >= $least_step} {
      set along [expr {$along - $sample}]
      lassign [point_along $path $along] x y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clklane${lane}_$index]
    set buffer_net [odb::dbNet_create $block clklane${lane}_net_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $buffer_net
  }
  $input disconnect
  $input connect $feed

  # The chain that fed the old input is left without loads and is taken out.
  set removed 0
  set net $old_net
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set next [[$buffer findITerm A] getNet]
    $driver disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  puts [format "%s/A1 clocked from %s (%.3f ns) through %d repeaters over %.0f um; %d buffers of the old feed removed" \
    $mux_name [$tap getName] $tap_arrival $repeaters [ord::dbu_to_microns $length] $removed]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set core_mean [mean_arrival_below $core_root]
foreach lane {0 1} {
  set mux_name u_core.u_lane${lane}_clock_mux.u_cell
  lassign [core_latency $mux_name/A1] rise fall
  set lane_mean [lane_mean_through $lane $rise $fall]
  puts [format "Lane %d port registers after the taps: mean %.3f ns against the clk_core mean %.3f" $lane $lane_mean $core_mean]
  if {abs($lane_mean - $core_mean) > $lane_tap_tolerance} {
    utl::error FLW 73 [format "Lane %d port registers lie %.3f ns from the clk_core register mean, over %.2f." \
      $lane [expr {$lane_mean - $core_mean}] $lane_tap_tolerance]
  }
}

# CONSTRAINTS WITH THE TREE
# Port budgets that follow the mean register arrival are only right once the tree exists,
# so the constraints are read again with the tree flag set.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints

# With several corners loaded, depth_clk takes its source latency from another corner than
# its data, and the depth window reads 3.5 ns short. Its outputs are left out of repair in
# this session only and judged one corner at a time.
set_false_path -to [get_ports {depth_valid depth_data[*]}]

# TIMING REPAIR
# Setup and hold are repaired with all three corners loaded.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

write_db [file join $build 7_cts.odb]
