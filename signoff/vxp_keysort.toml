# Kopje-VXP key-and-sort partition, revision A
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
design = "designs/vxp_keysort.json"

[files]
synth = "build/vxp_keysort/synth/netlist.v"
def = "build/vxp_keysort/final.def"
gds = "build/vxp_keysort/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxp_keysort.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxp_keysort.shift.sdc"]
