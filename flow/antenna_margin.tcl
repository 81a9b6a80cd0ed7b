# The kit's antenna deck adds a gate's own metal below the routed wires to the cumulative
# metal ratio, and OpenROAD's checker counts routed metal only. For a standard cell that is
# the Metal1 of its pin. For an SRAM input it is the macro's own Metal1 and Metal2 between the
# pin and the gate inside, which its LEF gives as ANTENNAMAXAREACAR (up to 70.2, A_ADDR[5]);
# the checker ignores that value. While the margin is on, the cumulative limits are lowered by
# the largest such term among the block's masters. They must be put back before the database
# is written.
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
    set macro_ratios {}
    foreach lef [list $::env(CELL_LEF) $::env(SRAM_LEF)] {
      set channel [open $lef]
      set master_name ""
      set pin_name ""
      foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO (\S+)} $line -> master_name]} {
          continue
        }
        if {[regexp {^\s+PIN (\S+)} $line -> pin_name]} {
          continue
        }
        set key $master_name/$pin_name
        if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
          if {![dict exists $gate_areas $key] || [dict get $gate_areas $key] < $area} {
            dict set gate_areas $key $area
          }
        }
        if {[regexp {ANTENNAMAXAREACAR ([0-9.]+)} $line -> ratio]} {
          if {![dict exists $macro_ratios $key] || [dict get $macro_ratios $key] < $ratio} {
            dict set macro_ratios $key $ratio
          }
        }
      }
      close $channel
    }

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

    # MACRO PINS
    # Every pin of a macro in the block with a gate area must have its own ratio in the LEF.
    set macro_pins 0
    foreach master [dict values $masters] {
      if {![$master isBlock]} {
        continue
      }
      foreach mterm [$master getMTerms] {
        set key [$master getName]/[$mterm getName]
        if {![dict exists $gate_areas $key]} {
          continue
        }
        if {![dict exists $macro_ratios $key]} {
          utl::error FLW 143 "The macro pin $key has a gate area and no ANTENNAMAXAREACAR in $::env(SRAM_LEF)."
        }
        incr macro_pins
        set ratio [dict get $macro_ratios $key]
        if {$ratio > $margin} {
          set margin $ratio
          set worst $key
        }
      }
    }
    if {$macro_pins == 0} {
      utl::error FLW 144 "No macro pin of the block has an antenna gate area in $::env(SRAM_LEF)."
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
