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

# CLOCK MUXES AT THEIR PADS
# The placer left the ring clock mux 1,040 um from its pad, whose input cell then drove the
# wire with 0.32 ns of slew at the typical corner (run R4). Each lane and ring clock mux is
# moved just inside the core beside its clock pad.
set core [$block getCoreArea]
set edge [expr {10 * [$block getDbUnitsPerMicron]}]
foreach {mux pad} {u_core.u_lane0_clock_mux.u_cell u_pad_lane0_clk.u_cell
                   u_core.u_lane1_clock_mux.u_cell u_pad_lane1_clk.u_cell
                   u_core.u_ring_clock_mux.u_cell u_pad_ring_clk.u_cell} {
  lassign [[[$block findInst $pad] findITerm p2c] getAvgXY] found pad_x pad_y
  set x [expr {max([$core xMin] + $edge, min($pad_x, [$core xMax] - $edge))}]
  set y [expr {max([$core yMin] + $edge, min($pad_y, [$core yMax] - $edge))}]
  [$block findInst $mux] setLocation $x $y
}
detailed_placement
puts "Clock gates placed at their registers: $gates_moved"


# TREE SETTINGS
# A line is a chain of buf_16 repeaters, one every line_stage um along its way. Regions
# hold the registers that one subtree serves, and a domain smaller than region_span in both
# directions is one region. The lead is that of the SRAM clock pins before their DOUT
# registers, within the 0.4 to 1.0 ns allowed.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set line_stage [expr {$::env(CLOCK_LINE_STAGE) * $dbu}]
set region_pitch [expr {$::env(CLOCK_REGION_PITCH) * $dbu}]
set region_span [expr {$::env(CLOCK_REGION_SPAN) * $dbu}]
set sram_lead 0.55
set gate_offset [expr {120 * $dbu}]
set leaf_span [expr {150 * $dbu}]
set buffer_count 0

# SRAM KEEP-OUT
# Lines go round the SRAMs and their halos, and no tree buffer is placed on one.
set sample [expr {5 * $dbu}]
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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

# The nearest point off the SRAM keep-outs and inside the core, searched outward in steps of
# 5 um, for a buffer whose place falls on one
proc off_macro {x y} {
  if {![on_macro $x $y]} {
    return [list $x $y]
  }
  set core [$::block getCoreArea]
  for {set distance $::sample} {$distance < 1000 * $::dbu} {incr distance $::sample} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set new_x [expr {$x + $dx * $distance}]
      set new_y [expr {$y + $dy * $distance}]
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax] &&
          ![on_macro $new_x $new_y]} {
        return [list $new_x $new_y]
      }
    }
  }
  return [list $x $y]
}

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

proc path_length {path} {
  set total 0
  for {set index 2} {$index < [llength $path]} {incr index 2} {
    lassign [lrange $path [expr {$index - 2}] [expr {$index - 1}]] x0 y0
    lassign [lrange $path $index [expr {$index + 1}]] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# The way of a line: straight, or round the SRAMs by the shortest clear path of one or two
# bends through a channel beside one of them
proc line_path {from_x from_y to_x to_y} {
  set straight [list $from_x $from_y $to_x $to_y]
  if {[path_is_clear $straight]} {
    return $straight
  }
  set core [$::block getCoreArea]
  set margin [expr {5 * $::dbu}]
  set candidates [list [list $from_x $from_y $from_x $to_y $to_x $to_y] [list $from_x $from_y $to_x $from_y $to_x $to_y]]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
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
  }
  set best ""
  foreach path $candidates {
    if {[path_is_clear $path] && ($best eq "" || [path_length $path] < [path_length $best])} {
      set best $path
    }
  }
  if {$best eq ""} {
    return $straight
  }
  return $best
}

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

# BUILDING BLOCKS
# A buffer at a place, fed by a net, with a new clock net on its output
proc new_buffer {master prefix x y input_net} {
  incr ::buffer_count
  set name ${prefix}_$::buffer_count
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lassign [off_macro $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Recursive halving along the longer side, into groups of at most size items, and with span
# set, of at most span in width plus height. An item is a list of x, y, a name and a payload.
# Items at equal places are ordered by name: ordered by their database handles, which follow
# memory addresses, two builds of run R7's commit had grouped them apart.
proc split_groups {items size {span 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ($span == 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -index 2 $items]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Subtree of fanout 8 from a driving net to its sinks: leaf buffers on groups of up to eight
# sinks, then groups of up to eight buffers, until eight or fewer hang on the driving net.
# The leaves are buf_4 and the levels above are buf_8 and buf_16. A leaf group is also split
# until its width plus height is within leaf_span. On run R13's routed layout at the slow
# corner, buf_4 leaves over groups of 8 flops up to 150 um across put at most 112 ps of slew
# on their clock pins, and leaves over 300 um up to 190 ps: the spare flops, 180 um apart,
# had joined groups of logic flops.
proc build_subtree {root_net sinks prefix} {
  set items {}
  foreach iterm $sinks {
    lappend items [list {*}[iterm_place $iterm] [iterm_name $iterm] $iterm]
  }
  set level 0
  while {[llength $items] > 8} {
    set master [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
    set span [expr {$level == 0 ? $::leaf_span : 0}]
    set next {}
    foreach group [split_groups $items 8 $span] {
      lassign [centre $group] x y
      set buffer [new_buffer $master ${prefix}_l$level $x $y $root_net]
      foreach item $group {
        move_pin [lindex $item 3] [output_net $buffer]
      }
      lappend next [list {*}[iterm_place [$buffer findITerm A]] [$buffer getName] [$buffer findITerm A]]
    }
    set items $next
    incr level
  }
  foreach item $items {
    move_pin [lindex $item 3] $root_net
  }
  return $level
}

# Fan-out at one place: a net for each of count loads, from a driving net that may already
# have loads, with as few hub buffers as the fanout limit of 8 allows. The driving net comes
# first in the list, so that the longest lines can skip the hub.
proc hub_nets {net x y count prefix} {
  set free [expr {8 - [llength [$net getITerms]] + 1}]
  if {$count <= $free} {
    return [lrepeat $count $net]
  }
  set hubs [expr {int(ceil(double($count - $free) / 7))}]
  set direct [expr {$free - $hubs}]
  set nets [lrepeat $direct $net]
  set left [expr {$count - $direct}]
  for {set index 0} {$index < $hubs} {incr index} {
    set buffer [new_buffer sg13g2_buf_16 ${prefix}_hub $x $y $net]
    set load_count [expr {min(8, $left)}]
    lappend nets {*}[lrepeat $load_count [output_net $buffer]]
    incr left -$load_count
  }
  return $nets
}

# Regions and pins ordered by their distance from a place, farthest first
proc by_distance {x y places} {
  set keyed {}
  foreach place $places {
    lassign [lindex $place 0] place_x place_y
    lappend keyed [list [expr {abs($place_x - $x) + abs($place_y - $y)}] $place]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $keyed] {lindex $entry 1}]
}

# A line from a net at a place to a sink: a head repeater at the source, then one every
# line_stage um along the way, and with at_sink one more beside the sink. An SRAM clock pin
# at the end of a 650 um stage saw up to 0.22 ns of slew at the typical corner (run R7).
# Returns the repeaters, head first. An SRAM clock pin lies inside its macro's keep-out, so
# the line is laid to the nearest point off the keep-out beside the pin; otherwise no way to
# the pin is clear, the line crosses the macro, and its repeaters are pushed off it far from
# their places. Stages are measured where the repeaters will stand, and the line takes one
# stage more until none is longer than line_stage along the axes (run R11 had an 801 um
# stage on bank 5's SRAM line, with 193 ps of slew at typical).
proc build_line {source_net from_x from_y sink prefix {at_sink 0}} {
  lassign [off_macro {*}[iterm_place $sink]] to_x to_y
  set path [line_path $from_x $from_y $to_x $to_y]
  set length [path_length $path]
  set count [expr {max(1, int(ceil(double($length) / $::line_stage)))}]
  for {set tries 0} {$tries < 8} {incr tries} {
    set places {}
    for {set index 0} {$index < $count + $at_sink} {incr index} {
      lappend places [off_macro {*}[point_along $path [expr {$index * $length / $count}]]]
    }
    set longest 0
    set previous [list $from_x $from_y]
    foreach place [concat $places [list [list $to_x $to_y]]] {
      set stage [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
      set longest [expr {max($longest, $stage)}]
      set previous $place
    }
    if {$longest <= $::line_stage} {
      break
    }
    incr count
  }
  if {$longest > $::line_stage} {
    utl::warn FLW 142 [format "%s: a stage of %.1f um is left after %d tries" $prefix \
      [ord::dbu_to_microns $longest] $tries]
  }
  set repeaters {}
  set feed $source_net
  foreach place $places {
    set repeater [new_buffer sg13g2_buf_16 $prefix {*}$place $feed]
    lappend repeaters $repeater
    set feed [output_net $repeater]
  }
  move_pin $sink $feed
  return $repeaters
}

# A line to the middle of a region whose last repeater drives the region's subtree. Returns
# the line and its last repeater.
proc build_region_line {source_net from_x from_y region subtree_prefix line_prefix} {
  lassign [centre [lmap iterm $region {list {*}[iterm_place $iterm] $iterm}]] x y
  set driver [new_buffer sg13g2_buf_16 $line_prefix $x $y $source_net]
  [$driver findITerm A] disconnect
  build_subtree [output_net $driver] $region $subtree_prefix
  set line [build_line $source_net $from_x $from_y [$driver findITerm A] $line_prefix]
  return [list [concat $line [list $driver]] $driver]
}

# Extra stages ahead of the head of a line, to delay everything below it. Each stage is a
# buf_4 driving the next beside it, the last one driving the head. The head stays first in
# the list that is returned, since the balance pads a line again through its head. As buf_16 stages behind the head, run R17's 342 padding
# buffers took about a fifth of the clock tree's power.
proc pad_line {line stages prefix} {
  set head [lindex $line 0]
  set input [$head findITerm A]
  set feed [$input getNet]
  lassign [$head getLocation] x y
  set added {}
  for {set index 0} {$index < $stages} {incr index} {
    set buffer [new_buffer sg13g2_buf_4 ${prefix}_pad $x $y $feed]
    lappend added $buffer
    set feed [output_net $buffer]
  }
  move_pin $input $feed
  return [concat [list $head] $added [lrange $line 1 end]]
}

# ARRIVALS
proc arrival {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  if {$pin eq "NULL"} {
    utl::error FLW 76 "No timing pin for [iterm_name $iterm]."
  }
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Register clock pins below a net, through tree buffers and clock gates
proc registers_below {net} {
  set pending [list $net]
  set found {}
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
        if {[output_net $inst] ne "NULL"} {
          lappend pending [output_net $inst]
        }
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The flops that register an SRAM's read data, through any buffers on DOUT
proc dout_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend pending [output_net $inst]
        } elseif {[[$inst getMaster] isSequential]} {
          lappend found [$inst findITerm CLK]
        }
      }
    }
  }
  set unique {}
  foreach iterm $found {
    dict set unique [iterm_name $iterm] $iterm
  }
  return [dict values $unique]
}

# CLOCK DOMAINS
# The pad net feeds the ungated registers, the clock gates and the test inputs of the lane
# and ring clock muxes. Each gate feeds one gated domain.
set pad_net [[[$block findInst u_pad_clk_core.u_cell] findITerm p2c] getNet]
set gates {}
set mux_inputs {}
set ungated {}
foreach iterm [lsort -command {apply {{a b} {string compare [iterm_name $a] [iterm_name $b]}}} [$pad_net getITerms]] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} {
    lappend gates $inst
  } elseif {[string match sg13g2_mux2_* $master]} {
    lappend mux_inputs $iterm
  } elseif {[[$inst getMaster] isSequential]} {
    lappend ungated $iterm
  } else {
    utl::error FLW 74 "Unexpected load [iterm_name $iterm] on the clk_core pad net."
  }
}
puts "clk_core pad net: [llength $ungated] registers, [llength $gates] clock gates, [llength $mux_inputs] clock mux inputs"

proc domain_name {gate} {
  set name [string map {\\ ""} [$gate getName]]
  regsub {^u_core\.} $name "" name
  regsub {\.u_clock_gate\.u_cell$} $name "" name
  regsub {u_xbar\.g_bank\[(\d+)\]\.u_bank} $name {bank\1} name
  regsub {g_engine\[(\d+)\]\.u_engine} $name {engine\1} name
  regsub {^u_} $name "" name
  return $name
}

# Regions: the whole domain when it is compact, else squares of region_pitch on the core grid
proc regions_of {sinks} {
  set items [lmap iterm $sinks {list {*}[iterm_place $iterm] $iterm}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $::region_span &&
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $::region_span} {
    return [list $sinks]
  }
  set core [$::block getCoreArea]
  set tiles {}
  foreach item $items {
    set column [expr {([lindex $item 0] - [$core xMin]) / $::region_pitch}]
    set row [expr {([lindex $item 1] - [$core yMin]) / $::region_pitch}]
    dict lappend tiles [format "%02d_%02d" $row $column] [lindex $item 2]
  }
  set regions {}
  foreach key [lsort [dict keys $tiles]] {
    lappend regions [dict get $tiles $key]
  }
  return $regions
}

# SRAM clock pins by domain
set sram_by_net {}
foreach entry $sram_clocks {
  lassign $entry pin net_name
  dict lappend sram_by_net $net_name $pin
}

# ROOT
# The root stands at the middle of the extent of the ungated regions and the clock gates,
# which keeps the longest line from it short. The ten depth port registers (depth_clk,
# depth_valid and depth_data) are a region of their own, so that data and forwarded clock
# leave two leaves of one subtree at the same time.
set depth_registers {}
set others {}
foreach iterm $ungated {
  if {[regexp {^u_core\.u_depth_tx\.depth_(clk|valid|data)} [[$iterm getInst] getName]]} {
    lappend depth_registers $iterm
  } else {
    lappend others $iterm
  }
}
if {[llength $depth_registers] != 10} {
  utl::error FLW 77 "Found [llength $depth_registers] depth port registers on the clk_core pad net, not 10."
}
set core_regions [concat [regions_of $others] [list $depth_registers]]
set tap_places {}
foreach region $core_regions {
  lappend tap_places [centre [lmap iterm $region {list {*}[iterm_place $iterm] $iterm}]]
}
foreach gate $gates {
  lappend tap_places [$gate getLocation]
}
set xs [lmap place $tap_places {lindex $place 0}]
set ys [lmap place $tap_places {lindex $place 1}]
lassign [off_macro [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] root_x root_y

# GATED DOMAINS
# Each gate drives a buf_4 beside it, and nothing else, and that drives a buf_16 head. A
# compact domain without an SRAM hangs its subtree on the head. A wide one has its gate moved
# beside the root, 120 um from it toward the domain's registers, and gets a line from the
# head to the top of each region's subtree. An SRAM of the domain takes a line from the head
# too, and leads its registers by the subtree below each region top.
# The gates' sg13g2_slgcp_1 is weak. Driving a buf_16 head (16 fF) beside an SRAM line it
# put up to 0.21 ns of slew on its output at the typical corner (run R7). Driving the head
# alone it still gave up to 222 ps at the slow corner on run R13's routed layout, where the
# head's padding stages crowded the root and legalization left heads up to 82 um from their
# gates. The buf_4 (3.5 fF) is placed once the gates are legal, with the gate held, so that it
# takes the nearest free site; then both are held while the tree's own buffers are placed
# round them, and freed again before timing repair.
set lines {}
set root_gates {}
set gate_regions {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [registers_below $gated_net]
  set regions [regions_of $sinks]
  dict set gate_regions [$gate getName] $regions
  if {[llength $regions] > 1} {
    lassign [centre [lmap iterm $sinks {list {*}[iterm_place $iterm] $iterm}]] sink_x sink_y
    set distance [expr {hypot($sink_x - $root_x, $sink_y - $root_y)}]
    set step [expr {min(1.0, $::gate_offset / max($distance, 1.0))}]
    $gate setLocation {*}[off_macro [expr {round($root_x + $step * ($sink_x - $root_x))}] \
      [expr {round($root_y + $step * ($sink_y - $root_y))}]]
  }
}
detailed_placement
set gate_drivers {}
foreach gate $gates {
  lassign [$gate getLocation] gate_x gate_y
  $gate setPlacementStatus FIRM
  dict set gate_drivers [$gate getName] [new_buffer sg13g2_buf_4 clkgate_[domain_name $gate] $gate_x $gate_y \
    [[$gate findITerm GCLK] getNet]]
}
detailed_placement
foreach gate $gates {
  set driver [dict get $gate_drivers [$gate getName]]
  $driver setPlacementStatus FIRM
  lassign [iterm_place [$gate findITerm GCLK]] gate_x gate_y
  lassign [iterm_place [$driver findITerm A]] driver_x driver_y
  puts [format "%s drives %s %.1f um away" [$gate getName] [$driver getName] \
    [ord::dbu_to_microns [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]]]
}
foreach gate $gates {
  set name [domain_name $gate]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [registers_below $gated_net]
  set regions [dict get $gate_regions [$gate getName]]
  lassign [$gate getLocation] gate_x gate_y
  set srams {}
  if {[dict exists $sram_by_net [$gated_net getName]]} {
    set srams [dict get $sram_by_net [$gated_net getName]]
  }
  set driver [dict get $gate_drivers [$gate getName]]
  set head [new_buffer sg13g2_buf_16 clkhead_$name $gate_x $gate_y [output_net $driver]]
  set head_net [output_net $head]
  foreach pin $srams {
    set line [build_line $head_net $gate_x $gate_y $pin clkline_$name 1]
    lappend lines [list $name sram $line [$pin getInst] 1]
  }
  if {[llength $regions] == 1 && [llength $srams] == 0} {
    set levels [build_subtree $head_net $sinks clk_$name]
    puts "[$gate getName]: [llength $sinks] registers in one region, $levels levels"
    continue
  }
  if {[llength $regions] > 1} {
    lappend root_gates [list $gate $head [llength $regions]]
  }
  set places [lmap region $regions {list [centre [lmap iterm $region {list {*}[iterm_place $iterm] $iterm}]] $region}]
  set places [by_distance $gate_x $gate_y $places]
  set feeds [hub_nets $head_net $gate_x $gate_y [llength $places] clk_$name]
  set index 0
  foreach place $places {
    set top [build_region_line [lindex $feeds $index] $gate_x $gate_y [lindex $place 1] clk_${name}_r$index clkline_$name]
    lappend lines [list $name region {*}$top [llength [lindex $place 1]]]
    incr index
  }
  puts "[$gate getName]: [llength $sinks] registers in [llength $regions] regions, [llength $srams] SRAM"
}

# TRUNK
# The spine is a line from the pad down through the gap of the top SRAM row to the root.
# Its head stands just inside the core below the pad, since the pad cannot drive a long wire,
# behind a buf_4 that keeps the pad's load under the 24 fF of its Liberty table's first point.
# The pad's input cell drove the buf_16 head directly with 210 ps of slew at the slow corner
# (global route), over the 208 ps that its table gives at 24 fF.
set pad_pin [[$block findInst u_pad_clk_core.u_cell] findITerm p2c]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set top_y [expr {min($pad_y, [$core yMax]) - 10 * $dbu}]
foreach iterm [concat $ungated $mux_inputs [lmap gate $gates {$gate findITerm CLK}]] {
  $iterm disconnect
}
set root [new_buffer sg13g2_buf_16 clkroot $root_x $root_y $pad_net]
[$root findITerm A] disconnect
set pad_driver [new_buffer sg13g2_buf_4 clkpad $pad_x $top_y $pad_net]
set spine [build_line [output_net $pad_driver] $pad_x $top_y [$root findITerm A] clkspine]
set root_net [output_net $root]
puts [format "Root at %.1f %.1f um, spine of %d repeaters" [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] [llength $spine]]

# The SRAMs on the pad net take their lines from the root itself, one stage ahead of the
# lines to the registers.
foreach entry $sram_clocks {
  lassign $entry pin net_name
  if {$net_name eq [$pad_net getName]} {
    set line [build_line $root_net $root_x $root_y $pin clkline_core 1]
    lappend lines [list core sram $line [$pin getInst] 1]
  }
}

# The root's fan-out takes the clock pins of the gates beside it, the widest domain first,
# then the lines to the ungated regions and to the compact domains' gates, the longest first.
# A gate beside the root is padded ahead of its head, which delays its registers and its
# SRAM lines alike.
set places {}
foreach region $core_regions {
  lappend places [list [centre [lmap iterm $region {list {*}[iterm_place $iterm] $iterm}]] region $region]
}
foreach gate $gates {
  if {[lsearch -index 0 $root_gates $gate] < 0} {
    lappend places [list [$gate getLocation] gate $gate]
  }
}
set widest [lsort -integer -decreasing -index 3 [lmap entry $root_gates {list {} root [lindex $entry 0] [lindex $entry 2]}]]
set places [concat [lmap entry $widest {lrange $entry 0 2}] [by_distance $root_x $root_y $places]]
set feeds [hub_nets $root_net $root_x $root_y [llength $places] clkroot]
set index 0
foreach place $places {
  lassign $place where kind item
  set feed [lindex $feeds $index]
  if {$kind eq "region"} {
    set top [build_region_line $feed $root_x $root_y $item clk_core_r$index clkline_core]
    lappend lines [list core region {*}$top [llength $item]]
  } elseif {$kind eq "gate"} {
    set line [build_line $feed $root_x $root_y [$item findITerm CLK] clkline_gate]
    lappend lines [list core gate $line $item [llength [registers_below [[$item findITerm GCLK] getNet]]]]
  } else {
    [$item findITerm CLK] connect $feed
    set head [lindex [lsearch -inline -index 0 $root_gates $item] 1]
    lappend lines [list core gate [list $head] $item [llength [registers_below [[$item findITerm GCLK] getNet]]]]
  }
  incr index
}

# The lane and ring muxes take their test input from the head of the spine, since the lane
# and ring trees below them are built from their own clocks and take about 1.2 ns.
set mux_lines {}
set spine_head [output_net [lindex $spine 0]]
set feeds [hub_nets $spine_head $pad_x $top_y [llength $mux_inputs] clkspine]
set index 0
foreach pin $mux_inputs {
  lappend mux_lines [list [[$pin getInst] getName] [build_line [lindex $feeds $index] $pad_x $top_y $pin clkline_mux]]
  incr index
}
puts "Tree buffers placed: $buffer_count"
detailed_placement

# LANE AND RING TREES
# The trees below the lane and ring clock muxes are left to the tree builder.
set mux_nets {}
foreach name {u_core.u_lane0_clock_mux.u_cell u_core.u_lane1_clock_mux.u_cell u_core.u_ring_clock_mux.u_cell} {
  lappend mux_nets [[[$block findInst $name] findITerm X] getNet]
}
clock_tree_synthesis \
  -clk_nets [lmap net $mux_nets {$net getName}] \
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

# The tree builder moves each mux to the root of its tree. The ring mux then stood 1,040 um
# from its pad (runs R4 and R7), whose input cell drove that wire with 0.27 ns of slew at the
# typical corner. A mux more than 100 um from its pad goes back beside it, and lines carry its
# output to the loads that the tree builder gave it. At 300 um, run R13 left the lane 1 mux
# 264 um from its pad, whose input cell drove the wire with 209 ps of slew at the slow corner
# (182 ps at the lane 0 pad, 54 um away).
set mux_reach [expr {100 * $dbu}]
foreach {mux pad} {u_core.u_lane0_clock_mux.u_cell u_pad_lane0_clk.u_cell
                   u_core.u_lane1_clock_mux.u_cell u_pad_lane1_clk.u_cell
                   u_core.u_ring_clock_mux.u_cell u_pad_ring_clk.u_cell} {
  set inst [$block findInst $mux]
  lassign [[[$block findInst $pad] findITerm p2c] getAvgXY] found pad_x pad_y
  lassign [$inst getLocation] mux_x mux_y
  if {abs($mux_x - $pad_x) + abs($mux_y - $pad_y) <= $mux_reach} {
    continue
  }
  set x [expr {max([$core xMin] + $edge, min($pad_x, [$core xMax] - $edge))}]
  set y [expr {max([$core yMin] + $edge, min($pad_y, [$core yMax] - $edge))}]
  $inst setLocation $x $y
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach load [lsort -command {apply {{a b} {string compare [iterm_name $a] [iterm_name $b]}}} $loads] {
    build_line $net $x $y $load clkmux
  }
  puts [format "%s moved back beside its pad from %.0f um away, %d loads on lines" $mux \
    [ord::dbu_to_microns [expr {abs($mux_x - $pad_x) + abs($mux_y - $pad_y)}]] [llength $loads]]
}

# Each mux drives a buf_8 beside it, and that drives what the mux drove. On run R13 the lane
# muxes' sg13g2_mux2_2 drove the tree's buf_16 root and the inv_8 of the falling-edge flops
# (37 fF) with up to 165 ps of slew at the slow corner.
foreach name {lane0 lane1 ring} {
  set inst [$block findInst u_core.u_${name}_clock_mux.u_cell]
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [new_buffer sg13g2_buf_8 clkmux_$name {*}[$inst getLocation] $net]
  foreach load $loads {
    move_pin $load [output_net $driver]
  }
}
detailed_placement
estimate_parasitics -placement

# FAR SINKS
# The tree builder clustered the ring_out register, placed by its pad, with ring registers
# 1,400 um away, and its clock pin saw 0.55 ns of slew at the typical corner (run R2). A sink
# of the lane and ring trees that lies more than 300 um from its driver gets a line of its own.
set far_reach [expr {300 * $dbu}]
set pending $mux_nets
set far_lines 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [iterm_place $driver] driver_x driver_y
  foreach iterm [lsort -command {apply {{a b} {string compare [iterm_name $a] [iterm_name $b]}}} [$net getITerms]] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      continue
    }
    lassign [iterm_place $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      build_line $net $driver_x $driver_y $iterm clkfar
      incr far_lines
    }
  }
}
puts "Far sinks of the lane and ring trees given lines: $far_lines"
estimate_parasitics -placement

# FALLING-EDGE LANE CAPTURE
# The falling-edge lane flops see the pad's slow falling edge, about 0.6 ns behind its rising
# one at the slow corner, and then an inverter that the tree builder hung on a leaf. They
# came out 1.3 to 1.6 ns after the lane register mean, against 0.6 ns allowed at the port.
# The inverter is moved to the root of the lane tree and given a stronger size. As an inv_4
# it drove its group buffers with 162 ps of slew at the typical corner (placement parasitics,
# on run R7's placement), and it is an inv_8.
foreach lane {0 1} {
  set lane_root [[[$block findInst u_core.u_lane${lane}_clock_mux.u_cell] findITerm X] getNet]
  foreach iterm [$lane_root getITerms] {
    if {[$iterm isInputSignal]} {
      set lane_root [output_net [$iterm getInst]]
    }
  }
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
  $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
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

# WIDE BUFFERS OF THE LANE AND RING TREES
# The tree builder's leaves are buf_4 over clusters of about 100 um, but on the first build
# of this tree a lane 0 leaf drove seven rise_bits flops along 314 um of the pad column with
# 148 ps of slew at the slow corner (global route parasitics). Any buf_4 of the lane and ring
# trees whose loads span more than leaf_span in width plus height becomes a buf_8.
set pending $mux_nets
set widened 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    lappend pending $output_net
    if {$master ne "sg13g2_buf_4"} {
      continue
    }
    set places [lmap load [$output_net getITerms] {expr {[$load isInputSignal] ? [iterm_place $load] : [continue]}}]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $leaf_span} {
      $inst swapMaster [$db findMaster sg13g2_buf_8]
      incr widened
    }
  }
}
puts "Lane and ring tree leaves made buf_8 for their span: $widened"
detailed_placement
estimate_parasitics -placement

# BALANCE
# Lines are padded ahead of their heads, one buf_4 a stage, until the register means below
# them meet. Within a wide gated domain the regions meet first, then every domain and ungated
# region meets the latest at the root. An SRAM line is padded to its lead before the mean of
# its DOUT registers, and the regions of its domain wait for it where the lead needs more
# time than the domain has. Pads are only added, and a stage is added where it takes away
# more than a third of the difference. The rounds damp out but need not reach zero: run R19
# added 189, 34, 8 and 12 stages, and the spread limit below stops a tree that is left wide.
set stage_delay $::env(CLOCK_STAGE_DELAY)

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc line_registers {entry} {
  lassign $entry domain kind line target count
  if {$kind eq "region"} {
    return [registers_below [output_net $target]]
  }
  return [registers_below [[$target findITerm GCLK] getNet]]
}

proc stages_for {difference} {
  return [expr {int(floor($difference / $::stage_delay + 0.33))}]
}

proc balance {entries} {
  set latest -inf
  set means {}
  foreach entry $entries {
    lassign $entry domain kind line target
    if {$kind eq "sram"} {
      set dout [mean_arrival [dout_registers $target]]
      set pin [arrival [$target findITerm A_CLK]]
      lappend means [list $dout $pin]
      set latest [expr {max($latest, $pin + $::sram_lead)}]
    } else {
      set mean [mean_arrival [line_registers $entry]]
      lappend means $mean
      set latest [expr {max($latest, $mean)}]
    }
  }
  set padded {}
  set added 0
  foreach entry $entries mean $means {
    lassign $entry domain kind line target count
    if {$kind eq "sram"} {
      lassign $mean dout pin
      set stages [stages_for [expr {max($dout, $latest) - $::sram_lead - $pin}]]
    } else {
      set stages [stages_for [expr {$latest - $mean}]]
    }
    if {$stages > 0} {
      set line [pad_line $line $stages clkline_$domain]
      incr added $stages
    }
    puts [format "  %-10s %-6s %-50s %s, %d stages added" $domain $kind [$target getName] \
      [join [lmap value $mean {format %.3f $value}] /] $stages]
    lappend padded [list $domain $kind $line $target $count]
  }
  return [list $added $padded]
}

settle
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  set domains [lsort -unique [lmap entry $lines {lindex $entry 0}]]
  set balanced {}
  foreach domain [concat [lsearch -all -inline -not $domains core] core] {
    set entries [lsearch -all -inline -index 0 $lines $domain]
    lassign [balance $entries] count entries
    incr added $count
    lappend balanced {*}$entries
    if {$domain ne "core"} {
      settle
    }
  }
  set lines $balanced
  settle
  puts "Balance round $round: $added stages added"
  if {$added == 0} {
    break
  }
}

# MUX TEST INPUTS
# In shift and capture the lane and ring registers take clk_core through their muxes. Each
# mux line is padded until the lane's port registers, or the ring registers, meet the mean
# of the clk_core registers. The delay below a mux is measured from its own clock (A0).
set clk_core_half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set core_registers [registers_below $pad_net]
set core_mean [mean_arrival $core_registers]

proc pin_arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}

proc test_mean {mux} {
  set a1_rise [pin_arrival $mux/A1 rise]
  set a1_fall [expr {[pin_arrival $mux/A1 fall] - $::clk_core_half}]
  set a0_rise [pin_arrival $mux/A0 rise]
  set a0_fall [pin_arrival $mux/A0 fall]
  if {[regexp {lane(\d)} $mux -> lane]} {
    set groups [list rise [get_cells u_core.u_lane_rx${lane}.rise_bits*] fall [get_cells u_core.u_lane_rx${lane}.fall_bits*]]
  } else {
    set mux_output [[[$::block findInst $mux] findITerm X] getNet]
    set groups [list rise [lmap iterm [registers_below $mux_output] {iterm_name $iterm}]]
  }
  set sum 0.0
  set count 0
  foreach {kind cells} $groups {
    foreach cell $cells {
      if {$kind eq "rise" && [string match */* $cell]} {
        set pin [get_pins $cell]
      } else {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
      }
      if {[llength $pin] == 0} {
        continue
      }
      set latency [expr {[get_property $pin arrival_max_rise] - [set a0_$kind]}]
      set sum [expr {$sum + [set a1_$kind] + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 71 "No registers found below $mux."
  }
  return [expr {$sum / $count}]
}

set padded {}
foreach entry $mux_lines {
  lassign $entry mux line
  set mean [test_mean $mux]
  set stages [stages_for [expr {$core_mean - $mean}]]
  if {$stages > 0} {
    set line [pad_line $line $stages clkline_mux]
  }
  lappend padded [list $mux $line]
  puts [format "%s test input: registers at %.3f ns against the clk_core mean %.3f, %d stages added" $mux $mean $core_mean $stages]
}
set mux_lines $padded
settle

# The gates and their buf_4 drivers are freed for timing repair.
foreach gate $gates {
  $gate setPlacementStatus PLACED
  [dict get $gate_drivers [$gate getName]] setPlacementStatus PLACED
}

# ELECTRICAL REPAIR
# The wide domains' gates now stand beside the root, up to 2 mm from the logic of their
# enables, whose nets were buffered for the gates' old places.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
settle

# TREE REPORT
# Slow corner, placement parasitics. The stage stops if the registers spread over more than
# the limit here, since routing only adds to it.
set spread_limit $::env(CLOCK_SPREAD_LIMIT)
set summary {}
foreach gate [concat [list ""] $gates] {
  if {$gate eq ""} {
    set name ungated
    set pins {}
    foreach entry [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $lines core] region] {
      lappend pins {*}[line_registers $entry]
    }
  } else {
    set name [domain_name $gate]
    set pins [registers_below [[$gate findITerm GCLK] getNet]]
  }
  set arrivals [lmap pin $pins {arrival $pin}]
  puts [format "%-12s %5d registers  %.3f to %.3f ns, mean %.3f" $name [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $pins]]
  lappend summary {*}$arrivals
}
set earliest [tcl::mathfunc::min {*}$summary]
set latest [tcl::mathfunc::max {*}$summary]
puts [format "clk_core registers: %d, %.3f to %.3f ns, spread %.3f ns" [llength $summary] $earliest $latest [expr {$latest - $earliest}]]
foreach entry $sram_clocks {
  set sram [[lindex $entry 0] getInst]
  set lead [expr {[mean_arrival [dout_registers $sram]] - [arrival [$sram findITerm A_CLK]]}]
  puts [format "%s clock %.3f ns ahead of its DOUT registers" [$sram getName] $lead]
}
if {$latest - $earliest > $spread_limit} {
  utl::error FLW 75 [format "clk_core registers spread over %.3f ns, over %.2f." [expr {$latest - $earliest}] $spread_limit]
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
