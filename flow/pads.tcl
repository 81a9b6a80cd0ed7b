# IO ROWS
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $pad_offset

# A signal pad is found through its port, a supply pad through its instance name.
proc find_pad {block name} {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[string match "$name.*" [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  utl::error FLW 10 "No pad for $name."
}

# SIGNAL AND SUPPLY PADS
set row_start $ring_depth
set row_length(north) [expr {$die_width - 2 * $ring_depth}]
set row_length(south) $row_length(north)
set row_length(east) [expr {$die_height - 2 * $ring_depth}]
set row_length(west) $row_length(east)

foreach side {north east south west} {
  set row IO_[string toupper $side]
  set length $row_length($side)
  set previous_end $row_start
  foreach group $pad_groups($side) {
    lassign $group anchor names
    switch $anchor {
      row_centre    { set centre [expr {$row_start + $length / 2}] }
      top_gap       { set centre $top_gap_x }
      state_channel { set centre $state_channel_y }
      default       { set centre [expr {$row_start + $anchor * $length}] }
    }
    set group_length [expr {[llength $names] * $pad_width + [group_spacers $names] * $spacer_width}]
    set position [expr {$row_start + 2 * round(($centre - $group_length / 2 - $row_start) / 2)}]
    if {$position < $previous_end || $position + $group_length > $row_start + $length} {
      utl::error FLW 11 "Pad group at $anchor does not fit the $side row."
    }

    set left ""
    foreach name $names {
      if {$left ne "" && ([string match u_pad_* $left] || [string match u_pad_* $name])} {
        set position [expr {$position + $spacer_width}]
      }
      place_pad -row $row -location $position [[find_pad $block $name] getName]
      set position [expr {$position + $pad_width}]
      set left $name
    }
    set previous_end $position
  }
}

# CORNERS AND FILL
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(PAD_FILLERS)
}
connect_by_abutment

# BOND PADS
# Each bond pad is centred on its pad, just outside it.
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]] $pads
remove_io_rows
