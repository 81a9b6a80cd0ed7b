# MODE
# Test mode puts clk_core on the lane and ring domains through the clock muxes and takes
# rst_n straight to every flop.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan inputs of every flop and holds the SRAM enables low.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high through a shift, because in test mode it reaches every flop's
# reset directly and a low level would clear the chains. Reset timing in test mode belongs to
# the capture cycle.
set_case_analysis 1 [get_ports rst_n]
# The tester also holds frame_start and ring_in low through a shift. Both reach only
# functional D pins, which scan_en deselects, and timed against the pad edge their hold
# asked for 4 ns of delay cells that then sat on the functional paths. The scan shift
# simulation drives both with random values on every shift cycle and checks every chain bit.
set_case_analysis 0 [get_ports {frame_start ring_in}]

# CORE CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# CLOCK MARGINS
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# TESTER INPUTS
# The lane and ring clock pins reach nothing while the muxes select clk_core, so they get no delay.
set tester_inputs [get_ports {lane0_data[*] lane1_data[*] rst_n frame_start ring_in}]
set_input_delay -clock clk_core -min 0.0 $tester_inputs
set_input_delay -clock clk_core -max 20.0 $tester_inputs

# TESTER OUTPUTS
set tester_outputs [get_ports {depth_data[*] depth_valid depth_clk frame_done ring_out}]
set_output_delay -clock clk_core -min 0.0 $tester_outputs
set_output_delay -clock clk_core -max 20.0 $tester_outputs
