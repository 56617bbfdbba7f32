# Kopje-VXP top level, B3: B2 with its power recovered in place
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.common.toml"]
name = "kopje_vxp-b3"
design = "designs/revb/kopje_vxp.json"

[vars]
build = "build/b3"

[files]
synth = "build/kopje_vxp/synth/netlist.v"
def = "$build/kopje_vxp/final.def"
gds = "$build/kopje_vxp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/revb/kopje_vxp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/kopje_vxp.shift.sdc"]

# Partition views from their B3 layouts
[[macro]]
name = "vxp_bank"
lef = "$build/vxp_bank/abstract/vxp_bank.lef"
gds = "$build/vxp_bank/final.gds"
lib = { slow = "$build/vxp_bank/abstract/ss.lib", typical = "$build/vxp_bank/abstract/tt.lib", fast = "$build/vxp_bank/abstract/ff.lib" }

[[macro]]
name = "vxp_keysort"
lef = "$build/vxp_keysort/abstract/vxp_keysort.lef"
gds = "$build/vxp_keysort/final.gds"
lib = { slow = "$build/vxp_keysort/abstract/ss.lib", typical = "$build/vxp_keysort/abstract/tt.lib", fast = "$build/vxp_keysort/abstract/ff.lib" }

# The power recovery starts from the routed B2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/revb/kopje_vxp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "B3 is B2 with thresholds swapped and cells downsized in place on its placement and routing"

# Revision B's clock
[[goal]]
figure = "period_ns"
min = 0.9412
max = 0.9412
