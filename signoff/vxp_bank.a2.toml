# Kopje-VXP bank partition, A2: layout revision 2 of revision A, a new layout of all layers with the rows
# held back from the die edges
include = ["signoff/vxp_bank.limits.toml", "signoff/vxp_bank.common.toml"]
name = "vxp_bank-a2"
design = "designs/a2/vxp_bank.json"

[vars]
build = "build"

[files]
synth = "build/vxp_bank/synth/netlist.v"
def = "$build/vxp_bank/final.def"
gds = "$build/vxp_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxp_bank.shift.sdc"]
