# RESULT
set table {}

proc row {line} {
  lappend ::table $line
  puts $line
}

# The verdict is the last line of the table file, and a failure ends the session with a
# nonzero status.
proc finish {verdict summary} {
  set line "$verdict $::check"
  if {[info exists ::mode] && [info exists ::corner]} {
    append line " $::mode $::corner:"
  }
  append line " $summary"
  puts $line
  if {[info exists ::table_file]} {
    set stream [open $::table_file w]
    puts $stream [join [concat $::table [list $line]] \n]
    close $stream
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ns {value} {
  format %.3f $value
}

# The output folder and file are settled first, so that every later failure still leaves its
# FAIL line in the table.
if {[catch {
  set corner [need CHECK_CORNER]
  set sdc_files [need CHECK_SDC]
  set mode [file rootname [file tail [lindex $sdc_files end]]]
  file mkdir [need CHECK_OUT]
  set table_file [file join $::env(CHECK_OUT) $mode.$corner.txt]
  set stream [open $table_file w]
  puts $stream "FAIL $check $mode $corner: the session ended before its verdict"
  close $stream
} message]} {
  finish FAIL "cannot run: $message"
}

# CORNER
if {[catch {
  set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  if {![dict exists $spef_names $corner]} {
    error "CHECK_CORNER is $corner, not slow, typ or fast"
  }
  set corner_name [dict get $spef_names $corner]
  set odb [need CHECK_ODB]
  set spef [file join [need CHECK_SPEF_DIR] $corner_name.spef]
  foreach file [concat $odb $spef $sdc_files] {
    if {![file readable $file]} {
      error "$file cannot be read"
    }
  }

  # VIEWS
  set corner_key [string toupper $corner]
  foreach lib [concat [need CELL_LIB_$corner_key] [need MACRO_LIBS_$corner_key]] {
    read_liberty $lib
  }
  read_db $odb
  set top [[ord::get_db_block] getName]

  # CONSTRAINTS
  # A speed grade file sets the period that the mode's file then uses, so the files are read
  # in their given order.
  foreach file $sdc_files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # PARASITICS
  set stream [open $spef]
  set header [read $stream 2000]
  close $stream
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne $top} {
    error "$spef is not an extraction of $top"
  }
  if {[regexp {\*DIVIDER\s+(\S)} $header -> divider]} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  sta::set_path_divider /

  # A driver without parasitics is accepted only where its net ends at pads, bond pads and
  # ports, or where nothing is connected to it (CTS dummy loads, unused SRAM outputs).
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    error "report_parasitic_annotation could not be read"
  }
  set missing {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![regexp {^(PAD|COVER)} [[[sta::sta_to_db_inst [$load instance]] getMaster] getType]]} {
        lappend missing $name
        break
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] drivers have no parasitics in $spef, first [lindex $missing 0]"
  }
  set_cmd_units -time ns -capacitance fF
} message]} {
  finish FAIL "cannot run: $message"
}
