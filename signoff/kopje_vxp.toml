# Kopje-VXP top level, revision A
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.common.toml", "signoff/kopje_vxp.$views.toml"]
design = "designs/kopje_vxp.json"

# The partitions come as routed views, or as their RTL ports alone for a check before their layout.
[vars]
views = "layout"

[files]
synth = "build/kopje_vxp/synth/netlist.v"
def = "build/kopje_vxp/final.def"
gds = "build/kopje_vxp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kopje_vxp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kopje_vxp.shift.sdc"]
