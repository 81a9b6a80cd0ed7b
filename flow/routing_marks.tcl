# The router's checker on the whole die. Each mark is a list of type, layer, source nets and
# box in database units. A line that the parser does not know stops the stage.
proc routing_marks {name file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  drt::check_drc -output_file $file -marker_name $name
  set category [$block findMarkerCategory $name]
  if {$category eq "NULL"} {
    utl::error FLW 90 "The routing check $name wrote no marker category."
  }
  set marks {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      set box [lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $dbu)} }]
      lappend marks [list $type $layer $sources $box]
    } else {
      utl::error FLW 91 "$file: unread line '$line'"
    }
  }
  close $in
  if {[llength $marks] != [$category getMarkerCount]} {
    utl::error FLW 92 "$file lists [llength $marks] marks of the [$category getMarkerCount] counted."
  }
  return $marks
}
