set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_units [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# CLUSTER
# Each cluster takes two rows, with the cells of a row abutted around its flop and a locked
# filler at both ends of each row. The fillers keep those sites for the diodes of a later ECO.
# The legalizer and filler placement treat a LOCKED cell as fixed, and remove_fillers leaves
# it in place. Placement padding would be lost between sessions, and a soft blockage binds
# only the global placer.
# One site is left free after each flop. The flops carry no dont_touch, and setup repair
# upsized one on a long scan link to sg13g2_sdfrbpq_2, which is a site wider and grows in
# place, so without that site it overlapped its locked neighbour (DPL-0033).
set spare_masters {
  flop  sg13g2_sdfrbpq_1
  mux2  sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  nor4  sg13g2_nor4_1
  inv   sg13g2_inv_1
  fill  sg13g2_fill_4
}
set spare_rows {
  {fill mux2 a21oi nand2 flop site nor2 inv nor4 fill}
  {fill mux2 a21oi nand2 flop site nor2 inv fill}
}
set row_height [[[$spare_db findMaster sg13g2_inv_1] getSite] getHeight]
set site_width [[[$spare_db findMaster sg13g2_inv_1] getSite] getWidth]
set cluster_width 0
foreach kinds $spare_rows {
  set width 0
  foreach kind $kinds {
    incr width [expr {$kind eq "site" ? $site_width : [[$spare_db findMaster [dict get $spare_masters $kind]] getWidth]}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# FREE ROW SPANS
# Rows by height, less the fixed cells on them (port registers). Rows already end a halo short
# of every SRAM.
set row_spans {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_levels [lsort -integer [dict keys $row_spans]]

# Lower left corner and row orientations of the two-row spot nearest a target centre, and its
# distance from the target
proc spare_spot {target_x target_y} {
  global row_spans taken row_levels row_height cluster_width
  set best ""
  foreach y $row_levels {
    set upper [expr {$y + $row_height}]
    set distance_y [expr {abs($upper - $target_y)}]
    if {$best ne "" && $distance_y >= [lindex $best 0]} {
      continue
    }
    if {![dict exists $row_spans $upper]} {
      continue
    }
    foreach lower_span [dict get $row_spans $y] {
      foreach upper_span [dict get $row_spans $upper] {
        lassign $lower_span x0 x1 lower_orient site
        lassign $upper_span u0 u1 upper_orient
        set start [expr {max($x0, $u0)}]
        set end [expr {min($x1, $u1)}]
        set free [list [list $start $end]]
        foreach level [list $y $upper] {
          if {![dict exists $taken $level]} {
            continue
          }
          foreach cell [dict get $taken $level] {
            lassign $cell c0 c1
            set pieces {}
            foreach piece $free {
              lassign $piece p0 p1
              if {$c1 <= $p0 || $c0 >= $p1} {
                lappend pieces $piece
                continue
              }
              if {$c0 > $p0} {
                lappend pieces [list $p0 $c0]
              }
              if {$c1 < $p1} {
                lappend pieces [list $c1 $p1]
              }
            }
            set free $pieces
          }
        }
        foreach piece $free {
          lassign $piece p0 p1
          set first [expr {$x0 + $site * (($p0 - $x0 + $site - 1) / $site)}]
          set last [expr {$x0 + $site * (($p1 - $cluster_width - $x0) / $site)}]
          if {$last < $first} {
            continue
          }
          set x [expr {$x0 + $site * round(double($target_x - $cluster_width / 2 - $x0) / $site)}]
          set x [expr {max($first, min($last, $x))}]
          set distance [expr {hypot($x + $cluster_width / 2 - $target_x, $distance_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $lower_orient $upper_orient]
          }
        }
      }
    }
  }
  return $best
}

# GRID
# Points sit at the centres of equal grid cells of at most SPARE_PITCH over the core. A point on
# an SRAM or its halo goes to the nearest free spot, and is dropped where a cluster already
# lies within half a pitch of that spot.
set pitch [expr {$::env(SPARE_PITCH) * $spare_units}]
set columns [expr {int(ceil(double([$spare_core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$spare_core dy]) / $pitch))}]
set step_x [expr {double([$spare_core dx]) / $columns}]
set step_y [expr {double([$spare_core dy]) / $grid_rows}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set target_x [expr {round([$spare_core xMin] + ($column + 0.5) * $step_x)}]
    set target_y [expr {round([$spare_core yMin] + ($grid_row + 0.5) * $step_y)}]
    set spot [spare_spot $target_x $target_y]
    if {$spot eq ""} {
      utl::error FLW 66 "No free rows for a spare cluster near grid point $column $grid_row."
    }
    lappend points [list {*}$spot $column $grid_row]
  }
}

set clusters {}
set shifted 0
set dropped 0
foreach point [lsort -real -index 0 $points] {
  lassign $point distance x y lower_orient upper_orient column grid_row
  set centre_x [expr {$x + $cluster_width / 2}]
  set centre_y [expr {$y + $row_height}]
  set near 0
  foreach cluster $clusters {
    if {hypot([lindex $cluster 0] - $centre_x, [lindex $cluster 1] - $centre_y) < $pitch / 2} {
      set near 1
    }
  }
  if {$near} {
    incr dropped
    continue
  }
  if {$distance > $row_height + $cluster_width / 2} {
    incr shifted
  }
  lappend clusters [list $centre_x $centre_y $x $y $lower_orient $upper_orient $column $grid_row]
}

# CELLS
# The flops sit on the ungated core clock ahead of the tree, with D tied low and RESET_B tied
# high like the reset-less core registers, so a spare holds state only through scan. Every
# gate input is tied low. Each cell gets its own tie here, and tie sharing groups them with
# their neighbours.
set clock_net [[[$spare_block findInst u_pad_clk_core.u_cell] findITerm p2c] getNet]
set low_master [$spare_db findMaster [lindex $::env(TIE_LO) 0]]
set high_master [$spare_db findMaster [lindex $::env(TIE_HI) 0]]
set spare_cells {}
set spare_area 0
set tie_count 0

foreach cluster [lsort -integer -index 6 [lsort -integer -index 7 $clusters]] {
  lassign $cluster - - x y lower_orient upper_orient column grid_row
  set counts {}
  foreach kinds $spare_rows orient [list $lower_orient $upper_orient] level [list $y [expr {$y + $row_height}]] {
    set cell_x $x
    foreach kind $kinds {
      if {$kind eq "site"} {
        incr cell_x $site_width
        continue
      }
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set name spare_${column}_${grid_row}_${kind}_$number
      set master [$spare_db findMaster [dict get $spare_masters $kind]]
      set inst [odb::dbInst_create $spare_block $master $name]
      if {$inst eq "NULL"} {
        utl::error FLW 67 "Spare cell $name exists already."
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $level
      $inst setPlacementStatus LOCKED
      set cell_location [list $cell_x $level]
      incr cell_x [$master getWidth]
      if {$kind eq "fill"} {
        continue
      }
      lappend spare_cells $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

      set ties {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SCD     -
          SCE     {}
          RESET_B { dict lappend ties high $iterm }
          default { dict lappend ties low $iterm }
        }
      }
      dict for {constant pins} $ties {
        set tie_master [expr {$constant eq "high" ? $high_master : $low_master}]
        set tie_pin [lindex [expr {$constant eq "high" ? $::env(TIE_HI) : $::env(TIE_LO)}] 1]
        set tie [odb::dbInst_create $spare_block $tie_master ${name}_tie_$constant]
        set tie_net [odb::dbNet_create $spare_block ${name}_tie_$constant]
        $tie setLocation {*}$cell_location
        $tie setPlacementStatus PLACED
        [$tie findITerm $tie_pin] connect $tie_net
        foreach iterm $pins {
          $iterm connect $tie_net
        }
        incr tie_count
      }
    }
  }
}

puts [format "Spare clusters %d on a %d x %d grid of %.1f x %.1f um, %d shifted off SRAMs, %d dropped beside another" \
  [llength $clusters] $columns $grid_rows [expr {$step_x / $spare_units}] [expr {$step_y / $spare_units}] $shifted $dropped]
puts [format "Spare cells %d, %.0f um2, with %d ties before sharing" [llength $spare_cells] \
  [expr {$spare_area / double($spare_units * $spare_units)}] $tie_count]
