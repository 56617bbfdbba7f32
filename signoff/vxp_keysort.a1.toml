# Kopje-VXP key-and-sort partition, A1: revision A with its supply shapes cut to the die by a metal-only ECO
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
name = "vxp_keysort-a1"
design = "designs/a1/vxp_keysort.json"

[vars]
build = "build/a1"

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

# The metal-only ECO starts from the routed revision A layout and changes supply shapes alone.
[frozen]
start = "build/vxp_keysort/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pin_order", "outline", "pins"]
reason = "A1 is a metal-only ECO on the signed-off revision A layout that cuts supply shapes back to the die"

# No instance resized, added, removed or moved
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
