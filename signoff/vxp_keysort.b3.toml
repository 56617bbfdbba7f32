# Kopje-VXP key-and-sort partition, B3: B2 with its power recovered in place
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
name = "vxp_keysort-b3"
design = "designs/revb/vxp_keysort.json"

[vars]
build = "build/b3"

[files]
synth = "build/vxp_keysort/synth/netlist.v"
def = "$build/vxp_keysort/final.def"
gds = "$build/vxp_keysort/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/revb/vxp_keysort.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/vxp_keysort.shift.sdc"]

# The power recovery starts from the routed B2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/revb/vxp_keysort/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "B3 is B2 with thresholds swapped and cells downsized in place on its placement and routing"

# Revision B's clock
[[goal]]
figure = "period_ns"
min = 0.9412
max = 0.9412
