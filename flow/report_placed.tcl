# TIMING REPORT
# Slow corner, placement parasitics, ideal clocks. Reports go beside the stage database.
estimate_parasitics -placement
model_forwarded_clock
set report [file join $build $stage]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report.paths.txt

set file [open $report.worst.txt w]
puts $file [format "%8s  %-60s  %s" slack startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  puts $file [format "%8.3f  %-60s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file

source [file join [file dirname [info script]] measure_utilization.tcl]
set file [open $report.summary.txt w]
puts $file [format "wns %.3f" [sta::worst_slack -max]]
puts $file [format "tns %.3f" [sta::total_negative_slack -max]]
puts $file [format "utilization %.2f" $utilization]
puts $file [format "cells %d" $cell_count]
puts $file [format "cell_area %.0f" $cell_area]
close $file
