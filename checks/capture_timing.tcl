set check capture_timing
source [file join [file dirname [info script]] corner_session.tcl]

if {[catch {

  # PATH ENDS
  # In capture every scan flop takes its functional input, so checks at the scan data and
  # enable pins are left out here. Those paths belong to shift, which sign-off times.
  set scan_inputs {SCD SCE}
  set results {}
  set left_out 0
  set left_out_worst ""
  set worst_ends {max {} min {}}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set slack [get_property $end slack]
      if {[lindex [split $pin /] end] in $scan_inputs} {
        incr left_out
        if {$left_out_worst eq "" || $slack < $left_out_worst} {
          set left_out_worst $slack
        }
        continue
      }
      set role [$end check_role]
      foreach kind {recovery removal setup hold} {
        if {[string match *$kind* $role]} {
          set role $kind
          break
        }
      }

      # Path groups as the timer forms them by default
      if {$role in {recovery removal}} {
        set group asynchronous
      } elseif {[$end is_gated_clock]} {
        set group "gated clock"
      } elseif {[$end is_path_delay]} {
        set group "path delay"
      } else {
        set group [get_full_name [$end target_clk]]
      }
      set key [list $group $role]
      if {![dict exists $results $key]} {
        dict set results $key [dict create worst $slack total 0.0 failing 0 count 0]
      }
      dict with results $key {
        set worst [expr {min($worst, $slack)}]
        incr count
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      dict lappend worst_ends $side [list $slack $pin]
    }
  }
  if {[dict size $results] == 0} {
    error "no timing checks found"
  }
  foreach needed {setup hold recovery removal} {
    if {[llength [dict filter $results script {key value} {expr {[lindex $key 1] eq $needed}}]] == 0} {
      error "no $needed checks found"
    }
  }

  # TABLE
  set period [get_property [get_clocks clk_core] period]
  row "capture_timing $mode $corner ($corner_name), clk_core period [ns $period] ns, slack in ns"
  row ""
  set format "%-14s %-9s %8s %10s %8s %9s"
  row [format $format group check wns tns failing endpoints]
  set failing_total 0
  set worst_key ""
  foreach key [lsort [dict keys $results]] {
    dict with results $key {
      row [format $format {*}$key [ns $worst] [ns $total] $failing $count]
      incr failing_total $failing
    }
    if {$worst_key eq "" || [dict get $results $key worst] < [dict get $results $worst_key worst]} {
      set worst_key $key
    }
  }
  if {$left_out} {
    row ""
    row "left out: $left_out setup and hold checks at scan data pins, worst [ns $left_out_worst] ns"
  }

  # WORST PATHS
  # A path end found by one search is freed by the next, so the report searches again for the
  # endpoints of the worst 20.
  set report [file join $::env(CHECK_OUT) $mode.$corner.paths.txt]
  file delete $report
  foreach side {max min} {
    set sorted [lsort -real -index 0 [dict get $worst_ends $side]]
    set pins {}
    foreach item [lrange $sorted 0 19] {
      set name [lindex $item 1]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set pin [get_ports [string map {[ \\[ ] \\]} $name]]
      }
      lappend pins $pin
    }
    report_checks -path_delay $side -to $pins -group_path_count 20 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  }
  row ""
  row "worst 20 setup and recovery paths and worst 20 hold and removal paths in $report"
} message]} {
  finish FAIL "cannot run: $message"
}

if {$failing_total} {
  lassign $worst_key group role
  finish FAIL "$failing_total failing endpoints over all checks, worst [ns [dict get $results $worst_key worst]] ns ($role, $group)"
}
finish PASS "no negative setup, hold, recovery or removal slack"
