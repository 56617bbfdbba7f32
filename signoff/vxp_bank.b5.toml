# Kopje-VXP bank partition, B5: B2 with the overflow mark added by a functional ECO
include = ["signoff/vxp_bank.limits.toml", "signoff/vxp_bank.overflow.toml"]
name = "vxp_bank-b5"
design = "designs/b5/vxp_bank.json"

[vars]
build = "build/b5"

[files]
synth = "build/overflow/vxp_bank/synth/netlist.v"
def = "$build/vxp_bank/final.def"
gds = "$build/vxp_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/b5/vxp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b5/vxp_bank.shift.sdc"]

# The ECO adds cells on the routed A2 layout and moves none. The clock tree keeps its cells and
# places, and gains the new registers as sinks. The new port drn_overflow is a port, a pin and a
# place in the pin order that A2 lacks, and the check counts an added pin as a changed one, so
# ports, pins and pin order are left out here. The other pins keep their shapes, edge and order,
# which make check-pins compares with revision A's list.
[frozen]
start = "build/vxp_bank/final.def"
keep = ["outline", "placement", "clock_tree"]
except = [
  "u_drain.voxel_overflow$_DFF_P_",
  "u_drain.g_queue[0].stored_overflow$_DFF_P_",
  "u_drain.g_queue[1].stored_overflow$_DFF_P_",
  "u_drain.g_queue[2].stored_overflow$_DFF_P_",
  "u_drain.g_queue[3].stored_overflow$_DFF_P_",
  "u_drain.g_beat[3].g_overflow.slot_overflow$_DFF_P_",
]
reason = "the new registers of the overflow mark are the clock tree's only new sinks, each joined to a leaf of its clock gate's branch"

# Revision B's clock
[[goal]]
figure = "period_ns"
min = 0.9412
max = 0.9412

# Instances resized, added, removed or moved against the signed-off A2 layout, as a share of its
# logic cells. The requirements' limit for a timing ECO holds for revision B as delivered.
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (logic_cells - cells_added + cells_removed)"
max = 4.0
