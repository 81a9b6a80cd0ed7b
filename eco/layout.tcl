# The base rows are full: filler cells take every site that no logic cell holds. A new cell
# takes the place of a run of touching fillers whose widths add up to its own exactly, so
# that no other cell moves and no new filler is needed. The fillers that make way are kept
# in ::removed_fillers for the sign-off configuration.
set ::removed_fillers {}
set ::filler_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [inst_center [$iterm getInst]]
}

# Fillers by row, each row sorted by x: {x width name orient}
proc filler_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::filler_masters} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [$master getWidth] [$inst getName] [$inst getOrient]]
  }
  set ::filler_by_row {}
  dict for {y fillers} $rows {
    dict set ::filler_by_row $y [lsort -integer -index 0 $fillers]
  }
  set ::row_heights [lsort -integer [dict keys $::filler_by_row]]
  return [dict size $::filler_by_row]
}

# Best exact run of fillers for a width in one row, within a window of x: {cost x first count}
proc best_run_in_row {fillers width target_x target_y y height window} {
  set best ""
  set count [llength $fillers]
  set start [lsearch -integer -sorted -bisect -index 0 $fillers [expr {$target_x - $window}]]
  if {$start < 0} {
    set start 0
  }
  for {set first $start} {$first < $count} {incr first} {
    lassign [lindex $fillers $first] x0
    if {$x0 > $target_x + $window} {
      break
    }
    set sum 0
    set end_x $x0
    for {set last $first} {$last < $count && $sum < $width} {incr last} {
      lassign [lindex $fillers $last] x filler_width
      if {$x != $end_x} {
        break
      }
      incr sum $filler_width
      set end_x [expr {$x + $filler_width}]
    }
    if {$sum == $width} {
      set cost [expr {abs($x0 + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x0 $first [expr {$last - $first}]]
      }
    }
  }
  return $best
}

proc place_on_fillers {inst target_x target_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach window_um {20 60 200 600} {
    set window [expr {$window_um * $dbu}]
    set best ""
    foreach y $::row_heights {
      if {abs($y + $height / 2 - $target_y) > $window} {
        continue
      }
      set run [best_run_in_row [dict get $::filler_by_row $y] $width $target_x $target_y $y $height $window]
      if {$run ne "" && ($best eq "" || [lindex $run 0] < [lindex $best 0])} {
        set best [list {*}$run $y]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 120 "No run of fillers fits [$inst getName] ([$master getName]) near [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] um."
  }
  lassign $best cost x first count y
  set fillers [dict get $::filler_by_row $y]
  set orient [lindex $fillers $first 3]
  foreach filler [lrange $fillers $first [expr {$first + $count - 1}]] {
    set name [lindex $filler 2]
    odb::dbInst_destroy [[ord::get_db_block] findInst $name]
    lappend ::removed_fillers $name
  }
  dict set ::filler_by_row $y [lreplace $fillers $first [expr {$first + $count - 1}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "ECO place: %s (%s) at %.2f %.2f um, %.1f um from its target, %d fillers" [$inst getName] \
    [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost] $count]
}

# Clock root of a net: back through buffers and inverters to the first other driver (a clock
# mux, a clock gate or a pad cell), with the number of inversions on the way.
proc clock_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [$driver getName] $inversions]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# ANTENNAS
# repair_antennas needs free sites, and the rows are full of fillers, so each gate pin that
# breaks a ratio gets a diode on the fillers beside it instead, and its net is routed again.
# The ratio includes the margin for the cells' own Metal1 pins (set_antenna_margin), which
# is taken off again before the database is written. Three passes at most.
set ::diode_names {}
proc fix_antennas {report prefix} {
  set block [ord::get_db_block]
  set_antenna_margin on
  for {set pass 1} {$pass <= 4} {incr pass} {
    check_antennas -report_file $report.antenna.txt
    set violations [ant::antenna_violation_count]
    puts "ECO antennas, pass $pass: $violations violations"
    if {$violations == 0 || $pass == 4} {
      break
    }
    set pins {}
    set channel [open $report.antenna.txt]
    foreach line [split [read $channel] \n] {
      if {[regexp {^Net: (\S+)} $line -> net_name]} {
        continue
      }
      if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
        continue
      }
      if {[string match *VIOLATED* $line]} {
        dict set pins "$inst_name $pin_name" $net_name
      }
    }
    close $channel
    if {[dict size $pins] == 0} {
      utl::error FLW 121 "$report.antenna.txt lists no violated pin."
    }
    global_route -start_incremental
    filler_rows
    dict for {pin net_name} $pins {
      lassign $pin inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set net [$block findNet $net_name]
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${prefix}_diode_[llength $::diode_names]]
      lappend ::diode_names [$diode getName]
      place_on_fillers $diode {*}[pin_center $iterm]
      [$diode findITerm A] connect $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $report.antenna_route.drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
  }
  set_antenna_margin off
  if {$violations} {
    utl::error FLW 122 "$violations antenna violations remain: $report.antenna.txt"
  }
}
