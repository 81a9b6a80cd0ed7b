# ROUTING FIX
# The last ECO round's router ends with 0 violations, and the router's checker, run on the
# whole die, can still mark a same-net spacing. The one seen so far is a 0.42 um Metal2 run
# between a Via1 and a Via2 at an off-track pin: the Via2 pad is 0.21 um wide on the 0.20 um
# wire, and the checker marks the 0.13 um of wire between the two pads. This stage fills each
# such same-net mark with a patch of the net's own metal, the bounding box of the net's shapes
# that touch the mark, as the router itself writes minimum-area patches. Marks between
# different nets, and patches larger than PATCH_MAX_UM on a side, are left alone and reported.
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
read_db [file join $build 9_eco.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [file join $build 9_fix]
set patch_max [expr {round(2.0 * $dbu)}]

source [file join [file dirname [info script]] routing_marks.tcl]

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Every box of the net's routed wire on one layer: segments, patches and via pads.
proc wire_boxes {net layer} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        # The shape is the via's bounding box: its origin follows from the via's own boxes.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box [$via getBoxes] { $box xMin }]]}]
        set y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box [$via getBoxes] { $box yMin }]]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                             [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

set marks [routing_marks fix_before $report.before.rpt]
puts "Routing fix: [llength $marks] marks before"
set patched 0
set left 0
foreach mark $marks {
  lassign $mark type layer_name sources box
  # Net names keep their escapes here, so the sources are read as a string and not as a list.
  set sources [string trim $sources]
  if {$type ne "Metal Spacing" || [regexp -all {\S+} $sources] != 1 || ![string match net:* $sources]} {
    puts "Routing fix: left $type on $layer_name, $sources at [lmap v $box { expr {$v / double($dbu)} }]"
    incr left
    continue
  }
  set net [$block findNet [string range $sources 4 end]]
  if {$net eq "NULL"} {
    utl::error FLW 95 "The mark's net $sources is not in the database."
  }
  set layer [$tech findLayer $layer_name]
  set touching {}
  foreach b [wire_boxes $net $layer] {
    if {[overlaps $b $box]} {
      lappend touching $b
    }
  }
  if {[llength $touching] == 0} {
    utl::error FLW 93 "No shape of [$net getName] on $layer_name touches the mark at $box."
  }
  set x1 [tcl::mathfunc::min {*}[lmap b $touching { lindex $b 0 }]]
  set y1 [tcl::mathfunc::min {*}[lmap b $touching { lindex $b 1 }]]
  set x2 [tcl::mathfunc::max {*}[lmap b $touching { lindex $b 2 }]]
  set y2 [tcl::mathfunc::max {*}[lmap b $touching { lindex $b 3 }]]
  if {$x2 - $x1 > $patch_max || $y2 - $y1 > $patch_max} {
    puts "Routing fix: left $type on $layer_name, [$net getName]: patch [expr {($x2 - $x1) / double($dbu)}] x [expr {($y2 - $y1) / double($dbu)}] um"
    incr left
    continue
  }
  # A patch is a new path of the wire: a point and a rectangle around it, as the router
  # writes its own.
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
  puts "Routing fix: patched [$net getName] on $layer_name with [lmap v [list $x1 $y1 $x2 $y2] { expr {$v / double($dbu)} }] um"
  incr patched
}

puts "Routing fix: $patched patched, $left left"
# The checker keeps the design that it read first, so the result is checked again by
# flow/route_check.tcl in a session of its own.
write_db [file join $build 9_fix.odb]
