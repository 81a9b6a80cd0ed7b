# VIEWS
# The common script reads the slow views. The fast ones are read beside them, and each scene
# below names the files of its corner.
set flow_dir [file dirname [info script]]
source [file join $flow_dir common.tcl]
source [file join $flow_dir antenna_margin.tcl]
foreach lib [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty $lib
}
set slow_libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set fast_libs [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]

read_db [file join $build 9_route.odb]
set ::clock_tree_built 1
set block [ord::get_db_block]
set report [file join $build 9_eco]

# MODES AND SCENES
# Every mode is timed at the slow and fast corners in one session, so that a repair in one
# mode is checked against the others. read_sdc -mode and set_mode select a mode only when they
# create it, so each mode's constraints are read once, ahead of the scenes.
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
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  lappend scenes ${mode}_slow ${mode}_fast
}

# Later constraints go to one mode by way of one of its scenes.
proc in_mode {mode script} {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  if {[sta::cmd_mode_name] ne $mode} {
    utl::error FLW 85 "Constraints for mode $mode would go to mode [sta::cmd_mode_name]."
  }
  uplevel 1 $script
}
foreach mode $modes {
  in_mode $mode {
    set_propagated_clock [all_clocks]
  }
}
# As in the earlier stages, the depth outputs are judged one corner at a time: with several
# corners in one session, depth_clk takes its latency from another corner than its data.
in_mode func {
  set_false_path -to [get_ports {depth_valid depth_data[*]}]
}

# The wire estimates and layers are set once the scenes exist: sourced before, they covered
# only the first scene, and the resizer stopped on an index out of range.
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# EXTRACTION
# Each database is extracted in a session of its own. Extraction orders every net's wire
# again in the database that it reads, and the router then stopped on the wires of 64 nets
# (DRT-1010, non-orthogonal wire at off-grid SRAM and pad pins) when it read them back.
proc extract_corners {odb prefix} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  exec openroad -no_init -no_splash -exit [file join $::flow_dir eco_extract.tcl] > $prefix.extract.log 2>@1
  foreach scene $::scenes {
    read_spef -corner $scene ${prefix}_[lindex [split $scene _] end].spef
  }
}

# Worst setup and hold slack of every scene, in ns.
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

extract_corners [file join $build 9_route.odb] $report.before
scene_slacks "ECO before"
report_design_area

# CLOCK SLEW
# Routing can lengthen a clock line's wire well past what the tree stage planned. On run R15
# the 475 um stage from clkline_bank6_1564 read 153 ps at the next repeater at the slow
# corner, on 150 fF and 601 ohm of routed wire, where global route had estimated under 116 ps.
# A clock net with a pin over ECO_CLOCK_SLEW_TARGET at slow, off the clock pads' own nets,
# gets a buffer of its driver's size halfway to its loads, which then drives them, and both
# halves are routed again. The pad nets are bounded by the pad cell (see the own clock check).
proc clock_slew_misses {} {
  set scene [sta::find_scene func_slow]
  set target [expr {$::env(ECO_CLOCK_SLEW_TARGET) * 1000.0}]
  set misses {}
  foreach db_net [sta::find_all_clk_nets] {
    if {[llength [$db_net getBTerms]]} {
      continue
    }
    set pad_net 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
        set pad_net 1
      }
    }
    if {$pad_net} {
      continue
    }
    set_cmd_units -time ps
    sta::redirect_string_begin
    sta::report_slew_checks [sta::find_net [$db_net getName]] 100000 0 0 [list $scene] max
    set report [sta::redirect_string_end]
    set_cmd_units -time ns
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack]
          && $slew > $target} {
        lappend misses [list [$db_net getName] $pin $slew]
      }
    }
  }
  return [lsort -index 0 $misses]
}

proc repair_clock_slew {round} {
  set block [ord::get_db_block]
  set halo [expr {$::env(MACRO_HALO) * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set index 0
  set nets 0
  foreach name [lsort -unique [lmap miss [clock_slew_misses] {lindex $miss 0}]] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        lappend loads [list $load_x $load_y [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
      }
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_8]
    }

    # A single load gets its buffer halfway along the wire. Several loads are split in two
    # along their longer side, each half with a buffer at its own centre, because a subtree's
    # driver already stands at the centre of its loads. One buffer halfway there drove the
    # same wire again, and the next round buffered it once more (run R19).
    if {[llength $loads] == 1} {
      lassign [$driver getAvgXY] found x y
      lassign [lindex $loads 0] load_x load_y
      set groups [list [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}] $loads]]
    } else {
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $axis [lsort -index 2 $loads]]
      set half [expr {[llength $sorted] / 2}]
      set groups {}
      foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 0]
          incr sum_y [lindex $load 1]
        }
        lappend groups [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $group]
      }
    }

    foreach group $groups {
      lassign $group x y members
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
          lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
      }
      set buffer [odb::dbInst_create $block $master clkeco_${round}_$index]
      set buffer_net [odb::dbNet_create $block clknet_clkeco_${round}_$index]
      $buffer_net setSigType CLOCK
      foreach member $members {
        set load [lindex $member 3]
        $load disconnect
        $load connect $buffer_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "ECO round %d: %s buffered by %s (%s, %d loads) at %.1f %.1f um" $round $name \
        [$buffer getName] [$master getName] [llength $members] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
    }
    incr nets
  }
  puts "ECO round $round: clock nets buffered for slew $nets, buffers $index"
}

# ROUND
# One round repairs every mode on the parasitics in the session, legalizes the new and
# resized cells, and routes only the nets that the repair changed. Every other wire, the clock
# tree's too, stays as it is, and the router leaves a net that still has its wire alone
# unless a marker lies next to it. A net that the repair creates has no parasitics in that
# round and is timed by wire load models (EST-0027), so the round is repeated on its own
# extraction while anything is left below its floor.
proc eco_round {round} {
  set block [ord::get_db_block]
  set report $::report

  # Cells and net pins before the repair, by name.
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [net_pins]

  remove_fillers
  global_route -start_incremental
  repair_clock_slew $round

  # Placement estimates ahead of the SPEF stop the repair with EST-0104, so the weakest
  # buffer is kept out instead: a buf_1 repeater had left 0.93 ns of slew on three SRAM data
  # pins after routing. The scan enable and test mode nets are repaired with the functional
  # mode's case analysis lifted, since every mode holds them constant.
  set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
  in_mode func {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design -slew_margin 20 -cap_margin 20
  upsize_overloaded_drivers
  in_mode func {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  # The repair aims above each margin by what one round's route can take back.
  set setup_target [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_SETUP_ROUTE_LOSS)}]
  set hold_target [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_ROUTE_LOSS)}]
  repair_timing -setup -setup_margin $setup_target -repair_tns 100 \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  repair_timing -hold -hold_margin $hold_target -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  set ::repaired [scene_slacks "ECO round $round repaired"]

  # Only new and resized cells move. The cells locked here are released again afterwards,
  # and the spare cells, locked from placement on, stay locked.
  set changed {}
  set locked_here {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_here $inst
      }
    } else {
      lappend changed $name
    }
  }
  detailed_placement
  foreach inst $locked_here {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route: every net on a pin of a new, resized or moved cell, and every net whose
  # pins changed, such as the net that a cloned driver or a removed buffer leaves behind.
  # Their wires are taken out, and the rest stay.
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set freed [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set freed $name 1
    }
  }
  set destroyed 0
  foreach name [lsort [dict keys $freed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO round $round: cells changed [llength $changed], nets freed [dict size $freed], wires taken out $destroyed"
  global_route -end_incremental -congestion_report_file $report.congestion.rpt
  global_connect

  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  global_connect
  check_placement -verbose
  route_changed_nets "ECO round $round"

  # Each new route can break the ratio on a net that the last round mended: one net was left
  # at a ratio of 314 after a single round. Antenna rounds repeat while diodes are added,
  # three at most. The margin covers the cells' own Metal1 pins and the SRAM's own metal behind
  # its inputs, which the kit's deck adds to the ratio, and is taken off before the database is
  # written.
  # The fillers come out only when a net needs a diode. After a repair that added none, the
  # placer placed no filler at all in the same session (release run, round 1, second pass),
  # and the streamed GDS had none.
  set_antenna_margin on
  for {set pass 1} {$pass <= 3} {incr pass} {
    check_antennas
    if {[ant::antenna_violation_count] == 0} {
      break
    }
    remove_fillers
    set before [diode_count]
    repair_antennas sg13g2_antennanp
    set diodes [expr {[diode_count] - $before}]
    filler_placement $fillers
    global_connect
    check_placement -verbose
    puts "ECO round $round, antenna pass $pass: $diodes diodes"
    if {$diodes == 0} {
      break
    }
    route_changed_nets "ECO round $round, antenna pass $pass"
  }
  check_antennas -report_file $report.antenna.txt
  set violations [ant::antenna_violation_count]
  set_antenna_margin off
  puts "ECO round $round: $violations antenna violations"
  set filler_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
      incr filler_count
    }
  }
  if {$filler_count == 0} {
    utl::error FLW 86 "ECO round $round left no filler cells."
  }
  puts "ECO round $round: $filler_count filler cells"

  # The router's own count is checked once more on the whole database, and the round's
  # database is written here: extraction orders each net's wire again and drops the router's
  # minimum-area patches from it. A database written after extraction had lost 85,164 of its
  # 85,213 patches, which sign-off read as 19,215 routing markers (17,509 Min_Area on Metal2)
  # and KLayout as 47,642 DRC markers.
  routing_check $round
  write_db [file join $::build 9_eco.round$round.odb]

  extract_corners [file join $::build 9_eco.round$round.odb] $report.round$round
  set routed [scene_slacks "ECO round $round routed"]
  dict for {scene slacks} $routed {
    lassign [dict get $::repaired $scene] setup hold
    puts [format "ECO round %d: %-13s change from repair to route: setup %+.3f ns, hold %+.3f ns" \
            $round $scene [expr {[lindex $slacks 0] - $setup}] [expr {[lindex $slacks 1] - $hold}]]
  }
  return $violations
}

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Each signal net's pins, in a dictionary keyed by net name.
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
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A wire's size, by which a rerouted net is told from one that the router left alone.
proc wire_sizes {} {
  set sizes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      dict set sizes [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $sizes
}

# The router can stop on a net that was not touched, for a pin without an access point
# (DRT-1231). That net's wire is taken out too and the route is run again, three times at
# most. The log counts the nets whose wire the router wrote.
proc route_changed_nets {label} {
  set block [ord::get_db_block]
  set options [list -output_drc $::report.drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1]
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  set before [wire_sizes]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$options} message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error $message
    }
    set freed 0
    foreach word [regexp -all -inline {\S+} $message] {
      set net [$block findNet [string trim $word {'".,:()}]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    if {$freed == 0} {
      error $message
    }
    puts "$label: $freed nets without pin access taken out, route run again"
  }
  set rerouted 0
  dict for {name size} [wire_sizes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $size} {
      incr rerouted
    }
  }
  puts "$label: $unrouted nets without wires, $rerouted nets routed"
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
set split_buffers 0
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
    # A driver without a larger size keeps only a buf_4 beside it, which takes its loads.
    # Two nand4 drivers of run R1 stayed over their slew limit through four rounds otherwise.
    if {$next eq ""} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set net [get_full_name [get_nets -of_objects $output]]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      incr ::split_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_split_$::split_buffers -net_name eco_split_net_$::split_buffers
      puts "ECO: $name ($master) has no larger size, its loads moved behind eco_split_$::split_buffers"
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

# ROUNDS
# A round is repeated while any scene's setup or hold slack in the round's own extraction,
# which matches sign-off's on the same route, lies below its margin, or a slew, capacitance,
# fanout or antenna miss remains. Four rounds at most.
for {set round 1} {$round <= 4} {incr round} {
  set antenna [eco_round $round]
  set last_round $round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [electrical_misses]
  set clock [llength [clock_slew_misses]]
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, electrical misses %d, clock slew misses %d, antenna violations %d" \
          $round $setup $hold $electrical $clock $antenna]
  if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $electrical == 0 && $clock == 0 && $antenna == 0} {
    break
  }
}
report_design_area

# The last round's database, written ahead of its extraction.
file copy -force [file join $build 9_eco.round$last_round.odb] [file join $build 9_eco.odb]
if {$routing_markers != 0} {
  utl::warn FLW 83 "ECO round $last_round left $routing_markers routing markers: $report.round$last_round.routing.rpt"
}

# The corner reports read the parasitics of the last round.
foreach corner {slow fast typ} {
  file copy -force $report.round${last_round}_$corner.spef ${report}_$corner.spef
}
