# CORNER
# Only the views of one corner are loaded, so the slow views that the common script reads are
# skipped. With several corners, a generated clock takes its source latency from another
# corner than its data, which misreads the depth port by about 3.5 ns.
set corner $::env(REPORT_CORNER)
rename read_liberty read_liberty_any
proc read_liberty {file} {}
source [file join [file dirname [info script]] common.tcl]
rename read_liberty ""
rename read_liberty_any read_liberty
set corner_key [string toupper $corner]
foreach lib [concat $::env(CELL_LIB_$corner_key) $::env(MACRO_LIBS_$corner_key)] {
  read_liberty $lib
}

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# PATHS
set report $::env(REPORT_PREFIX).$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.hold.txt
report_clock_skew -setup -digits 3 > $report.skew.txt
report_clock_skew -hold -digits 3 >> $report.skew.txt
report_clock_latency -digits 3 >> $report.skew.txt

proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set summary [open $report.summary.txt w]
puts $summary "setup_wns [worst_slack_of -path_delay max]"
puts $summary [format "setup_tns %.3f" [sta::total_negative_slack -max]]
puts $summary "hold_wns [worst_slack_of -path_delay min]"
puts $summary [format "hold_tns %.3f" [sta::total_negative_slack -min]]
flush $summary

# CLOCK ARRIVALS
# The timer lists a lane or ring register under clk_core too, through the test input of its
# clock mux, so each register is counted under its own clock only, and the SRAMs are left
# out. A falling-edge register sees the rise at its clock pin half a period late, so the
# earlier edge gives its latency.
set owners {}
set pins {}
foreach clock {lane0_clk lane1_clk ring_clk clk_core} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $owners $name] && $cell_type ne $::env(SRAM_NAME)} {
      dict set owners $name $clock
      dict set pins $name $pin
    }
  }
}
foreach clock {clk_core lane0_clk lane1_clk ring_clk} {
  set arrivals {}
  dict for {name owner} $owners {
    if {$owner eq $clock} {
      set pin [dict get $pins $name]
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      lappend arrivals [list [expr {min($rise, $fall)}] $name]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  puts $summary [format "%s registers %d insertion min %.3f mean %.3f max %.3f spread %.3f" \
    $clock [llength $arrivals] $earliest $mean $latest [expr {$latest - $earliest}]]
  puts $summary "$clock earliest [lindex $arrivals 0 1] latest [lindex $arrivals end 1]"
  if {$clock eq "clk_core"} {
    set core_mean $mean
  }
}

# SRAMS
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
foreach sram $srams {
  set arrival [get_property [get_pins [get_full_name $sram]/A_CLK] arrival_max_rise]
  set lead [expr {$core_mean - $arrival}]
  puts $summary [format "sram %s clock %.3f lead %.3f" [get_full_name $sram] $arrival $lead]
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
puts $summary "sram_hold [worst_slack_of -path_delay min -to $sram_inputs]"
puts $summary "sram_setup [worst_slack_of -path_delay max -to $sram_inputs]"
puts $summary "sram_read [worst_slack_of -path_delay max -through $sram_outputs]"
flush $summary

# CLOCK SLEW
# Pads are left out, so the forwarded depth_clk counts only up to its pad. The pins over the
# clock-pin slew limit of 150 ps are counted, and the ten worst listed.
set worst_slew 0.0
set worst_pin ""
set over_limit {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isCore] && ![$master isBlock]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.150} {
      lappend over_limit [list $slew [get_full_name $pin]]
    }
  }
}
puts $summary [format "clock_slew_max %.3f at %s" $worst_slew $worst_pin]
puts $summary "clock_slew_over_150ps [llength $over_limit]"
foreach item [lrange [lsort -real -decreasing -index 0 $over_limit] 0 9] {
  puts $summary [format "clock_slew_over %.3f %s" {*}$item]
}
flush $summary

# DEPTH PORT
set depth_outputs [get_ports {depth_valid depth_data[*]}]
puts $summary "depth_setup [worst_slack_of -path_delay max -to $depth_outputs]"
flush $summary
puts $summary "depth_hold [worst_slack_of -path_delay min -to $depth_outputs]"
close $summary
