# Kopje-VXP bank partition, B3: B2 with its power recovered in place
include = ["signoff/vxp_bank.limits.toml", "signoff/vxp_bank.common.toml"]
name = "vxp_bank-b3"
design = "designs/revb/vxp_bank.json"

[vars]
build = "build/b3"

[files]
synth = "build/vxp_bank/synth/netlist.v"
def = "$build/vxp_bank/final.def"
gds = "$build/vxp_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/revb/vxp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/vxp_bank.shift.sdc"]

# The power recovery starts from the routed B2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/revb/vxp_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "B3 is B2 with thresholds swapped and cells downsized in place on its placement and routing"

# Revision B's clock
[[goal]]
figure = "period_ns"
min = 0.9412
max = 0.9412
