source [file join [file dirname [info script]] common.tcl]
read_db [file join $build 4_place.odb]
setup_timing
estimate_parasitics -placement
model_forwarded_clock

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# Hold is repaired after the clock tree, when the clock arrivals are known.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT) \
  -repair_tns 100
global_connect

set stage 5_repair
source [file join [file dirname [info script]] report_placed.tcl]
write_db [file join $build 5_repair.odb]
