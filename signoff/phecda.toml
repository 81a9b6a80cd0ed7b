include = ["signoff/phecda.limits.toml", "signoff/phecda_common.toml"]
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
# The base grade, timed on the layout that was closed at 125 MHz

[[mode]]
name = "func"
sdc = ["constraints/grade_115.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# POWER
[power]
workload = "test=sustained,period_ns=8.695"
mode = "func"
