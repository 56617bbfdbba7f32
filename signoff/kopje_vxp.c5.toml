# Kopje-VXP top level, C5: C2 with the overflow mark and the commit and reset mends added by a
# functional ECO
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.overflow.toml"]
name = "kopje_vxp-c5"
design = "designs/c5/kopje_vxp.json"

[vars]
build = "build/c5"
start = "build/revc"

[files]
synth = "build/commit_reset/kopje_vxp/synth/netlist.v"
def = "$build/kopje_vxp/final.def"
gds = "$build/kopje_vxp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/c5/kopje_vxp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c5/kopje_vxp.shift.sdc"]

# The bank's views from its C5 layout. The key-and-sort partition does not change and is C2's,
# as signed off in C2's own run.

[[macro]]
name = "vxp_bank"
lef = "$build/vxp_bank/abstract/vxp_bank.lef"
gds = "$build/vxp_bank/final.gds"
lib = { slow = "$build/vxp_bank/abstract/ss.lib", typical = "$build/vxp_bank/abstract/tt.lib", fast = "$build/vxp_bank/abstract/ff.lib" }

[[macro]]
name = "vxp_keysort"
lef = "$start/vxp_keysort/abstract/vxp_keysort.lef"
gds = "$start/vxp_keysort/final.gds"
lib = { slow = "$start/vxp_keysort/abstract/ss.lib", typical = "$start/vxp_keysort/abstract/tt.lib", fast = "$start/vxp_keysort/abstract/ff.lib" }
report = "build/signoff/vxp_keysort-revc/report.json"

# The ECO adds cells on the routed A2 layout and moves none, and gives some pins of the
# register side new nets. The clock tree keeps its cells and places, and gains the new registers as
# sinks.
[frozen]
start = "build/kopje_vxp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_merge.g_pair[0].u_pair.g_bank[0].g_entry[0].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[0].u_pair.g_bank[0].g_entry[1].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[0].u_pair.g_bank[1].g_entry[0].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[0].u_pair.g_bank[1].g_entry[1].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[0].u_pair.g_out[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[1].u_pair.g_bank[0].g_entry[0].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[1].u_pair.g_bank[0].g_entry[1].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[1].u_pair.g_bank[1].g_entry[0].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[1].u_pair.g_bank[1].g_entry[1].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_pair[1].u_pair.g_out[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_side[0].g_entry[0].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_side[0].g_entry[1].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_side[1].g_entry[0].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.g_side[1].g_entry[1].g_half[1].g_overflow.stored_overflow$_DFF_P_",
  "u_merge.main_overflow$_DFF_P_",
  "u_merge.skid_overflow$_DFF_P_",
  "reg_rst_q$_DFF_P_",
]
reason = "the new registers of the overflow mark and the register side's reset register are the clock tree's only new sinks, each joined to a leaf of a branch that clocks its neighbours"

# Revision C's clock
[[goal]]
figure = "period_ns"
min = 0.8888
max = 0.8888

# Instances resized, added, removed or moved against the signed-off A2 layout, as a share of its
# logic cells. The requirements' limit for a timing ECO holds for revision C as delivered.
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (logic_cells - cells_added + cells_removed)"
max = 4.0
