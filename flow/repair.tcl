source [file join [file dirname [info script]] common.tcl]
read_db [file join $build 4_place.odb]
setup_timing
estimate_parasitics -placement
model_forwarded_clock

# ELECTRICAL REPAIR
# Case analysis holds scan_en and test_mode still, so the timer gives their nets no slew and
# repair would leave the scan_en pad driving its whole tree. They are released for this step.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DEPTH PAD DRIVERS
# The depth window compares data and clock at the pads, and an output pad's delay into 8 pF
# follows its input slew. A shared fanout buffer gave the depth_clk pad 1.1 ns of slew, and
# the scan muxes in front of the data pads 0.55 ns, which moved data and clock up to 0.75 ns
# apart. Every depth pad gets its own buffer, fed from the first cell behind the pad that is
# not a buffer and placed inside the core edge beside the pad. The timing repairs after this
# stage never see the depth outputs, so the buffers are kept as placed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
foreach port {depth_clk depth_valid depth_data_0 depth_data_1 depth_data_2 depth_data_3 depth_data_4 depth_data_5 depth_data_6 depth_data_7} {
  set pad_input [[$block findInst u_pad_$port.u_cell] findITerm c2p]
  set source_net [$pad_input getNet]
  while {1} {
    set driver ""
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set source_net [[$driver findITerm A] getNet]
  }
  lassign [$pad_input getAvgXY] found pad_x pad_y
  set x [expr {max([$core xMin] + $margin, min($pad_x, [$core xMax] - $margin))}]
  set y [expr {max([$core yMin] + $margin, min($pad_y, [$core yMax] - $margin))}]
  $pad_input disconnect
  set pad_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${port}_pad_driver]
  set pad_net [odb::dbNet_create $block ${port}_pad]
  [$pad_buffer findITerm A] connect $source_net
  [$pad_buffer findITerm X] connect $pad_net
  $pad_input connect $pad_net
  $pad_buffer setLocation $x $y
  $pad_buffer setPlacementStatus PLACED
}

# The data pads still lag depth_clk by 1.8 ns at the slow corner against the 1.24 ns that
# setup allows: a scan mux, a longer load on the data registers and the 5% derate on 3.9 ns of
# pad delay, while hold had 1.1 ns to spare. Two delay cells in front of the depth_clk pad
# driver move the clock about 0.85 ns later at the slow corner, towards the middle of the
# window. With the first alone, runs R1 and R2 at 125 MHz missed setup by 0.10 and 0.13 ns
# at the slow corner with 0.53 ns of hold to spare.
foreach {master name} {sg13g2_dlygate4sd3_1 depth_clk_pad_delay sg13g2_dlygate4sd1_1 depth_clk_pad_delay_2} {
  set pad_driver_input [[$block findInst depth_clk_pad_driver] findITerm A]
  set source_net [$pad_driver_input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delay_net [odb::dbNet_create $block ${name}_out]
  $pad_driver_input disconnect
  [$delay findITerm A] connect $source_net
  [$delay findITerm X] connect $delay_net
  $pad_driver_input connect $delay_net
  $delay setLocation {*}[[$block findInst depth_clk_pad_driver] getLocation]
  $delay setPlacementStatus PLACED
}
estimate_parasitics -placement

# SETUP REPAIR
# Hold is repaired after the clock tree, when the clock arrivals are known.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT) \
  -repair_tns 100
global_connect

set stage 5_repair
source [file join [file dirname [info script]] report_placed.tcl]
write_db [file join $build 5_repair.odb]
