# MODE
# Functional mode ties both test pins low in the module.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in the module, so the scan muxes and clock gate test pins stay still.
set_case_analysis 0 [get_ports scan_en]

# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]

# LANE CLOCKS
create_clock -name lane0_clk -period 20.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 20.0 [get_ports lane1_clk]

# RING CLOCK
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# FORWARDED DEPTH CLOCK
create_generated_clock -name depth_clk -source [get_ports clk_core] -divide_by 2 [get_ports depth_clk]

# CLOCK MARGINS
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# SENSOR LANES
set lane0_inputs [get_ports {lane0_data[*]}]
set_input_delay -clock lane0_clk -min 3.0 $lane0_inputs
set_input_delay -clock lane0_clk -max 7.0 $lane0_inputs
set_input_delay -clock lane0_clk -clock_fall -add_delay -min 3.0 $lane0_inputs
set_input_delay -clock lane0_clk -clock_fall -add_delay -max 7.0 $lane0_inputs

set lane1_inputs [get_ports {lane1_data[*]}]
set_input_delay -clock lane1_clk -min 3.0 $lane1_inputs
set_input_delay -clock lane1_clk -max 7.0 $lane1_inputs
set_input_delay -clock lane1_clk -clock_fall -add_delay -min 3.0 $lane1_inputs
set_input_delay -clock lane1_clk -clock_fall -add_delay -max 7.0 $lane1_inputs

# DEPTH PORT
set depth_outputs [get_ports {depth_valid depth_data[*]}]
set_output_delay -clock depth_clk -max -1.5 $depth_outputs
set_output_delay -clock depth_clk -min 1.5 $depth_outputs

# The depth registers change only on the core edge on which depth_clk rises, so data and
# clock are compared on that one edge. OpenSTA pairs the odd core edge otherwise. The
# testbench's pad monitor fails any run in which depth_data or depth_valid changes on
# another edge.
set_multicycle_path 0 -setup -start -from [get_clocks clk_core] -to $depth_outputs
# Hold on the same edge as setup, for the 1.5 ns window on both sides of the clock.
set_multicycle_path -1 -hold -start -from [get_clocks clk_core] -to $depth_outputs

# FRAME CONTROL
# The host reads frame_done as a level with no clock relation, and the specification gives it
# no port budget, so the path from its register to the pad is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -to [get_ports frame_done]
# No hold relation exists for an output that the host samples without a clock.
set_false_path -hold -to [get_ports frame_done]

# RING
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_input_delay -clock ring_clk -max 40.0 [get_ports ring_in]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
set_output_delay -clock ring_clk -max 50.0 [get_ports ring_out]

# ASYNCHRONOUS INPUTS
# Every asynchronous input and clock crossing is bounded to crossing_bound (speed grade
# file), at most one core period, so the bits of a Gray pointer or of a held word land within
# one destination cycle of each other. Hold has no meaning without a common clock and is cut
# on the same paths.

# The chip reset is asserted without a clock and released through a synchronizer in each
# domain, so only its delay to the synchronizers is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# A frame request is synchronized into the core, so its delay to the first stage is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports frame_start]
set_false_path -hold -from [get_ports frame_start]

# LANE 0 TO CORE
# Write pointer and drop count are Gray coded into two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_cells {u_core.u_lane_rx0.u_write_pointer_sync.stage1* u_core.u_lane_rx0.u_drop_count_sync.stage1*}]
set_false_path -hold -from [get_clocks lane0_clk] -to [get_cells {u_core.u_lane_rx0.u_write_pointer_sync.stage1* u_core.u_lane_rx0.u_drop_count_sync.stage1*}]

# The write half reset level is synchronized so the read side sees when the write half is out of reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_cells {u_core.u_lane_rx0.u_write_active_sync.stage1*}]
set_false_path -hold -from [get_clocks lane0_clk] -to [get_cells {u_core.u_lane_rx0.u_write_active_sync.stage1*}]

# FIFO words are read only after the synchronized write pointer covers them, two core cycles after they settle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_cells {u_core.u_lane_rx0.event_pixel* u_core.u_lane_rx0.event_timestamp*}]
set_false_path -hold -from [get_clocks lane0_clk] -to [get_cells {u_core.u_lane_rx0.event_pixel* u_core.u_lane_rx0.event_timestamp*}]

# CORE TO LANE 0
# Read pointer is Gray coded into a two-flop synchronizer on the lane clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx0.u_read_pointer_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx0.u_read_pointer_sync.stage1*}]

# The reset request clears the write half reset synchronizer asynchronously and is released through it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx0.u_write_reset.stage*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx0.u_write_reset.stage*}]

# LANE 1 TO CORE
# Write pointer and drop count are Gray coded into two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane1_clk] -to [get_cells {u_core.u_lane_rx1.u_write_pointer_sync.stage1* u_core.u_lane_rx1.u_drop_count_sync.stage1*}]
set_false_path -hold -from [get_clocks lane1_clk] -to [get_cells {u_core.u_lane_rx1.u_write_pointer_sync.stage1* u_core.u_lane_rx1.u_drop_count_sync.stage1*}]

# The write half reset level is synchronized so the read side sees when the write half is out of reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane1_clk] -to [get_cells {u_core.u_lane_rx1.u_write_active_sync.stage1*}]
set_false_path -hold -from [get_clocks lane1_clk] -to [get_cells {u_core.u_lane_rx1.u_write_active_sync.stage1*}]

# FIFO words are read only after the synchronized write pointer covers them, two core cycles after they settle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane1_clk] -to [get_cells {u_core.u_lane_rx1.event_pixel* u_core.u_lane_rx1.event_timestamp*}]
set_false_path -hold -from [get_clocks lane1_clk] -to [get_cells {u_core.u_lane_rx1.event_pixel* u_core.u_lane_rx1.event_timestamp*}]

# CORE TO LANE 1
# Read pointer is Gray coded into a two-flop synchronizer on the lane clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx1.u_read_pointer_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx1.u_read_pointer_sync.stage1*}]

# The reset request clears the write half reset synchronizer asynchronously and is released through it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx1.u_write_reset.stage*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_core.u_lane_rx1.u_write_reset.stage*}]

# RING TO CORE
# Core and lane reset bits are static levels from ring registers into two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {u_core.u_ring.u_core_reset_sync.stage1* u_core.u_lane_rx*.u_lane_reset_sync.stage1*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_core.u_ring.u_core_reset_sync.stage1* u_core.u_lane_rx*.u_lane_reset_sync.stage1*}]

# Configuration request and status acknowledge of the two four-phase handshakes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {u_core.u_ring.u_cfg_request_sync.stage1* u_core.u_ring.u_status_ack_sync.stage1*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_core.u_ring.u_cfg_request_sync.stage1* u_core.u_ring.u_status_ack_sync.stage1*}]

# The configuration bundle is held from the request until the acknowledge returns.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {u_core.u_ring.cfg_exposure* u_core.u_ring.cfg_tolerance* u_core.u_ring.cfg_peak_threshold* u_core.u_ring.cfg_vote_threshold* u_core.u_ring.cfg_finest_zoom* u_core.u_ring.cfg_lane_enable*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_core.u_ring.cfg_exposure* u_core.u_ring.cfg_tolerance* u_core.u_ring.cfg_peak_threshold* u_core.u_ring.cfg_vote_threshold* u_core.u_ring.cfg_finest_zoom* u_core.u_ring.cfg_lane_enable*}]

# CORE TO RING
# Configuration acknowledge and status request of the two four-phase handshakes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_core.u_ring.u_cfg_ack_sync.stage1* u_core.u_ring.u_status_request_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_core.u_ring.u_cfg_ack_sync.stage1* u_core.u_ring.u_status_request_sync.stage1*}]

# The status bundle is held from the request until the acknowledge returns.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_core.u_ring.accepted_copy* u_core.u_ring.dropped_copy* u_core.u_ring.outside_copy* u_core.u_ring.gated_copy* u_core.u_ring.pass_cycles_copy* u_core.u_ring.flags_copy*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_core.u_ring.accepted_copy* u_core.u_ring.dropped_copy* u_core.u_ring.outside_copy* u_core.u_ring.gated_copy* u_core.u_ring.pass_cycles_copy* u_core.u_ring.flags_copy*}]
