# One corner loaded, as in the frozen flow's corner reports
set corner $::env(REPORT_CORNER)
rename read_liberty read_liberty_any
proc read_liberty {file} {}
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] layout.tcl]
rename read_liberty ""
rename read_liberty_any read_liberty
foreach lib [concat $::env(CELL_LIB_[string toupper $corner]) $::env(MACRO_LIBS_[string toupper $corner])] {
  read_liberty $lib
}

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

# NEW FLOPS AGAINST THEIR DOMAINS
# Each flop that the ECO added must see its clock within the range of arrivals of the base
# flops under the same root, at this corner.
set new_flops {}
set channel [open $::env(ECO_CELLS)]
# The list holds the netlist's names, which the database keeps with escaped brackets.
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend new_flops [$inst getName]
  }
}
close $channel
if {[llength $new_flops] == 0} {
  puts "FAIL: $::env(ECO_CELLS) names no flop"
  exit 1
}

# Arrival at every register clock pin, by the pin's name without escapes
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
}

proc clock_arrival {inst} {
  set name [string map {\\ {}} [$inst getName]]/CLK
  if {![dict exists $::arrivals $name]} {
    puts "FAIL: no clock arrival at $name"
    exit 1
  }
  return [dict get $::arrivals $name]
}

set roots {}
foreach name $new_flops {
  dict set roots [clock_root [[[$block findInst $name] findITerm CLK] getNet]] {}
}
set root_of_net {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [$inst getName] in $new_flops} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of_net [$net getName]]} {
    dict set root_of_net [$net getName] [clock_root $net]
  }
  set root [dict get $root_of_net [$net getName]]
  if {[dict exists $roots $root]} {
    dict lappend roots $root [clock_arrival $inst]
  }
}

set failed 0
puts [format "%-48s %-32s %8s %8s %8s" flop root earliest arrival latest]
foreach name $new_flops {
  set inst [$block findInst $name]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set domain [lsort -real [dict get $roots $root]]
  set earliest [lindex $domain 0]
  set latest [lindex $domain end]
  set arrival [clock_arrival $inst]
  set verdict ok
  if {$arrival < $earliest || $arrival > $latest} {
    set verdict outside
    incr failed
  }
  puts [format "%-48s %-32s %8.3f %8.3f %8.3f %s" $name [lindex $root 0] $earliest $arrival $latest $verdict]
}
if {$failed} {
  puts "FAIL: $failed new flops outside their domain's arrivals at the $corner corner"
  exit 1
}
puts "PASS: [llength $new_flops] new flops inside their domain's arrivals at the $corner corner"
