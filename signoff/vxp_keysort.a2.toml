# Kopje-VXP key-and-sort partition, A2: layout revision 2 of revision A, a new layout of all layers with the rows
# held back from the die edges
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
name = "vxp_keysort-a2"
design = "designs/a2/vxp_keysort.json"

[vars]
build = "build"

[files]
synth = "build/vxp_keysort/synth/netlist.v"
def = "$build/vxp_keysort/final.def"
gds = "$build/vxp_keysort/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxp_keysort.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxp_keysort.shift.sdc"]
