set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# TIMING VIEWS
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

# CONSTRAINTS
# While the SDC is read, an object query that matches nothing is an error, not a warning.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed 0
  foreach file $files {
    set failed [catch {read_sdc $file} message]
    if {$failed} {
      break
    }
  }
  foreach query $queries {
    rename $query ""
    rename loose_$query $query
  }
  if {$failed} {
    utl::error FLW 20 "$file: $message"
  }
}

# Until the chains are stitched, a scan flop's test pins (SCD, SCE) have no net and are left out.
# A port that carries a generated clock is a clock, and an endpoint that the timer reaches by
# a bounded path (set_max_delay from an asynchronous input) is constrained. Every other
# unconstrained or unclocked endpoint stops the stage.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set lines [split [sta::redirect_string_end] \n]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set faults {}
  set unstitched 0
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        incr unstitched
        continue
      }
    }
    if {$name in $clock_ports} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
      continue
    }
    if {$name ni $faults} {
      lappend faults $name
    }
  }
  puts "Unstitched scan pins left out of the endpoint check: $unstitched"
  if {[llength $faults]} {
    utl::error FLW 21 "[llength $faults] unconstrained or unclocked endpoints: [lrange $faults 0 9]"
  }
}

# TIMING SETUP
proc setup_timing {} {
  read_constraints $::env(SDC_FILE)
  source $::env(RC_SCRIPT)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]
}

# FORWARDED CLOCK BEFORE THE TREE
# With an ideal clk_core the generated depth_clk has no latency, while its data pays the
# output pad, so the depth window reads 3 to 4 ns short. Until the tree is built the flow gives
# depth_clk the delay of its own launch path (toggle register and pad) as source latency. The
# min search through that pad crashes OpenSTA 26Q2 (Genclks::copyGenClkSrcPaths), so the max
# arrival stands for both.
proc model_forwarded_clock {} {
  set pad_input [get_pins u_pad_depth_clk.u_cell/c2p]
  set paths [find_timing_paths -through $pad_input -unconstrained -path_delay max]
  if {[llength $paths] == 0} {
    utl::error FLW 22 "no launch path found through $pad_input"
  }
  set points [get_property [lindex $paths 0] points]
  set launch [get_property [lindex $points end] arrival]
  set_clock_latency -source $launch [get_clocks depth_clk]
  puts [format "depth_clk source latency before the tree: %.3f ns" $launch]
}
