set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set chain_count 8
set enable_group 24

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [inst_center [$iterm getInst]]
}

proc new_cell {block db master name x y} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Functional clock of a net: back through buffers, inverters and clock gates to a clock mux
# output or a pad.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# SCAN PORTS
set scan_enable [[[$scan_block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]
set scan_inputs {}
foreach lane {0 1} {
  foreach bit {0 1 2 3} {
    lappend scan_inputs [[$scan_block findInst u_pad_lane${lane}_data_${bit}.u_cell] findITerm p2c]
  }
}
set scan_lane_inputs {}
foreach lane {0 1} {
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend scan_lane_inputs [[$scan_block findInst u_pad_lane${lane}_data_${bit}.u_cell] findITerm p2c]
  }
}
set scan_outputs {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend scan_outputs [[$scan_block findInst u_pad_depth_data_${bit}.u_cell] findITerm c2p]
}

# FLOPS
# A falling-edge flop is a rising one behind an inverter on its clock. A synchronizer's first
# stage is always followed by the flop that its output feeds, and a chain never ends on it.
set scan_flops {}
set falling {}
set second_stage {}
set domain {}
set clock_nets {}
foreach inst [$scan_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $clock_nets $clock_name]} {
    set inverted ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        set inverted [[[$iterm getInst] findITerm A] getNet]
      }
    }
    dict set clock_nets $clock_name [list [clock_root $clock_net] $inverted]
  }
  lassign [dict get $clock_nets $clock_name] root inverted
  dict set domain [$inst getName] $root
  if {$inverted ne ""} {
    dict set falling [$inst getName] $inverted
  }
  if {[regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
      utl::error FLW 61 "First stage [$inst getName] feeds more than one D pin."
    }
    dict set second_stage [$inst getName] [$load getInst]
  }
}
set second_names {}
foreach {name follower} $second_stage {
  lappend second_names [$follower getName]
}

# Units of one flop, or of a first and second stage, at the first flop's place
set units {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {$name in $second_names} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lappend units [list {*}[inst_center $inst] $members [dict get $domain $name]]
}
set flop_count [llength $scan_flops]
set spare_flops [llength [lsearch -all -glob [lmap inst $scan_flops {$inst getName}] spare_*]]
puts "Scan flops $flop_count, spare $spare_flops, falling-edge [dict size $falling], synchronizer first stages [dict size $second_stage]"

# A scan input belongs to the lane clock of the capture flops on its pad
set input_domain {}
foreach input $scan_inputs {
  set root ""
  foreach iterm [[$input getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $domain [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set root [dict get $domain [$inst getName]]
    }
  }
  lappend input_domain $root
}

# STRIPES
# Eight stripes of equal flop count from south to north. The chain whose scan input lies
# lowest takes the lowest stripe, which keeps lane 1 chains in the south half and lane 0 chains
# in the north half.
set units [lsort -integer -index 1 $units]
set stripes {}
set stripe {}
set counted 0
set stripe_index 0
foreach unit $units {
  set target [expr {($stripe_index + 1) * $flop_count / $chain_count}]
  set size [llength [lindex $unit 2]]
  if {$stripe_index < $chain_count - 1 && $counted + $size / 2.0 > $target} {
    lappend stripes $stripe
    set stripe {}
    incr stripe_index
  }
  lappend stripe $unit
  incr counted $size
}
lappend stripes $stripe

set input_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend input_order [list $chain {*}[pin_center [lindex $scan_inputs $chain]]]
}
set input_order [lsort -integer -index 2 $input_order]

# ORDER
# Greedy nearest neighbour, one functional clock at a time. A chain starts with the clock of
# its scan input and then moves to the clock whose nearest flop is closest.
set chain_units {}
foreach stripe $stripes entry $input_order {
  lassign $entry chain x y
  set groups {}
  foreach unit $stripe {
    dict lappend groups [lindex $unit 3] $unit
  }
  set current [lindex $input_domain $chain]
  set order {}
  while {[dict size $groups]} {
    if {![dict exists $groups $current]} {
      set best_distance -1
      foreach {root members} $groups {
        foreach unit $members {
          set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set current $root
            set best_distance $distance
          }
        }
      }
    }
    set left [dict get $groups $current]
    set groups [dict remove $groups $current]
    set left_x {}
    set left_y {}
    foreach unit $left {
      lappend left_x [lindex $unit 0]
      lappend left_y [lindex $unit 1]
    }
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach unit_x $left_x unit_y $left_y {
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend order [lindex $left $best]
      set x [lindex $left_x $best]
      set y [lindex $left_y $best]
      set left [lreplace $left $best $best]
      set left_x [lreplace $left_x $best $best]
      set left_y [lreplace $left_y $best $best]
    }
  }

  # A falling-edge flop would change the scan output at the tester strobe, so it never ends
  # a chain.
  while {[dict exists $falling [[lindex $order end 2 end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  dict set chain_units $chain $order
}

# CHAIN HEADS
# Each chain starts at the falling-edge capture flop of its own scan input pad. The tester
# drives scan-in after the rising edge, and a falling-edge flop samples it half a period later,
# so the 4 ns of clock insertion behind the lane clock mux needs no hold delay on the input.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head ""
  foreach iterm [[[lindex $scan_inputs $chain] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm getMTerm] eq [[[$iterm getInst] getMaster] findMTerm D] && [dict exists $falling $name]} {
      set head $name
    }
  }
  if {$head eq ""} {
    utl::error FLW 63 "No falling-edge capture flop on scan input [[[lindex $scan_inputs $chain] getInst] getName]."
  }
  foreach {owner order} $chain_units {
    set index 0
    foreach unit $order {
      if {[[lindex $unit 2 0] getName] eq $head} {
        dict set chain_units $owner [lreplace $order $index $index]
        set head_unit $unit
      }
      incr index
    }
  }
  dict set chain_units $chain [linsert [dict get $chain_units $chain] 0 $head_unit]
}

# STITCHING
# A link between two functional clocks passes an AND gate with scan_en. Case analysis in the
# functional mode then removes it, and no timing exception is needed.
# A falling-edge flop after a rising one sits behind a lockup latch that is open while the
# clock is low. It takes the bit that its predecessor held before the rising edge.
set tie_high [lindex $::env(TIE_HI) 0]
set lockup_count 0
set crossing_count 0
set report [open [file join $build 4_place.scan.txt] w]
puts $report [format "%-5s  %-25s  %-25s  %6s  %6s  %7s  %9s  %9s  %-60s  %s" chain input output flops cycles lockups crossings wire_um first last]
set order_file [open [file join $build 4_place.scan_order.txt] w]
set chain_members {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [lindex $scan_inputs $chain]
  set previous_net [$input getNet]
  set previous_domain [lindex $input_domain $chain]
  set previous_falling 1
  lassign [pin_center $input] last_x last_y
  set wire 0
  set length 0
  set lockups 0
  set crossings 0
  set members {}
  foreach unit [dict get $chain_units $chain] {
    lappend members {*}[lindex $unit 2]
  }
  dict set chain_members $chain $members

  foreach inst $members {
    set name [$inst getName]
    set location [$inst getLocation]
    lassign [inst_center $inst] x y

    if {[dict get $domain $name] ne $previous_domain} {
      set gate [new_cell $scan_block $scan_db sg13g2_and2_1 u_scan_crossing_$crossing_count {*}$location]
      set gate_net [odb::dbNet_create $scan_block scan_crossing_$crossing_count]
      [$gate findITerm A] connect $previous_net
      [$gate findITerm B] connect $scan_enable
      [$gate findITerm X] connect $gate_net
      puts $order_file "$chain crossing u_scan_crossing_$crossing_count"
      set previous_net $gate_net
      incr crossing_count
      incr crossings
    }

    set is_falling [dict exists $falling $name]
    if {$is_falling && !$previous_falling} {
      set latch [new_cell $scan_block $scan_db sg13g2_dllrq_1 u_scan_lockup_$lockup_count {*}$location]
      set tie [new_cell $scan_block $scan_db $tie_high u_scan_lockup_tie_$lockup_count {*}$location]
      set high_net [odb::dbNet_create $scan_block scan_lockup_high_$lockup_count]
      set latch_net [odb::dbNet_create $scan_block scan_lockup_$lockup_count]
      [$tie findITerm [lindex $::env(TIE_HI) 1]] connect $high_net
      [$latch findITerm RESET_B] connect $high_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [dict get $falling $name]
      [$latch findITerm Q] connect $latch_net
      puts $order_file "$chain lockup u_scan_lockup_$lockup_count"
      set previous_net $latch_net
      incr lockup_count
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    puts $order_file "$chain flop $name"
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $scan_block scan_q_$name]
    }
    set previous_net [$output getNet]
    set previous_domain [dict get $domain $name]
    set previous_falling $is_falling
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    incr length
  }

  # Depth pad mux, selected by scan_en
  set output [lindex $scan_outputs $chain]
  set functional_net [$output getNet]
  set pad_net [odb::dbNet_create $scan_block scan_out_$chain]
  lassign [pin_center $output] pad_x pad_y
  set driver_location ""
  foreach iterm [$functional_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_location [[$iterm getInst] getLocation]
    }
  }
  set mux [new_cell $scan_block $scan_db sg13g2_mux2_1 u_scan_mux_$chain {*}$driver_location]
  $output disconnect
  $output connect $pad_net
  [$mux findITerm A0] connect $functional_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $scan_enable
  [$mux findITerm X] connect $pad_net
  set wire [expr {$wire + abs($pad_x - $last_x) + abs($pad_y - $last_y)}]

  set first [lindex $members 0]
  set last [lindex $members end]
  # The falling-edge head samples scan-in half a period after the tester drives it, so it
  # adds no shift cycle.
  puts $report [format "%-5d  %-25s  %-25s  %6d  %6d  %7d  %9d  %9.0f  %-60s  %s" $chain \
    [[$input getInst] getName] [[$output getInst] getName] $length [expr {$length - 1}] $lockups $crossings \
    [ord::dbu_to_microns $wire] [$first getName] [$last getName]]
}
close $order_file
close $report

# SHIFT ISOLATION
# The rising-edge lane capture flops take their D pins straight from the lane pads. In shift
# the tester changes those pins at the clock edge, while the clock reaches the flops about
# 4 ns later through the lane clock mux, so their hold checks would need that much delay on
# each input, which the lane setup budget cannot give. A NOR gate holds each D pin low while
# scan_en is high, and case analysis then removes the checks.
set isolation_count 0
foreach input $scan_lane_inputs {
  set pad_net [$input getNet]
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm D] || [dict exists $falling [$inst getName]]} {
      continue
    }
    set gate [new_cell $scan_block $scan_db sg13g2_nor2b_1 u_scan_isolation_$isolation_count {*}[$inst getLocation]]
    set gate_net [odb::dbNet_create $scan_block scan_isolation_$isolation_count]
    $iterm disconnect
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B_N] connect $pad_net
    [$gate findITerm Y] connect $gate_net
    $iterm connect $gate_net
    incr isolation_count
  }
}

# SCAN ENABLE
# One buffer per chain from the pad, and below it one per 24 flops along the chain. Left on
# the pad net, the 11,000 SCE pins give the SRAM enable paths a slew of 35 ns at placement.
set buffer_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $chain_members $chain]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set root [new_cell $scan_block $scan_db sg13g2_buf_8 u_scan_enable_$chain [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set root_net [odb::dbNet_create $scan_block scan_enable_$chain]
  [$root findITerm A] connect $scan_enable
  [$root findITerm X] connect $root_net

  for {set group_start 0} {$group_start < $count} {incr group_start $enable_group} {
    set group [lrange $members $group_start [expr {$group_start + $enable_group - 1}]]
    set leaf [new_cell $scan_block $scan_db sg13g2_buf_2 u_scan_enable_${chain}_$buffer_count {*}[[lindex $group 0] getLocation]]
    set leaf_net [odb::dbNet_create $scan_block scan_enable_${chain}_$buffer_count]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    foreach inst $group {
      [$inst findITerm SCE] connect $leaf_net
    }
    incr buffer_count
  }
}

# CHECKS
set open_pins 0
foreach inst $scan_flops {
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 62 "$open_pins scan pins left unconnected."
}
puts "Scan chains $chain_count, lockup latches $lockup_count, clock crossings $crossing_count, shift isolation gates $isolation_count, scan_en buffers [expr {$buffer_count + $chain_count}]"
