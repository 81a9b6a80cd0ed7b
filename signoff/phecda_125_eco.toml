include = ["signoff/phecda_125.limits.toml", "signoff/phecda_common.toml"]
design = "$eco_dir/design.json"
patience = 4

# The base flow's build folder and the ECO's; make eco-signoff passes its own
[vars]
flow_dir = "build/flow"
eco_dir = "build/eco"

# The patched RTL, synthesized by the frozen script, and release 2.1.1's routed database:
# release 2.1's with the core ring's TopMetal2 spaced 5 um (make eco-ring)
[files]
synth = "$eco_dir/synth/1_synth.v"
odb = "$eco_dir/ring/9_fix.odb"
gds = "$eco_dir/ring/11_final.gds"

# Release 2.1.1 starts from release 2.1's routed database, which make eco-finish rebuilds on
# release 2.0.2's. The cells and their places stay (base_layers), and so do Metal1 to Metal5,
# Via1 to Via4 and TopVia1. TopMetal2 and TopVia2 change, where the ring's outer VDD segments
# are narrowed and their via arrays remade; the remade vias carry their own TopMetal1
# enclosures, inside the straps and ring, so TopMetal1 is held equal on the mask by make
# eco-ring-masks instead.
[frozen]
start = "$eco_dir/flow/9_fix.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = "release 2.1.1 changes only the core ring on TopMetal2, and the TopVia2 arrays under its narrowed segments, on release 2.1's routed database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

# MODES
# The 125 MHz grade, to which the layout was closed

[[mode]]
name = "func"
sdc = ["$eco_dir/tree/constraints/grade_125.sdc", "$eco_dir/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco_dir/tree/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$eco_dir/tree/constraints/capture.sdc"]

# POWER
[power]
workload = "test=sustained_125,period_ns=8.0"
mode = "func"
