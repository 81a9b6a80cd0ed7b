set check bank_slack
source [file join [file dirname [info script]] corner_session.tcl]

if {[catch {

  # CROSSBAR AND BANK PINS
  # Scan inputs and asynchronous resets are not part of the round trip, so only functional
  # data pins are endpoints. Registers start a path at their clock pins.
  set bank_pattern {^u_core\.u_xbar\.g_bank\[(\d+)\]\.u_bank\.}
  set crossbar_prefix u_core.u_xbar.
  set ignored_inputs {RESET_B SET_B SCD SCE}
  set banks {}
  set crossbar_starts {}
  set crossbar_ends {}
  set bank_starts {}
  set bank_ends {}
  set sram_starts {}
  set sram_ends {}

  proc owner {name} {
    if {[regexp $::bank_pattern $name -> bank]} {
      return $bank
    }
    if {[string first $::crossbar_prefix $name] == 0} {
      return crossbar
    }
    return ""
  }

  proc is_sram {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
  }

  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set unit [owner $name]
    if {$unit eq "crossbar"} {
      lappend crossbar_starts $pin
    } elseif {$unit ne "" && [is_sram $pin]} {
      dict lappend sram_starts $unit $pin
      dict set banks $unit 1
    } elseif {$unit ne ""} {
      dict lappend bank_starts $unit $pin
    }
  }

  foreach pin [concat [all_registers -data_pins] [get_pins -quiet -of_objects \
      [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "direction == input"]] {
    set name [get_full_name $pin]
    set unit [owner $name]
    if {$unit eq "" || [lindex [split $name /] end] in [concat $ignored_inputs CLK]} {
      continue
    }
    if {$unit eq "crossbar"} {
      lappend crossbar_ends $pin
    } elseif {[is_sram $pin]} {
      dict lappend sram_ends $unit $pin
    } else {
      dict lappend bank_ends $unit $pin
    }
  }

  set banks [lsort -integer [dict keys $banks]]
  if {[llength $banks] != 8} {
    error "found [llength $banks] banks with an SRAM, not 8"
  }
  foreach bank $banks {
    foreach group {bank_starts sram_starts bank_ends sram_ends} {
      if {![dict exists [set $group] $bank]} {
        error "bank $bank has no [string map {_ { }} $group]"
      }
    }
  }
  if {[llength $crossbar_starts] == 0 || [llength $crossbar_ends] == 0} {
    error "no crossbar registers found under $crossbar_prefix"
  }

  # WORST PATHS
  proc worst {side arguments} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
    set result {}
    foreach end $ends {
      set slack [get_property $end slack]
      if {$result eq "" || $slack < [lindex $result 0]} {
        set result [list $slack [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]]]
      }
    }
    return $result
  }

  # STAGES OF EACH BANK
  set stages {request bank sram_in sram_read return}
  set format "%-5s %-10s %8s %8s"
  row "bank_slack $mode $corner ($corner_name), slack in ns"
  row ""
  row [format $format bank stage setup hold]
  set negative {}
  set missing {}
  foreach bank $banks {
    set queries [dict create \
      request   [list -from $crossbar_starts -to [dict get $bank_ends $bank]] \
      bank      [list -from [dict get $bank_starts $bank] -to [dict get $bank_ends $bank]] \
      sram_in   [list -to [dict get $sram_ends $bank]] \
      sram_read [list -from [dict get $sram_starts $bank]] \
      return    [list -from [dict get $bank_starts $bank] -to $crossbar_ends]]
    foreach stage $stages {
      set cells {}
      foreach {side word} {max setup min hold} {
        set found [worst $side [dict get $queries $stage]]
        if {$found eq ""} {
          lappend missing "$bank $stage $word"
          lappend cells -
          continue
        }
        lassign $found slack start end
        lappend cells [ns $slack]
        if {$slack < 0} {
          lappend negative [list $slack $bank $stage $word $start $end]
        }
      }
      row [format $format $bank $stage {*}$cells]
    }
  }

  # NEGATIVE SLACK
  if {[llength $negative]} {
    row ""
    row [format "%-5s %-10s %-5s %8s  %s" bank stage check slack path]
    foreach item [lsort -real -index 0 $negative] {
      lassign $item slack bank stage word start end
      row [format "%-5s %-10s %-5s %8s  %s -> %s" $bank $stage $word [ns $slack] $start $end]
    }
  }

  # ALL CORNERS
  # The corner tables in the output folder are joined into one, so that a missing corner
  # shows as a dash.
  set joined {}
  foreach other {slow typ fast} {
    set file [file join $::env(CHECK_OUT) $mode.$other.txt]
    set lines [expr {$other eq $corner ? $table : [list]}]
    if {$other ne $corner && [file readable $file]} {
      set stream [open $file]
      set lines [split [read $stream] \n]
      close $stream
    }
    foreach line $lines {
      if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> bank stage setup hold]} {
        dict set joined "$bank $stage" $other [list $setup $hold]
      }
    }
  }
  set joined_format "%-5s %-10s %10s %10s %10s %10s %10s %10s"
  set stream [open [file join $::env(CHECK_OUT) $mode.txt] w]
  puts $stream "bank_slack $mode, slack in ns"
  puts $stream ""
  puts $stream [format $joined_format bank stage setup_slow setup_typ setup_fast hold_slow hold_typ hold_fast]
  dict for {key by_corner} $joined {
    set setups {}
    set holds {}
    foreach other {slow typ fast} {
      lassign [expr {[dict exists $by_corner $other] ? [dict get $by_corner $other] : {- -}}] setup hold
      lappend setups $setup
      lappend holds $hold
    }
    puts $stream [format $joined_format {*}$key {*}$setups {*}$holds]
  }
  close $stream
} message]} {
  finish FAIL "cannot run: $message"
}

if {[llength $missing]} {
  finish FAIL "no path found for [join $missing {, }]"
}
if {[llength $negative]} {
  lassign [lindex [lsort -real -index 0 $negative] 0] slack bank stage word
  finish FAIL "[llength $negative] negative bank slacks, worst [ns $slack] ns ($word, bank $bank, $stage)"
}
finish PASS "every bank stage has positive setup and hold slack"
