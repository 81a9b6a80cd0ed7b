source [file join [file dirname [info script]] common.tcl]
read_db [file join $build 9_fix.odb]

# HAND-OFF VIEWS
write_def [file join $build 10_final.def]
write_verilog [file join $build 10_final.v]
