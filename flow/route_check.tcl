# ROUTING CHECK
# The router's checker on the whole die of the fixed database, in a session of its own, since
# the checker keeps the design that it read first. A mark that remains gives a warning
# (FLW-94) and stays in 9_fix.after.rpt; sign-off's routing check judges the database.
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
read_db [file join $build 9_fix.odb]
source [file join [file dirname [info script]] routing_marks.tcl]
set report [file join $build 9_fix]
set after [routing_marks fix_after $report.after.rpt]
puts "Routing check: [llength $after] marks after the routing fix"
foreach mark $after {
  puts "Routing check: $mark"
}
if {[llength $after] > 0} {
  utl::warn FLW 94 "[llength $after] routing marks remain: $report.after.rpt"
}
