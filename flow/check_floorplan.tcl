source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pad_order.tcl]
read_db $::env(CHECK_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set grid [microns [[$db getTech] getManufacturingGrid]]
set halo $::env(MACRO_HALO)

# ROUTING LAYERS
# Signals may use Metal1 to Metal5 and no layer above.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set tech [$db getTech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check {$bottom_level >= [[$tech findLayer Metal1] getRoutingLevel] && $top_level == [[$tech findLayer Metal5] getRoutingLevel]} \
  "signal layers $::env(SIGNAL_LAYERS) lie within Metal1 to Metal5 and end on Metal5"

# CORE SIZE AND UTILIZATION
set core_width [expr {$core_x1 - $core_x0}]
check {$core_width >= $::env(MIN_CORE_WIDTH)} [format "core width %.2f um, at least %d um" $core_width $::env(MIN_CORE_WIDTH)]
source [file join [file dirname [info script]] measure_utilization.tcl]
lassign $::env(UTILIZATION_BAND) low high
check {$utilization >= $low && $utilization <= $high} [format "utilization %.2f %% within %s to %s %%" $utilization $low $high]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
check {[llength $srams] == 10} "[llength $srams] SRAMs, 10 planned"

foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  dict set boxes $name [list $x0 $y0 $x1 $y1]
  dict set orientations $name [$inst getOrient]

  check {[$inst getPlacementStatus] eq "FIRM"} "$name is fixed"
  check {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1} "$name lies inside the core"
  set on_grid [expr {abs($x0 / $grid - round($x0 / $grid)) < 1e-6 && abs($y0 / $grid - round($y0 / $grid)) < 1e-6}]
  set on_sites [expr {abs(fmod($x0 - $core_x0 + 1e-6, $site_width)) < 2e-6 && abs(fmod($y0 - $core_y0 + 1e-6, $row_height)) < 2e-6}]
  check {$on_grid && $on_sites} [format "%s at (%.2f, %.2f) on the manufacturing grid and the site and row grid" $name $x0 $y0]

  # Each edge is flush with the core (closer than a site or a row) or leaves the full halo.
  set gaps [list [expr {$x0 - $core_x0}] $site_width [expr {$core_x1 - $x1}] $site_width \
    [expr {$y0 - $core_y0}] $row_height [expr {$core_y1 - $y1}] $row_height]
  set edges_ok 1
  foreach {gap step} $gaps {
    if {$gap >= $step && $gap < $halo} {
      set edges_ok 0
    }
  }
  check {$edges_ok} "$name is flush with the core or a halo away from its edge"
}

# Overlaps between SRAMs
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  dict for {other other_box} $boxes {
    if {[string compare $name $other] >= 0} {
      continue
    }
    lassign $other_box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      check 0 "$name overlaps $other"
    }
  }
}

# Pins face open core: R0 has its pins south and MX north, and at least MIN_CHANNEL of core
# lies beyond that edge without another SRAM.
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set orientation [dict get $orientations $name]
  if {$orientation eq "R0"} {
    set face [list $x0 [expr {$y0 - $::env(MIN_CHANNEL)}] $x1 $y0]
  } elseif {$orientation eq "MX"} {
    set face [list $x0 $y1 $x1 [expr {$y1 + $::env(MIN_CHANNEL)}]]
  } else {
    check 0 "$name is $orientation, only R0 and MX are planned"
    continue
  }
  lassign $face f0 g0 f1 g1
  set open [expr {$g0 >= $core_y0 && $g1 <= $core_y1}]
  dict for {other other_box} $boxes {
    lassign $other_box u0 v0 u1 v1
    if {$other ne $name && $f0 < $u1 && $u0 < $f1 && $g0 < $v1 && $v0 < $g1} {
      set open 0
    }
  }
  check {$open} "$name ($orientation) faces at least $::env(MIN_CHANNEL) um of open core"
}

# The two top-row SRAMs leave a gap for the north pad signals and clk_core.
set top_row {}
dict for {name box} $boxes {
  if {[lindex $box 3] > $core_y1 - $row_height} {
    lappend top_row [lindex $box 0] [lindex $box 2]
  }
}
if {[llength $top_row] == 4} {
  lassign [lsort -real $top_row] left_x0 left_x1 right_x0 right_x1
  check {$right_x0 - $left_x1 >= $::env(MIN_TOP_GAP)} [format "top-row gap %.2f um, at least %d um" [expr {$right_x0 - $left_x1}] $::env(MIN_TOP_GAP)]
} else {
  check 0 "two SRAMs in the top row"
}

# Channels: an R0 SRAM above an MX SRAM of the same column, at most twice MIN_CHANNEL apart.
# The state macros must face the channel nearest the die centre, with a row of tolerance for
# the tie between the middle two.
set channels {}
dict for {upper box} $boxes {
  lassign $box x0 y0 x1 y1
  if {[dict get $orientations $upper] ne "R0"} {
    continue
  }
  set best ""
  dict for {lower other_box} $boxes {
    lassign $other_box u0 v0 u1 v1
    if {[dict get $orientations $lower] eq "MX" && $u0 == $x0 && $v1 <= $y0 && $y0 - $v1 <= 2 * $::env(MIN_CHANNEL) && ($best eq "" || $v1 > $best_top)} {
      set best $lower
      set best_top $v1
    }
  }
  if {$best ne ""} {
    lappend channels [list [expr {abs(($best_top + $y0) / 2 - $die_height / 2)}] $upper $best]
  }
}
set channels [lsort -real -index 0 $channels]
set nearest [lindex $channels 0 0]
set state_ok 0
foreach channel $channels {
  lassign $channel distance upper lower
  if {$distance <= $nearest + $row_height && [string match *u_state_port* $upper] && [string match *u_state_port* $lower]} {
    set state_ok 1
  }
}
check {$state_ok} "the state macros face the channel nearest the die centre"

# KEEP-OUTS
# No row reaches into an SRAM halo, so no cell can be placed there.
set rows_clear 1
foreach row [$block getRows] {
  set box [$row getBBox]
  set r0 [microns [$box xMin]]
  set s0 [microns [$box yMin]]
  set r1 [microns [$box xMax]]
  set s1 [microns [$box yMax]]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$r0 < $x1 + $halo - $grid && $x0 - $halo + $grid < $r1 && $s0 < $y1 + $halo - $grid && $y0 - $halo + $grid < $s1} {
      set rows_clear 0
    }
  }
}
check {$rows_clear} "no row enters an SRAM halo of $halo um"

# PADS
# Each pad lies on the side that the pad order gives, judged by the nearest die edge.
foreach side {north east south west} {
  foreach group $pad_groups($side) {
    foreach name [lindex $group 1] {
      set pad ""
      set port [$block findBTerm $name]
      if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
          if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
          }
        }
      } else {
        foreach inst [$block getInsts] {
          if {[string match "$name.*" [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            set pad $inst
          }
        }
      }
      if {$pad eq ""} {
        check 0 "pad for $name exists"
        continue
      }
      set box [$pad getBBox]
      set cx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distances [list [expr {$die_height - $cy}] north [expr {$die_width - $cx}] east $cy south $cx west]
      set found [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      if {$found ne $side} {
        check 0 "$name is on the $side side, found $found"
      }
      dict set pads_checked $name $side
    }
  }
}
set pad_count 0
set corner_count 0
set bondpad_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    incr pad_count
  } elseif {$master eq "sg13g2_Corner"} {
    incr corner_count
  } elseif {$master eq "bondpad_70x70"} {
    incr bondpad_count
  }
}
check {$pad_count == 65 && [dict size $pads_checked] == 65} "65 pads, [dict size $pads_checked] of $pad_count on their planned sides"
check {$corner_count == 4 && $bondpad_count == $pad_count} "$corner_count corners and $bondpad_count bond pads"

# SUPPLIES
# Every supply pin is on its net, and the core nets pass the grid check. Cells are not yet
# legal after global placement, so the grid check covers the rings, straps, SRAMs and pads.
set expected {VDD VDD VSS VSS VDD! VDD VDDARRAY! VDD VSS! VSS vdd VDD vss VSS iovdd IOVDD iovss IOVSS}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $expected $pin]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $expected $pin]} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "      [$inst getName]/$pin is not on [dict get $expected $pin]"
        }
      }
    }
  }
}
check {$unconnected == 0} "$unconnected supply pins off their nets"
foreach net {VDD VSS} {
  check {![catch {check_power_grid -net $net -floorplanning}]} "grid of $net connected"
}

# SCAN
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr plain_flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  }
}
check {$plain_flops == 0} "$scan_flops scan flops, $plain_flops flops without scan"

# SPARE CELLS
# Distances run from a site centre to a spare cell's centre. Along a row the squared distance
# to each spare, less x squared, is a straight line, so the nearest spare changes only where
# two of the lowest lines cross. The worst site of a row then lies at such a crossing or at
# a row end, and the row is judged exactly, not by samples.
set spare_centres {flop {} gate {}}
set spares_unlocked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match sg13g2_fill* $master]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[string match sg13g2_sdf* $master] ? "flop" : "gate"}]
  dict lappend spare_centres $kind [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    incr spares_unlocked
  }
}
set spare_flops [llength [dict get $spare_centres flop]]
set spare_gates [llength [dict get $spare_centres gate]]
check {$spare_flops > 0 && $spare_gates > 0 && $spares_unlocked == 0} \
  "$spare_flops spare flops and $spare_gates spare gates, $spares_unlocked of them not LOCKED"

dict for {kind centres} $spare_centres {
  set lines {}
  foreach centre [lsort -real -index 0 $centres] {
    lappend lines [list [expr {-2.0 * [lindex $centre 0]}] [lindex $centre 0] [lindex $centre 1]]
  }
  set worst 0.0
  set worst_place ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set half_site [expr {[microns [[$row getSite] getWidth]] / 2}]
    set row_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set row_x0 [expr {[microns [$box xMin]] + $half_site}]
    set row_x1 [expr {[microns [$box xMax]] - $half_site}]

    # Lower envelope of the lines, by falling slope
    set hull {}
    foreach line $lines {
      lassign $line slope spare_x spare_y
      set offset [expr {$spare_x * $spare_x + ($spare_y - $row_y) ** 2}]
      if {[llength $hull] && [lindex $hull end 0] == $slope} {
        if {[lindex $hull end 1] <= $offset} {
          continue
        }
        set hull [lrange $hull 0 end-1]
      }
      while {[llength $hull] >= 2} {
        lassign [lindex $hull end-1] slope_1 offset_1
        lassign [lindex $hull end] slope_2 offset_2
        if {($offset - $offset_1) / ($slope_1 - $slope) > ($offset_2 - $offset_1) / ($slope_1 - $slope_2)} {
          break
        }
        set hull [lrange $hull 0 end-1]
      }
      lappend hull [list $slope $offset]
    }

    set left -inf
    for {set index 0} {$index < [llength $hull]} {incr index} {
      lassign [lindex $hull $index] slope offset
      set right inf
      if {$index + 1 < [llength $hull]} {
        lassign [lindex $hull [expr {$index + 1}]] next_slope next_offset
        set right [expr {($next_offset - $offset) / ($slope - $next_slope)}]
      }
      set low [expr {max($left, $row_x0)}]
      set high [expr {min($right, $row_x1)}]
      set left $right
      if {$low > $high} {
        continue
      }
      foreach x [list $low $high] {
        set distance [expr {sqrt(max(0.0, $slope * $x + $offset + $x * $x))}]
        if {$distance > $worst} {
          set worst $distance
          set worst_place [format "(%.2f, %.2f)" $x $row_y]
        }
      }
    }
  }
  check {$worst <= $::env(SPARE_REACH)} [format "every site within %.1f um of a spare %s, at most %d um (worst at %s)" \
    $worst $kind $::env(SPARE_REACH) $worst_place]
}

# CONSTRAINTS
set read_failed [catch {setup_timing} message]
check {!$read_failed} "constraints read with every query matched"
set endpoints_failed [catch {check_constraints} message]
check {!$endpoints_failed} "every endpoint constrained and clocked"

if {$failures} {
  utl::error FLW 40 "$failures floorplan checks failed."
}
puts "Floorplan check passed."
