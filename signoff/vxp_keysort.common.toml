# Kopje-VXP key-and-sort partition: settings of both revisions

# The bench runs the banks around the partition, so their SRAM needs its model here.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Port budgets of the links to the top, from Kopje-VXP timing budgets, Partition ports.
[[timing.port]]
name = ["rst_n", "in_valid", "in_data*", "in_last", "cfg_valid", "cfg_origin*", "cfg_shift*", "dist_ready*", "in_ready", "dist_valid*", "dist_data*", "cnt_drop"]
modes = ["func"]
input_pct = [0, 58]
output_pct = [0, 62]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# The top's repeater, about 50 um of wire ahead of each pin, drives the inputs and loads the outputs.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after the floorplan"

[power]
workload = "test=workload"

# The partition's own bench sees the distribution bus, the credits and the drop count at the
# partition's ports. It counts for coverage and mutants, and not at a release.
[[extra_bench]]
top = "vxp_keysort_tb"
files = ["tb/vxp_keysort_tb.sv"]
plusargs = [
  "+test=workload",
  "+test=merge +seed=1",
  "+test=range +seed=2",
  "+test=partial +seed=3",
  "+test=static +seed=4",
  "+test=stalls +seed=5",
  "+test=credits +seed=6",
  "+test=backlog +seed=7",
  "+test=core_reset +seed=8",
]
