set tie_block [ord::get_db_block]
set tie_db [ord::get_db]
set tie_fanout 8                  ;# default_max_fanout of the cell Liberty
# A group holds the loads within this reach of its first load. At 60 um the 9,010 ties of the
# placed netlist become 1,234 against a floor of about 1,130 at full groups, while 40 um left
# 1,500 and 80 um saved only 55 more.
set tie_radius 60                 ;# um
set tie_cells [dict create high $::env(TIE_HI) low $::env(TIE_LO)]

proc tie_constant {master_name} {
  foreach {constant cell} $::tie_cells {
    if {[lindex $cell 0] eq $master_name} {
      return $constant
    }
  }
  return ""
}

# Constant seen at every tied pin, read back by name
proc tied_pins {block} {
  set tied {}
  foreach inst [$block getInsts] {
    set constant [tie_constant [[$inst getMaster] getName]]
    if {$constant eq ""} {
      continue
    }
    set net [[$inst findITerm [lindex [dict get $::tie_cells $constant] 1]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        dict set tied "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $constant [$inst getName]]
      }
    }
  }
  return $tied
}

# OLD TIES
# Each load takes the place of its own tie from global placement. That tie lies beside a flop,
# and beside an SRAM pin it lies in the first rows outside the halo, which is where the shared
# tie must go too.
set tied_before [tied_pins $tie_block]
set loads {}
set old_ties {}
foreach inst [$tie_block getInsts] {
  set constant [tie_constant [[$inst getMaster] getName]]
  if {$constant eq ""} {
    continue
  }
  set net [[$inst findITerm [lindex [dict get $tie_cells $constant] 1]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    set group_key $constant
    if {[[$load getMaster] isBlock]} {
      lappend group_key [$load getName]
    }
    lappend loads [list $group_key $x $y "[$load getName]/[[$iterm getMTerm] getName]" $iterm]
  }
  lappend old_ties [list $inst $net]
}

# GROUPS
# Loads are taken from left to right, and each takes its nearest free neighbours of the same
# key within the radius. Bins of one radius keep the search local, and ties in distance go to
# the earlier load in (x, y, name) order.
set radius [expr {round($tie_radius * [$tie_block getDbUnitsPerMicron])}]
set loads [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $loads]]]
set partitions {}
foreach load $loads {
  dict lappend partitions [lindex $load 0] $load
}

set groups {}
foreach group_key [lsort [dict keys $partitions]] {
  set members [dict get $partitions $group_key]
  set bins {}
  set index 0
  foreach load $members {
    dict lappend bins "[expr {[lindex $load 1] / $radius}] [expr {[lindex $load 2] / $radius}]" $index
    incr index
  }
  set taken [lrepeat [llength $members] 0]
  set index 0
  foreach seed $members {
    if {[lindex $taken $index]} {
      incr index
      continue
    }
    lassign $seed - seed_x seed_y
    set seed_column [expr {$seed_x / $radius}]
    set seed_row [expr {$seed_y / $radius}]
    set near {}
    for {set column [expr {$seed_column - 1}]} {$column <= $seed_column + 1} {incr column} {
      for {set row [expr {$seed_row - 1}]} {$row <= $seed_row + 1} {incr row} {
        if {![dict exists $bins "$column $row"]} {
          continue
        }
        foreach other [dict get $bins "$column $row"] {
          if {$other == $index || [lindex $taken $other]} {
            continue
          }
          lassign [lindex $members $other] - x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $radius} {
            lappend near [list $distance $other]
          }
        }
      }
    }
    set chosen [list $index]
    foreach entry [lrange [lsort -integer -index 0 [lsort -integer -index 1 $near]] 0 [expr {$tie_fanout - 2}]] {
      lappend chosen [lindex $entry 1]
    }
    set group {}
    foreach member $chosen {
      lset taken $member 1
      lappend group [lindex $members $member]
    }
    lappend groups [list [lindex $group_key 0] $group]
    incr index
  }
}

# REWIRING
foreach {inst net} [concat {*}$old_ties] {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set tie_count [dict create high 0 low 0]
set longest 0
set reach 0
foreach entry $groups {
  lassign $entry constant group
  lassign [dict get $tie_cells $constant] master_name pin_name
  set number [dict get $tie_count $constant]
  dict incr tie_count $constant
  set sum_x 0
  set sum_y 0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set tie [odb::dbInst_create $tie_block [$tie_db findMaster $master_name] u_tie_${constant}_$number]
  if {$tie eq "NULL"} {
    utl::error FLW 64 "Tie cell u_tie_${constant}_$number exists already."
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $tie_block tie_${constant}_$number]
  [$tie findITerm $pin_name] connect $net
  foreach load $group {
    set iterm [lindex $load 4]
    $iterm disconnect
    $iterm connect $net
    set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
    set longest [expr {max($longest, $distance)}]
    set reach [expr {$reach + $distance}]
  }
}

# CHECKS
# Every pin must see the constant it saw before, and no tie may drive more than the limit.
set tied_after [tied_pins $tie_block]
set faults {}
foreach {pin entry} $tied_before {
  if {![dict exists $tied_after $pin]} {
    lappend faults "$pin untied"
  } elseif {[lindex [dict get $tied_after $pin] 0] ne [lindex $entry 0]} {
    lappend faults "$pin tied [lindex [dict get $tied_after $pin] 0], was [lindex $entry 0]"
  }
}
set fanouts {}
foreach {pin entry} $tied_after {
  dict incr fanouts [lindex $entry 1]
}
foreach {tie count} $fanouts {
  if {$count > $tie_fanout} {
    lappend faults "$tie drives $count loads"
  }
}
if {[dict size $tied_after] != [dict size $tied_before]} {
  lappend faults "[dict size $tied_after] tied pins after sharing, [dict size $tied_before] before"
}
if {[llength $faults]} {
  utl::error FLW 65 "Tie sharing failed [llength $faults] checks: [lrange $faults 0 9]"
}
puts [format "Tie cells %d shared as %d high and %d low for %d pins, loads %.0f um from their ties in all, farthest %.1f um" \
  [llength $old_ties] [dict get $tie_count high] [dict get $tie_count low] [dict size $tied_after] \
  [ord::dbu_to_microns $reach] [ord::dbu_to_microns $longest]]
