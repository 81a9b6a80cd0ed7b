set view spares
source [file join [file dirname [info script]] session.tcl]

if {[catch {
  read_db [readable [need VIEW_ODB]]
  set block [ord::get_db_block]
  set stream [open [readable [need VIEW_SPARES]]]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines 0 0] ne "instance"} {
    error "$::env(VIEW_SPARES) does not start with its column names"
  }

  # LISTED CELLS
  # Each listed cell exists with its master, place, orientation and clock net.
  set listed {}
  set flops 0
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 6} {
      error "line with [llength $line] fields: $line"
    }
    lassign $line name master x y orient clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name is listed, and the database has no such cell"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "$name is listed as $master, and the database has [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] inst_x inst_y
    set place [format "%.3f %.3f" [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y]]
    if {$place ne [format "%.3f %.3f" $x $y] || [$inst getOrient] ne $orient} {
      error "$name is listed at $x $y $orient, and the database has it at $place [$inst getOrient]"
    }
    set clock_pin [$inst findITerm CLK]
    set net [expr {$clock_pin eq "NULL" ? "-" : ([$clock_pin getNet] eq "NULL" ? "unconnected" : [[$clock_pin getNet] getName])}]
    if {$net ne $clock} {
      error "$name is listed with clock $clock, and the database has $net"
    }
    if {$clock_pin ne "NULL"} {
      incr flops
    }
    if {[dict exists $listed $name]} {
      error "$name is listed twice"
    }
    dict set listed $name 1
  }

  # UNLISTED CELLS
  set unlisted {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      lappend unlisted [$inst getName]
    }
  }
  if {[llength $unlisted]} {
    error "[llength $unlisted] spare cells of the database are not listed, first [lindex $unlisted 0]"
  }
  if {$flops == 0} {
    error "no spare flop listed"
  }
} message]} {
  finish FAIL $message
}
finish PASS "[dict size $listed] spare cells, $flops of them flops, listed with the master, place and clock net that [file tail $::env(VIEW_ODB)] gives them"
