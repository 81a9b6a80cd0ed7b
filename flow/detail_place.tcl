source [file join [file dirname [info script]] common.tcl]
read_db [file join $build 5_repair.odb]
setup_timing

# LEGALIZATION
# Port registers were fixed through placement and repair, and repair may have upsized one in
# place. They are released so the legalizer can shift them by a few sites.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# SUPPLIES
# Every cell now sits on a row, so each one's supply pins must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set stage 6_detail
source [file join [file dirname [info script]] report_placed.tcl]
write_db [file join $build 6_detail.odb]
