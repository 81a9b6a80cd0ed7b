source [file join [file dirname [info script]] synth_read.tcl]

set cell_lib $::env(CELL_LIB_SLOW)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# HIERARCHICAL MAPPING
# The same steps as the flat netlist, with every instance kept as its own module. read_slang
# names each such module type$path, so a cell's unit follows from its module's path.
synth -top $::env(DESIGN_TOP)
splitnets
dfflibmap -liberty $cell_lib {*}$dont_use
opt
set constraints [file join $::env(BUILD_DIR) 1_units_abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(ABC_DELAY_PS)
opt_clean -purge

# CELLS BY MODULE
set listing [file join $::env(BUILD_DIR) 1_units_cells.txt]
tee -q -o $listing select -list t:sg13g2_* t:sg13g2_IOPad* %d
set flop_listing [file join $::env(BUILD_DIR) 1_units_flops.txt]
tee -q -o $flop_listing select -list t:sg13g2_*df*

# UNIT INSTANCES
set units {lane_rx gate_bin state_port hist_xbar hist_bank peak_engine vote_update depth_tx ring_regs frame_ctrl}
set unit_paths {}
set file [open $listing r]
set modules [lsort -unique [lmap line [split [read $file] \n] { lindex [split $line /] 0 }]]
close $file
foreach module $modules {
  lassign [split $module \$] type path
  if {$type in $units} {
    dict set unit_paths $path $type
  }
}

# Each cell belongs to the deepest unit instance whose path holds its module's path.
proc unit_of {module unit_paths} {
  set path [lindex [split $module \$] 1]
  set best core
  set best_length 0
  dict for {unit_path type} $unit_paths {
    if {($path eq $unit_path || [string first "$unit_path." $path] == 0) && [string length $unit_path] > $best_length} {
      set best $type
      set best_length [string length $unit_path]
    }
  }
  return $best
}

proc count_by_unit {listing unit_paths} {
  set counts {}
  set file [open $listing r]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    dict incr counts [unit_of [lindex [split $line /] 0] $unit_paths]
  }
  close $file
  return $counts
}

set cells [count_by_unit $listing $unit_paths]
set flops [count_by_unit $flop_listing $unit_paths]

# REPORT
set report [open [file join $::env(BUILD_DIR) 1_units.txt] w]
puts $report [format "%-12s %9s %7s %7s" unit instances cells flops]
set total_cells 0
set total_flops 0
foreach unit [concat $units core] {
  set instances [llength [lsearch -all [dict values $unit_paths] $unit]]
  set unit_cells [expr {[dict exists $cells $unit] ? [dict get $cells $unit] : 0}]
  set unit_flops [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts $report [format "%-12s %9d %7d %7d" $unit $instances $unit_cells $unit_flops]
  incr total_cells $unit_cells
  incr total_flops $unit_flops
}
puts $report [format "%-12s %9s %7d %7d" total "" $total_cells $total_flops]
close $report
