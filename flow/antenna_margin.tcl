# The kit's antenna deck adds a gate's own Metal1 pin to the cumulative metal ratio, and
# OpenROAD's checker counts routed metal only. While the margin is on, the cumulative limits are
# lowered by the largest such pin ratio among the block's cells. They must be put back before
# the database is written.
proc set_antenna_margin {state} {
  if {$state ni {on off}} {
    utl::error FLW 97 "set_antenna_margin takes on or off, not $state."
  }
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  if {![info exists ::antenna_kit_limits]} {
    set ::antenna_kit_limits {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
        set limit [[$layer getDefaultAntennaRule] getCAR]
        if {$limit > 0} {
          dict set ::antenna_kit_limits [$layer getName] $limit
        }
      }
    }
  }

  # LARGEST OWN PIN RATIO
  set margin 0.0
  set worst ""
  if {$state eq "on"} {
    set gate_areas {}
    set channel [open $::env(CELL_LEF)]
    foreach line [split [read $channel] \n] {
      if {[regexp {^MACRO (\S+)} $line -> master_name]} {
        continue
      }
      if {[regexp {^\s+PIN (\S+)} $line -> pin_name]} {
        continue
      }
      if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
        set key $master_name/$pin_name
        if {![dict exists $gate_areas $key] || [dict get $gate_areas $key] < $area} {
          dict set gate_areas $key $area
        }
      }
    }
    close $channel

    set metal1 [$tech findLayer Metal1]
    set dbu [$block getDbUnitsPerMicron]
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    foreach master [dict values $masters] {
      foreach mterm [$master getMTerms] {
        set key [$master getName]/[$mterm getName]
        if {![dict exists $gate_areas $key]} {
          continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $metal1} {
              lappend shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        set area 0.0
        if {[llength $shapes]} {
          foreach rect [odb::getRectangles [odb::orSets $shapes]] {
            set area [expr {$area + double([$rect area]) / $dbu / $dbu}]
          }
        }
        set ratio [expr {$area / [dict get $gate_areas $key]}]
        if {$ratio > $margin} {
          set margin $ratio
          set worst $key
        }
      }
    }
    if {$worst eq ""} {
      utl::error FLW 96 "No gate of the block has an antenna gate area in $::env(CELL_LEF)."
    }
    set margin [expr {ceil($margin * 10.0) / 10.0}]
  }

  # CUMULATIVE LIMITS
  dict for {layer_name limit} $::antenna_kit_limits {
    set rule [[$tech findLayer $layer_name] getDefaultAntennaRule]
    $rule setCAR [expr {$limit - $margin}]
    if {abs([$rule getCAR] - ($limit - $margin)) > 1e-6} {
      utl::error FLW 98 "$layer_name keeps a cumulative antenna limit of [$rule getCAR]."
    }
  }
  if {$state eq "on"} {
    puts "Antenna margin: cumulative metal limit lowered by $margin for the pin $worst"
  }
  return $margin
}
