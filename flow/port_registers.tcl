# PORT REGISTERS
# A register that a pad drives, or that drives a pad, is placed on the nearest core edge level
# with its pad and fixed there, so the lane capture window and the depth port skew do not
# depend on the placer. A pad with more than two such registers (ring_in) is left to the placer.
# On the west and east edges the rows come in spans between SRAMs, and all registers of one
# side go to the span nearest the middle of their pads, so the depth registers share the
# mouth of the state channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set rows [$block getRows]
set used {}
set ports {}
set pad_heights {}

foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {[string match sg13g2_IOPadIn $master]} {
    set core_pin p2c
    set register_pin D
  } elseif {[string match sg13g2_IOPadOut* $master]} {
    set core_pin c2p
    set register_pin Q
  } else {
    continue
  }

  set registers {}
  foreach iterm [[[$pad findITerm $core_pin] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $register_pin && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0 || [llength $registers] > 2} {
    continue
  }

  # Side of the pad, from the nearest die edge.
  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [lindex [lsort -integer -stride 2 -index 0 [list \
    $pad_x west [expr {[$die xMax] - $pad_x}] east $pad_y south [expr {[$die yMax] - $pad_y}] north]] 1]
  lappend ports [list $side $pad_x $pad_y $registers]
  dict lappend pad_heights $side $pad_y
}

# Row spans along the west and east core edges.
foreach side {west east} {
  set edge [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  set edge_rows {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {($side eq "west" && [$row_box xMin] == $edge) || ($side eq "east" && [$row_box xMax] == $edge)} {
      lappend edge_rows [list [$row_box yMin] [$row_box yMax]]
    }
  }
  set spans {}
  foreach range [lsort -integer -index 0 $edge_rows] {
    lassign $range bottom top
    if {[llength $spans] && [lindex $spans end 1] == $bottom} {
      lset spans end 1 $top
    } else {
      lappend spans [list $bottom $top]
    }
  }
  if {![dict exists $pad_heights $side]} {
    continue
  }
  set heights [dict get $pad_heights $side]
  set middle [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
  set best_span ""
  foreach candidate $spans {
    lassign $candidate bottom top
    set distance [expr {$middle < $bottom ? $bottom - $middle : ($middle > $top ? $middle - $top : 0)}]
    if {$best_span eq "" || $distance < $best_distance} {
      set best_span $candidate
      set best_distance $distance
    }
  }
  set span($side) $best_span
}

foreach port $ports {
  lassign $port side pad_x pad_y registers
  foreach register $registers {
    set width [[$register getMaster] getWidth]
    set best ""
    foreach row $rows {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]

      # West and east registers fill an edge row from the core edge inward, north and south
      # ones sit on the edge row nearest below or above their pad.
      switch $side {
        west {
          if {[$row_box xMin] != [$core xMin]} { continue }
          set x [expr {[dict exists $used $row] ? [dict get $used $row] : [$row_box xMin]}]
        }
        east {
          if {[$row_box xMax] != [$core xMax]} { continue }
          set x [expr {([dict exists $used $row] ? [dict get $used $row] : [$row_box xMax]) - $width}]
        }
        default {
          if {($side eq "north" && [$row_box yMax] != [$core yMax]) || ($side eq "south" && [$row_box yMin] != [$core yMin])} { continue }
          set x [expr {[$row_box xMin] + $site_width * (($pad_x - [$row_box xMin]) / $site_width)}]
          set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
          if {[dict exists $used $row] && [dict get $used $row] > $x} {
            set x [dict get $used $row]
          }
        }
      }
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      if {[info exists span($side)] && ([$row_box yMin] < [lindex $span($side) 0] || [$row_box yMax] > [lindex $span($side) 1])} {
        continue
      }
      switch $side {
        west    -
        east    { set cost [expr {abs($row_y - $pad_y) + abs($x - ($side eq "west" ? [$core xMin] : [$core xMax]))}] }
        north   -
        south   { set cost [expr {abs($x - $pad_x)}] }
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row $x]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 50 "No core-edge row for [$register getName]."
    }

    lassign $best row x
    dict set used $row [expr {$side eq "east" ? $x : $x + $width}]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    puts [format "%-5s %-48s at (%.2f, %.2f)" $side [$register getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$row getBBox] yMin]]]
  }
}
