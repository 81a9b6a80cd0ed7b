# CORNER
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

# CLASSES
# Every setup endpoint's worst path is put in one class by its start and end. A unit is the
# instance under u_core that holds the register; the crossbar's banks count as units of their
# own. Bank distance is the straight distance from the crossbar's request registers.
proc unit_of {name} {
  if {[regexp {^u_core\.u_xbar\.g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    return bank$bank
  }
  if {[regexp {^u_core\.([^.]+)} $name -> unit]} {
    return [string map {\\ ""} $unit]
  }
  return top
}

proc is_sram {name} {
  return [regexp {\.u_macro/A_} $name]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set slack [get_property $path slack]
  set start_port [expr {[string first / $start_name] < 0}]
  set end_port [expr {[string first / $end_name] < 0}]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_full_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_full_name $end_clock]}]
  if {$start_clock ne $end_clock && !($end_clock eq "depth_clk" && $start_clock eq "clk_core")} {
    set class "crossing or asynchronous bound"
  } elseif {$start_port || $end_port} {
    set class "port"
  } elseif {[is_sram $start_name]} {
    set class "out of an SRAM"
  } elseif {[is_sram $end_name]} {
    set class "into an SRAM"
  } else {
    set start_unit [unit_of $start_name]
    set end_unit [unit_of $end_name]
    if {$start_unit eq "u_xbar" && [string match bank* $end_unit]} {
      set class "crossbar to $end_unit"
    } elseif {$start_unit eq $end_unit} {
      set class "within $start_unit"
    } else {
      set class "between units"
    }
  }
  dict lappend classes $class [list $slack $start_name $end_name]
}

# REPORT
set report [open $::env(REPORT_PREFIX).classes.txt w]
puts $report "Worst setup paths by class, $corner corner, [llength $paths] endpoints"
foreach class [lsort [dict keys $classes]] {
  set entries [lsort -real -index 0 [dict get $classes $class]]
  puts $report ""
  puts $report [format "%s: %d endpoints, worst %.3f ns" $class [llength $entries] [lindex $entries 0 0]]
  foreach entry [lrange $entries 0 19] {
    lassign $entry slack start_name end_name
    puts $report [format "  %7.3f  %-60s  %s" $slack $start_name $end_name]
  }
}
close $report
