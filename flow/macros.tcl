# SLOTS
# An unrotated SRAM (R0) has its pins on the south edge and MX has them on the north. The top
# and bottom rows face inward. Between them the east column holds three back-to-back pairs,
# upper MX and lower R0, which leaves four pin channels (A to D from the top), each shared by
# two facing SRAMs and open to the west. Every SRAM lies on the site and row grid, so one on
# the east or top edge is flush with it to within a site (0.32 um) or a row (1.44 um).
set column_x [expr {$core_x0 + $site_width * floor(($core_x1 - $core_x0 - $sram_width) / $site_width)}]
set top_y [expr {$core_y0 + $row_height * floor(($core_y1 - $core_y0 - $sram_height) / $row_height)}]
# Each SRAM's N-well reaches its edge, and two wells of different nets must stand 1.8 um
# apart (NW.b1). A pair one whole row apart left 1.44 um, so the step takes that gap too.
set well_spacing 1.8
set pair_step [expr {$row_height * ceil(($sram_height + $well_spacing) / $row_height)}]
set pair_height [expr {$pair_step + $sram_height}]
set channel [expr {($top_y - ($core_y0 + $sram_height) - 3 * $pair_height) / 4}]

dict set slots top_left     [list $core_x0 $top_y R0]
dict set slots top_right    [list $column_x $top_y R0]
dict set slots bottom_left  [list $core_x0 $core_y0 MX]
dict set slots bottom_right [list $column_x $core_y0 MX]
foreach pair {1 2 3} {
  set lower [expr {$top_y - $pair * ($channel + $pair_height)}]
  set lower [expr {$core_y0 + $row_height * round(($lower - $core_y0) / $row_height)}]
  dict set slots column_${pair}_lower [list $column_x $lower R0]
  dict set slots column_${pair}_upper [list $column_x [expr {$lower + $pair_step}] MX]
}

# Each channel lies between the SRAM below it, pins north, and the SRAM above it, pins south.
set channel_slots {A {column_1_upper top_right} B {column_2_upper column_1_lower} C {column_3_upper column_2_lower} D {bottom_right column_3_lower}}
dict for {name pair} $channel_slots {
  lassign $pair below above
  set bottom [expr {[lindex [dict get $slots $below] 1] + $sram_height}]
  set top [lindex [dict get $slots $above] 1]
  dict set channels $name [list $bottom $top]
}

# STATE CHANNEL
# The state pair faces the channel nearest the die centre. Channels B and C are equally near
# by symmetry, so the upper one wins a tie.
set die_centre_y [expr {$die_height / 2}]
set state_channel ""
foreach name {A B C D} {
  lassign [dict get $channels $name] bottom top
  set distance [expr {abs(($bottom + $top) / 2 - $die_centre_y)}]
  if {$state_channel eq "" || $distance < $best_distance - $row_height} {
    set state_channel $name
    set best_distance $distance
  }
}
if {$state_channel ne "B"} {
  utl::error FLW 2 "Channel $state_channel is nearest the die centre, the bank slots below expect B."
}
lassign [dict get $channels B] bottom top
set state_channel_y [expr {($bottom + $top) / 2}]
set top_gap_x [expr {($core_x0 + $sram_width + $column_x) / 2}]

# BANK SLOTS
# Engine e reads the banks b with b mod E = e, so banks b and b+4 share an engine for E = 2 and
# E = 4. Each such pair sits at mirror positions about the centre line (or across channel C),
# so an engine's banks are equally far from the crossbar centre and its reads see one wire
# length in every cycle.
set bank_slots {top_left top_right column_1_upper column_2_lower bottom_left bottom_right column_3_lower column_3_upper}
set state_slots {column_1_lower column_2_upper}

# PLACEMENT
# Bank and state macros are told apart by their instance paths, with the index that follows.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_xbar\.\D*(\d+)} $name -> index]} {
    set slot [lindex $bank_slots $index]
  } elseif {[regexp {u_state_port\.\D*(\d+)} $name -> index]} {
    set slot [lindex $state_slots $index]
  } else {
    utl::error FLW 3 "SRAM $name is neither a bank nor a state macro."
  }
  if {$slot eq "" || [info exists used($slot)]} {
    utl::error FLW 4 "SRAM $name has no free slot."
  }
  set used($slot) $name
  lassign [dict get $slots $slot] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-16s %-8s (%8.2f, %8.2f) %s" $slot $orientation $x $y $name]
  incr placed
}
puts [format "Channels A to D %.2f um, state channel %s at y %.2f" $channel $state_channel $state_channel_y]
