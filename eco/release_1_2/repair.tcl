set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir antenna_margin.tcl]
source [file join $eco_dir layout.tcl]

# VIEWS
# Every mode is timed at all three corners in one session. The slow views come from the
# common script.
set corner_libs [dict create slow [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]]
foreach corner {typ fast} {
  set libs [concat $::env(CELL_LIB_[string toupper $corner]) $::env(MACRO_LIBS_[string toupper $corner])]
  foreach lib $libs {
    read_liberty $lib
  }
  dict set corner_libs $corner $libs
}

read_db [file join $build eco_apply.odb]
set channel [open [file join $build eco_apply.fillers.txt]]
set ::removed_fillers [split [string trim [read $channel]] \n]
close $channel
set ::clock_tree_built 1
set block [ord::get_db_block]
set report [file join $build 9_eco]

# MODES AND SCENES
set modes {func shift capture}
set sdc_files [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) capture $::env(CAPTURE_SDC_FILE)]
foreach mode $modes {
  rename read_sdc read_sdc_any
  proc read_sdc {file} "read_sdc_any -mode $mode \$file"
  read_constraints [dict get $sdc_files $mode]
  rename read_sdc ""
  rename read_sdc_any read_sdc
}
set scenes {}
foreach mode $modes {
  foreach corner {slow typ fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    lappend scenes ${mode}_$corner
  }
}

proc in_mode {mode script} {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  if {[sta::cmd_mode_name] ne $mode} {
    utl::error FLW 130 "Constraints for mode $mode would go to mode [sta::cmd_mode_name]."
  }
  uplevel 1 $script
}
foreach mode $modes {
  in_mode $mode {
    set_propagated_clock [all_clocks]
  }
}
# The depth outputs are timed one corner at a time after the ECO: with several corners in one
# session depth_clk takes another corner's latency than its data.
in_mode func {
  set_false_path -to [get_ports {depth_valid depth_data[*]}]
}
source $::env(RC_SCRIPT)
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# A patch that closes a combinational loop stops here, before any repair.
sta::redirect_string_begin
check_setup -loops
set loops [sta::redirect_string_end]
if {[string match -nocase *loop* $loops]} {
  utl::error FLW 135 "The patched database has combinational loops:\n$loops"
}

# Only the cells that the ECO adds may change. Every base cell keeps its size and place, and
# the repair can only add buffers and delay cells on the nets between them.
set patch_cells {}
set channel [open [file join $build eco_apply.cells.txt]]
foreach name [split [string trim [read $channel]] \n] {
  dict set patch_cells $name 1
}
close $channel
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $patch_cells]]
puts "ECO repair: [dict size $patch_cells] patch cells free, every other cell held"

# EXTRACTION
# Each database is extracted in a session of its own, with the frozen flow's extraction script.
proc extract_corners {odb prefix} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  exec openroad -no_init -no_splash -exit [file join $::flow_dir eco_extract.tcl] > $prefix.extract.log 2>@1
  foreach scene $::scenes {
    read_spef -corner $scene ${prefix}_[lindex [split $scene _] end].spef
  }
}

proc scene_slacks {label} {
  set slacks {}
  foreach scene $::scenes {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "%s: %-13s setup %7.3f ns, hold %7.3f ns" $label $scene $setup $hold]
    dict set slacks $scene [list $setup $hold]
  }
  return $slacks
}

proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set misses 0
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s.*VIOLATED} $line -> pin limit] && ![string match */pad $pin]} {
      puts "ECO repair: electrical miss $line"
      incr misses
    }
  }
  return $misses
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc route_check {label} {
  set file $::report.$label.routing.rpt
  drt::check_drc -output_file $file -marker_name eco_$label
  set category [[ord::get_db_block] findMarkerCategory eco_$label]
  if {$category eq "NULL"} {
    utl::error FLW 131 "The routing check $label wrote no marker category."
  }
  set markers [$category getMarkerCount]
  puts "ECO repair $label: routing check $markers markers"
  return $markers
}

# ROUNDS
# A round extracts the current route, stops when every scene meets its margin with no
# electrical miss, and otherwise repairs, places the new cells on fillers, and routes the
# nets that changed. Three rounds at most.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set round_odb [file join $build eco_apply.odb]
for {set round 1} {$round <= 4} {incr round} {
  extract_corners $round_odb $report.round$round
  set slacks [scene_slacks "ECO round $round"]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [electrical_misses]
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, electrical misses %d" $round $setup $hold $electrical]
  set last_round $round
  if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0} {
    break
  }
  if {$round == 4} {
    utl::warn FLW 132 "ECO repair ends after three rounds below its margins."
    break
  }

  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]
  global_route -start_incremental
  in_mode func {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design -slew_margin 20 -cap_margin 20
  in_mode func {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  repair_timing -setup -setup_margin [expr {$setup_margin + $::env(ECO_SETUP_ROUTE_LOSS)}] -repair_tns 100
  repair_timing -hold -hold_margin [expr {$hold_margin + $::env(ECO_HOLD_ROUTE_LOSS)}]

  # New repair cells go onto fillers where the resizer put them.
  set filler_count [filler_rows]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      place_on_fillers $inst {*}[inst_center $inst]
      dict set patch_cells $name 1
      incr added
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      # A patch cell that the repair resized keeps its origin only if it still fits there.
      utl::error FLW 133 "The repair resized $name; resized patch cells are not placed yet."
    }
  }
  global_connect
  check_placement -verbose
  set freed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr freed
    }
  }
  puts "ECO round $round: $added cells added by the repair, $freed nets to route"
  global_route -end_incremental -congestion_report_file $report.round$round.congestion.rpt
  detailed_route -output_drc $report.round$round.drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
  fix_antennas $report.round$round eco_round$round
  foreach name $::diode_names {
    dict set patch_cells $name 1
  }
  route_check round$round
  set round_odb [file join $build 9_eco.round$round.odb]
  write_db $round_odb
}

# ANTENNAS
# Every routed round mends its antennas, and the final database is checked once more.
set_antenna_margin on
check_antennas -report_file $report.antenna.txt
set antenna_violations [ant::antenna_violation_count]
set_antenna_margin off
if {$antenna_violations} {
  utl::error FLW 134 "$antenna_violations antenna violations after the ECO: $report.antenna.txt"
}

# RECORD
set channel [open [file join $build 9_eco.cells.txt] w]
puts $channel [join [lsort [dict keys $patch_cells]] \n]
close $channel
set channel [open [file join $build 9_eco.fillers.txt] w]
puts $channel [join $::removed_fillers \n]
close $channel
file copy -force $round_odb [file join $build 9_eco.odb]
foreach corner {slow typ fast} {
  file copy -force $report.round${last_round}_$corner.spef ${report}_$corner.spef
}
