# CORNERS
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

read_db [file join $build 9_route.odb]
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [file join $build 9_eco]

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they get the values that sign-off's own
# extraction uses. The rules are nominal, and the slow and fast corners take their
# capacitance 12% higher and lower, as sign-off does, by the SPEF's capacitance unit.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_corners {prefix} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}_typ.spef
  foreach {corner unit} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $unit PF/" ${prefix}_typ.spef > ${prefix}_$corner.spef
    if {[catch {exec grep -q "^\\*C_UNIT $unit PF$" ${prefix}_$corner.spef}]} {
      utl::error FLW 80 "${prefix}_typ.spef has no capacitance unit of 1 pF."
    }
  }
}
extract_corners $report.before
foreach corner {slow fast typ} {
  read_spef -corner $corner $report.before_$corner.spef
}

# As in the earlier stages, the depth outputs are judged one corner at a time.
set_false_path -to [get_ports {depth_valid depth_data[*]}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ROUND
# One round repairs on the parasitics in the session, legalizes the new and resized cells,
# routes every signal net again and extracts the result. A net that the repair creates has
# no parasitics in that round and is timed by wire load models (EST-0027), so the round is
# repeated on its own extraction while anything is left to repair.
proc eco_round {round} {
  set block [ord::get_db_block]
  set report $::report
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

  # Placement estimates ahead of the SPEF stop the repair with EST-0104, so the weakest
  # buffer is kept out instead: a buf_1 repeater had left 0.93 ns of slew on three SRAM data
  # pins after routing.
  set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  upsize_overloaded_drivers
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Only new and resized cells move.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters_before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # The router neither skips nor keeps the wires that are already in the database: it routes
  # every net that has a guide, which gave 398,848 violations in its first pass. It also
  # cannot read back some of its own jogs to the off-grid SRAM and pad pins (DRT-1010).
  # Every signal wire is therefore taken out, and the nets are routed again along their guides.
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO round $round: cells [llength $changed], nets rerouted $rerouted"
  global_route -end_incremental -congestion_report_file $report.congestion.rpt
  global_connect

  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set route_options [list -output_drc $report.drc.rpt -drc_report_iter_step 5 -save_guide_updates \
    -verbose 1]
  detailed_route {*}$route_options

  # Each new route can break the ratio on a net that the last round mended: one net was left
  # at a ratio of 314 after a single round. Antenna rounds repeat while violations remain,
  # three at most.
  for {set pass 1} {$pass <= 3} {incr pass} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "ECO round $round, antenna pass $pass: $violations violations"
    if {$violations == 0} {
      break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement $fillers
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
  }

  # The router's own count is checked once more on the whole database, and the round's
  # database and antenna report are written here: extraction orders each net's wire again and
  # drops the router's minimum-area patches from it. A database written after extraction had
  # lost 85,164 of its 85,213 patches, which sign-off read as 19,215 routing markers (17,509
  # Min_Area on Metal2) and KLayout as 47,642 DRC markers.
  routing_check $round
  check_antennas -report_file $report.antenna.txt
  write_db [file join $::build 9_eco.round$round.odb]

  extract_corners $report.round$round
  foreach corner {slow fast typ} {
    read_spef -corner $corner $report.round${round}_$corner.spef
  }
}

# repair_design times the nets that it creates on wire load models (EST-0027) and left a
# sg13g2_a21o_1 driving a 500 um net at 305.6 fF against its 300 fF limit through three
# rounds of the closing clean run. It also leaves nets that are close to the limit on the
# extracted parasitics, despite its capacitance margin: a sg13g2_buf_1 at 286 fF read 305 fF
# against 300 fF after the next round's reroute (clean run r5). A driver whose capacitance or
# slew on the extracted parasitics lies within ECO_ELECTRICAL_MARGIN of its limit, or over it,
# after repair_design takes the next drive strength of its own function, whose limit is
# higher (sg13g2_buf_1 300 fF, sg13g2_buf_2 600 fF), and is legalized with the other changed
# cells. Only standard cells are resized; the pads' board pins are left out.
proc upsize_overloaded_drivers {} {
  sta::redirect_string_begin
  # The report lists each check's pins by slack, the worst first; every pin that the margin
  # selects must lie inside the listed part. A full list took 189 s a call.
  set count 2000
  report_check_types -max_slew -max_capacitance -max_count $count -digits 4
  set drivers {}
  set listed 0
  set selected_last 0
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^max (slew|capacitance)} $line]} {
      if {$listed == $count && $selected_last} {
        utl::error FLW 84 "The $count pins listed by the electrical report may not hold every pin within the margin."
      }
      set listed 0
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)} $line -> name limit value slack]} {
      continue
    }
    incr listed
    set selected_last [expr {$slack < $::env(ECO_ELECTRICAL_MARGIN) * $limit}]
    if {!$selected_last || [string match */pad $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {$listed == $count && $selected_last} {
    utl::error FLW 84 "The $count pins listed by the electrical report may not hold every pin within the margin."
  }
  set dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || ![regexp {^(.*)_(\d+)$} $master -> family strength]} {
      continue
    }
    set next ""
    foreach lib_cell [get_lib_cells */${family}_*] {
      set candidate [get_property $lib_cell name]
      if {[regexp "^${family}_(\\d+)\$" $candidate -> size] && $size > $strength
          && ($next eq "" || $size < [lindex $next 1])} {
        set excluded 0
        foreach pattern $dont_use {
          if {[string match $pattern $candidate]} {
            set excluded 1
          }
        }
        if {!$excluded} {
          set next [list $candidate $size]
        }
      }
    }
    if {$next eq ""} {
      puts "ECO: $name ($master) lies within the margin of its limit and has no larger size"
      continue
    }
    replace_cell $cell [lindex $next 0]
    puts "ECO: $name $master -> [lindex $next 0]"
  }
}

# The router's design rule check of every routed shape in the die, as the router reads the
# database, with a count by rule and layer in the stage's log and the markers in a report.
proc routing_check {round} {
  set block [ord::get_db_block]
  set file $::report.round$round.routing.rpt
  drt::check_drc -output_file $file -marker_name eco_round$round
  set category [$block findMarkerCategory eco_round$round]
  if {$category eq "NULL"} {
    utl::error FLW 81 "The routing check of ECO round $round wrote no marker category."
  }
  set markers [$category getMarkerCount]
  set counts {}
  set type ""
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {on Layer (\S+)$} $line -> layer]} {
      dict incr counts "$type/$layer"
    }
  }
  close $in
  set listed [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {$listed != $markers} {
    utl::error FLW 82 "$file lists $listed markers of the $markers counted."
  }
  puts "ECO round $round: routing check $markers markers [lsort -stride 2 -index 0 $counts]"
  set ::routing_markers $markers
}

# Slew, capacitance and fanout misses, leaving out the output pads' board pins, whose 8 pF
# lies above the pads' Liberty limits and inside their tables. As in sign-off, an antenna
# diode counts as capacitance and not as fanout: one buffer with 8 loads and a diode had
# cost a whole round.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set misses 0
  set section ""
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s.*VIOLATED} $line -> pin limit] || [string match */pad $pin]} {
      continue
    }
    if {$section eq "fanout"} {
      set loads 0
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
          incr loads
        }
      }
      if {$loads <= $limit} {
        continue
      }
    }
    incr misses
  }
  return $misses
}

# The result must keep this much hold slack in the flow's own extraction, which has stayed
# within a few picoseconds of sign-off's, and no setup, slew, capacitance or fanout miss.
# Each full reroute moved hold by up to 0.09 ns, so the repair aims at ECO_HOLD_MARGIN and a
# round is repeated below 0.05 ns. The reroute also routes the clock nets again: in clean run
# r5 a scan path from bank 2 into the vote line went from 0.150 ns in the round's own repair
# to -0.009 ns after it, by the capture clock's arrival, and needed a third round. Four
# rounds at most.
set hold_floor 0.05
for {set round 1} {$round <= 4} {incr round} {
  eco_round $round
  set last_round $round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [electrical_misses]
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, electrical misses %d" $round $setup $hold $electrical]
  if {$setup >= 0 && $hold >= $hold_floor && $electrical == 0} {
    break
  }
}

# The last round's database, written ahead of its extraction.
file copy -force [file join $build 9_eco.round$last_round.odb] [file join $build 9_eco.odb]
if {$routing_markers != 0} {
  utl::warn FLW 83 "ECO round $last_round left $routing_markers routing markers: $report.round$last_round.routing.rpt"
}

# The corner reports read the parasitics of the last round.
foreach corner {slow fast typ} {
  file copy -force $report.round${last_round}_$corner.spef ${report}_$corner.spef
}
