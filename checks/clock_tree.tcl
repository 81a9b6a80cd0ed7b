set check clock_tree
source [file join [file dirname [info script]] corner_session.tcl]

if {[catch {

  # LIMITS
  # The clock-pin slew limit of 150 ps holds at every pin of the trees at every corner, with
  # each pin's Liberty max_transition. The one exception is at the slow corner, on the output
  # nets of the four clock pads: the kit's sg13g2_IOPadIn gives a fall transition of 208 ps
  # there at its least tabulated load (24 fF), and about 167 ps extrapolated to no load. Their
  # pins are held at slow to 208 ps, so a pad net must stay within the table's first load,
  # and are listed in a row of their own.
  set slew_limit_ps 150.0
  if {[info exists ::env(CHECK_SLEW_LIMIT)]} {
    set slew_limit_ps $::env(CHECK_SLEW_LIMIT)
  }
  set pad_limit_ps 208.0
  set pad_exempt [expr {$corner eq "slow"}]
  set clock_pads {u_pad_clk_core.u_cell u_pad_lane0_clk.u_cell u_pad_lane1_clk.u_cell u_pad_ring_clk.u_cell}

  # TIMER SLEWS
  # The timer's own slew check gives the slew and the Liberty limit of every pin on a net.
  set slews {}
  set limits {}

  proc read_slews {net} {
    set_cmd_units -time ps
    sta::redirect_string_begin
    sta::report_slew_checks $net 100000 0 0 [sta::scenes] max
    set report [sta::redirect_string_end]
    set_cmd_units -time ns
    set found 0
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line \
             -> name limit slew slack]} {
        dict set ::slews $name $slew
        dict set ::limits $name $limit
        incr found
      }
    }
    return $found
  }

  # CLOCK NETWORK PINS
  # Port nets are left out, because their slew is set by the board and the pad. So are antenna
  # diodes, which are no part of the tree.
  set network_pins {}
  set pad_pins {}
  set pads_found {}
  foreach db_net [sta::find_all_clk_nets] {
    if {[llength [$db_net getBTerms]]} {
      continue
    }
    set found [read_slews [sta::find_net [$db_net getName]]]
    if {$found != [llength [$db_net getITerms]]} {
      error "slew report of [$db_net getName] lists $found of [llength [$db_net getITerms]] pins"
    }
    set pad_net 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
        set pad_net 1
        lappend pads_found [[$iterm getInst] getName]
      }
    }
    foreach iterm [$db_net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set name [get_full_name $pin]
      if {![dict exists $slews $name]} {
        error "slew report of [$db_net getName] leaves out $name"
      }
      if {$pad_net} {
        dict set pad_pins $name 1
      }
      foreach clock [get_property $pin clocks] {
        dict lappend network_pins [get_full_name $clock] $name
      }
    }
  }

  # SINKS
  # A falling-edge flop or a latch sees the rising source edge as a fall at its pin, so the
  # earlier of the two arrivals is its insertion delay.
  set register_arrivals {}
  set sram_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    foreach clock [get_property $pin clocks] {
      if {[$master isBlock]} {
        dict lappend sram_arrivals [get_full_name $clock] [list $arrival $name]
      } else {
        dict lappend register_arrivals [get_full_name $clock] [list $arrival $name]
      }
    }
  }

  proc worst_slew {names} {
    set worst_name ""
    set worst -1.0
    foreach name $names {
      set slew [dict get $::slews $name]
      if {$slew > $worst} {
        set worst $slew
        set worst_name $name
      }
    }
    return [list $worst_name $worst]
  }

  foreach pad [lsort -unique $pads_found] {
    if {$pad ni $clock_pads} {
      error "clock net driven by $pad, which is not a clock pad"
    }
  }

  proc limit_of {name} {
    if {$::pad_exempt && [dict exists $::pad_pins $name]} {
      return [expr {min([dict get $::limits $name], $::pad_limit_ps)}]
    }
    return [expr {min([dict get $::limits $name], $::slew_limit_ps)}]
  }

  proc over_limit {names} {
    set over {}
    foreach name $names {
      if {[dict get $::slews $name] > [limit_of $name]} {
        lappend over $name
      }
    }
    return $over
  }

  proc insertion {arrivals} {
    set values [lsort -real [lmap item $arrivals {lindex $item 0}]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    return [list $earliest [expr {$sum / [llength $values]}] $latest [expr {$latest - $earliest}]]
  }

  # TABLE
  row "clock_tree $mode $corner ($corner_name), slews in ps, arrivals in ns"
  if {$pad_exempt} {
    row "limit $slew_limit_ps ps at every clock network pin, $pad_limit_ps ps on the clock pads' output nets, and each pin's Liberty max_transition"
  } else {
    row "limit $slew_limit_ps ps at every clock network pin, and each pin's Liberty max_transition"
  }
  row ""
  set format "%-16s %6s %6s %7s %7s %8s %8s %8s %7s  %s"
  row [format $format clock pins sinks slew limit ins_min ins_mean ins_max skew worst_pin]
  set over {}
  set faults {}
  foreach clock [all_clocks] {
    set label [get_full_name $clock]
    if {[$clock is_generated]} {
      continue
    }
    if {![dict exists $network_pins $label]} {
      lappend faults "$label has no clock network pins"
      continue
    }
    if {![dict exists $register_arrivals $label]} {
      lappend faults "$label reaches no register"
      continue
    }
    set names [dict get $network_pins $label]
    lassign [worst_slew $names] worst_name worst
    lassign [insertion [dict get $register_arrivals $label]] earliest mean latest skew
    row [format $format $label [llength $names] [llength [dict get $register_arrivals $label]] \
      [format %.1f $worst] [format %.1f [limit_of $worst_name]] \
      [ns $earliest] [ns $mean] [ns $latest] [ns $skew] $worst_name]
    lappend over {*}[over_limit $names]

    if {[dict exists $sram_arrivals $label]} {
      set sram_pins [lmap item [dict get $sram_arrivals $label] {lindex $item 1}]
      lassign [worst_slew $sram_pins] worst_name worst
      lassign [insertion [dict get $sram_arrivals $label]] earliest mean latest skew
      row [format $format "$label SRAM" [llength $sram_pins] [llength $sram_pins] [format %.1f $worst] \
        [format %.1f [limit_of $worst_name]] [ns $earliest] [ns $mean] [ns $latest] [ns $skew] $worst_name]
    }
  }

  # PAD OUTPUT NETS
  # Where the limit does not hold on them, their worst pin is given with the count over it.
  if {$pad_exempt} {
    set names [lsort [dict keys $pad_pins]]
    if {[llength $names] == 0} {
      lappend faults "no clock pad output nets found"
    } else {
      lassign [worst_slew $names] worst_name worst
      set count [llength [lmap name $names {expr {[dict get $slews $name] > $slew_limit_ps ? $name : [continue]}}]]
      row [format $format "pad outputs" [llength $names] - [format %.1f $worst] \
        [format %.1f [limit_of $worst_name]] - - - - $worst_name]
      row "pad outputs: $count of [llength $names] pins over $slew_limit_ps ps, held to $pad_limit_ps ps at this corner"
    }
  }

  # FORWARDED CLOCKS
  # A generated clock on an output port has no sinks on the chip. Its launch path, from the
  # register output to the pad input, carries no clock pin and runs beside the data it
  # is forwarded with, so it is held to the Liberty limits at every corner.
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      continue
    }
    set label [get_full_name $clock]
    set names {}
    foreach source [$clock sources] {
      foreach pin [get_fanin -to $source -flat] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] || [sta::pin_sim_logic_value $pin] in {0 1}} {
          continue
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [[sta::sta_to_db_net $net] getBTerms]]} {
          continue
        }
        read_slews $net
        if {![dict exists $slews $name]} {
          error "no slew found for $name"
        }
        lappend names $name
      }
    }
    if {[llength $names] == 0} {
      lappend faults "$label has no launch path"
      continue
    }
    lassign [worst_slew $names] worst_name worst
    row [format $format "$label launch" [llength $names] - [format %.1f $worst] \
      [format %.1f [dict get $limits $worst_name]] - - - - $worst_name]
    foreach name $names {
      if {[dict get $slews $name] > [dict get $limits $name]} {
        lappend over $name
      }
    }
  }

  # PINS OVER THE LIMIT
  if {[llength $over]} {
    row ""
    row [format "%-8s %8s  %s" slew limit pin]
    set sorted {}
    foreach name [lsort -unique $over] {
      lappend sorted [list [dict get $slews $name] $name]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $sorted] 0 49] {
      lassign $item slew name
      set limit [limit_of $name]
      row [format "%-8.1f %8.1f  %s" $slew $limit $name]
    }
  }
} message]} {
  finish FAIL "cannot run: $message"
}

if {[llength $faults]} {
  finish FAIL "[join $faults {, }]"
}
if {[llength $over]} {
  finish FAIL "[llength [lsort -unique $over]] clock pins over their slew limit"
}
if {$pad_exempt} {
  finish PASS "every clock pin within its slew limit, $pad_limit_ps ps on the clock pads' output nets"
}
finish PASS "every clock pin within its slew limit"
