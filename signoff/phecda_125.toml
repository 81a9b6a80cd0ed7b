include = ["signoff/phecda_125.limits.toml", "signoff/phecda_common.toml"]
design = "design.json"
patience = 4

# The flow's build folder; make signoff passes its own
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/9_fix.odb"
gds = "$flow_dir/11_final.gds"

# MODES
# The 125 MHz grade, to which the layout was closed

[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# POWER
[power]
workload = "test=sustained_125,period_ns=8.0"
mode = "func"
