source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pad_order.tcl]

# NETLIST
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_verilog [file join $build 1_synth.v]
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]

# KIT SIZES
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set pad_width [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set pad_depth [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set bondpad_size [ord::dbu_to_microns [[$db findMaster bondpad_70x70] getHeight]]
set spacer_master [$db findMaster $::env(PAD_SPACER)]
set spacer_width [ord::dbu_to_microns [$spacer_master getWidth]]
set sram [$db findMaster $::env(SRAM_NAME)]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# DIE HEIGHT
# The west row holds 30 pads of 80 um and a 2 um spacer beside each supply pad (2,408 um). It
# starts behind the 180 um corner cell, which lies inside the 70 um bond pad and the 70 um seal
# ring, so the die is 2 x 320 + 2,408 = 3,048 um high.
set west_names [lindex $pad_groups(west) 0 1]
set west_row [expr {[llength $west_names] * $pad_width + [group_spacers $west_names] * $spacer_width}]
set pad_offset [expr {$::env(SEAL_RING_WIDTH) + $bondpad_size}]
set ring_depth [expr {$pad_offset + $pad_depth}]
set die_height [expr {2 * $ring_depth + $west_row}]

# CORE HEIGHT
# The core ring (offset, two rings and their gap) and a clearance to the pads sit between the
# pad row and the core, 4 + 2 x 10 + 4 + 7 = 35 um. The core holds whole rows.
set core_margin [expr {$::env(CORE_RING_OFFSET) + 2 * $::env(CORE_RING_WIDTH) + $::env(CORE_RING_SPACING) + $::env(RING_TO_PAD)}]
set core_space [expr {$die_height - 2 * ($ring_depth + $core_margin)}]
set core_rows [expr {int(floor($core_space / $row_height))}]
set core_height [expr {$core_rows * $row_height}]

# CELL AREA
# Scan replaces every flop by its scan twin after this stage, so its area is added now.
set cell_area 0.0
set scan_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr sram_count
  } elseif {[$master isCore]} {
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} twin_name]} {
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        utl::error FLW 1 "No scan twin $twin_name for [$master getName]."
      }
      set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
    }
  }
}
set sram_area [expr {$sram_count * $sram_width * $sram_height}]

# CORE WIDTH
# Cells of the scan netlist and SRAMs fill CORE_UTILIZATION of the core, in whole sites.
set core_width_needed [expr {($cell_area + $scan_area + $sram_area) / ($::env(CORE_UTILIZATION) * $core_height)}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width_needed $::env(CORE_WIDTH)
}
set core_width [expr {$site_width * ceil($core_width_needed / $site_width)}]

# DIE WIDTH
# Pads sit on a 2 um grid so that every gap takes the kit's fillers.
set die_width [expr {2.0 * ceil(($core_width + 2 * ($ring_depth + $core_margin)) / 2.0)}]

# The core origin lies on the site and row grid, as the rows will.
set core_x0 [expr {$site_width * round(($die_width - $core_width) / 2 / $site_width)}]
set core_y0 [expr {$row_height * round(($die_height - $core_height) / 2 / $row_height)}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "Cells %.0f um2, scan adds %.0f um2, %d SRAMs %.0f um2" $cell_area $scan_area $sram_count $sram_area]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height $core_width $core_height $core_x0 $core_y0]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Vertical tracks on the 0.48 um site pitch and horizontal ones on 0.42 um (nine to a row)
# keep cell pins on tracks. The top metals keep the kit's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the supply connections, because scan_replace
# crashes on cells whose supply pins are already on a net. Chains are stitched after global
# placement.
scan_replace

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# MACROS AND PADS
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pads.tcl]

# ROWS
# Rows end a halo short of every SRAM, which keeps cells off its edges and pins.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# TIE CELLS
# Synthesis leaves one tie cell for all constants. Each load gets its own here, so that global
# placement puts it beside its load, and the place stage then shares them by location.
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]]
global_connect

write_db [file join $build 2_floorplan.odb]
