include = "signoff/phecda.limits.toml"
design = "$eco_dir/design.json"
patience = 4

# The base flow's build folder and the ECO's; make eco-signoff passes its own
[vars]
flow_dir = "build/flow"
eco_dir = "build/eco"

# The patched RTL, synthesized by the frozen script, and the ECO's routed database
[files]
synth = "$eco_dir/synth/1_synth.v"
odb = "$eco_dir/flow/9_fix.odb"
gds = "$eco_dir/flow/11_final.gds"

# The ECO starts from release 1.1.1's routed database, which the frozen flow rebuilds
[frozen]
start = "$flow_dir/9_fix.odb"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.2 is a functional ECO on the routed database of release 1.1.1"

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CORNERS

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PADS
# Every output pad drives the 8 pF board load, above the 2.6 pF that the pads' Liberty allows at the slow corner
[[timing.macro_pin]]
name = ["u_pad_depth_*.u_cell/pad", "u_pad_frame_done.u_cell/pad", "u_pad_ring_out.u_cell/pad"]
reason = "the board load of 8 pF lies inside the output pad's delay tables but above its stated capacitance limit"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released by a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_lane_rx*.state"]
reason = "the core clears the write half reset synchronizer of a lane through its asynchronous reset and the lane clock releases it; synthesis merges the request register into the HOLD bit of the reset state, which drives the clear"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "synchroniser"
from = ["frame_start"]
reason = "frame request from the module, synchronized into the core before its rising edge is taken"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tied low in the module and held by the tester within each test mode"

# LANE FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_rx*.write_gray", "u_core.u_lane_rx*.read_gray"]
reason = "Gray coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_rx*.drop_gray", "u_core.u_lane_rx*.drop_count"]
reason = "Gray coded count of full-FIFO drops, accumulated in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_rx*.u_write_reset.stage2"]
reason = "reset state of the write half, which the read side waits for before it reads"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane_rx*.memory"]
reason = "FIFO words, loaded only once the synchronized write pointer covers them"

# RING
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.control", "u_core.u_ring.ring_lane_reset"]
reason = "core and lane reset bits, static levels synchronized into the core; each lane request leaves its own ring-domain flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.cfg_request", "u_core.u_ring.cfg_ack", "u_core.u_ring.status_request", "u_core.u_ring.status_ack"]
reason = "request and acknowledge of the configuration and status four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.cfg_bundle", "u_core.u_ring.status_bundle"]
reason = "handshake data, held from the request until the acknowledge returns; a core reset clears the status bundle under a pending request, and the interface specification makes status reads in that window undefined (Status reads around a core reset)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace every flop after synthesis; with scan_en low each one takes its functional input"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches of the scan chains, open while clk_core is low, in front of each falling-edge lane capture flop that follows a rising-edge flop"

# POWER
[power]
workload = "test=sustained"
mode = "func"
