# Kopje-VXP bank partition: settings of the layouts with the overflow mark, A4, B4, C4, A5, B5 and C5
# They are those of the earlier revisions, with the drain's new port among the link ports and the
# bank's own bench as patched for the mark.

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Port budgets of the links to the top, from Kopje-VXP timing budgets, Partition ports.
[[timing.port]]
name = ["rst_n", "dist_valid", "dist_data*", "drn_ready", "seq_swap", "dist_ready", "drn_valid", "drn_data*", "drn_mask*", "drn_overflow", "seq_ready", "seq_cleared", "cnt_overflow"]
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

# The partition's own bench, which judges the bank at its own ports. It counts for the coverage and
# mutant checks only, so a release still rests on the top bench.
[[extra_bench]]
top = "vxp_bank_tb"
files = ["build/overflow/source/tb/vxp_bank_tb.sv"]
plusargs = [
  "+test=fill +seed=1",
  "+test=voxel +seed=2",
  "+test=full +seed=3",
  "+test=stalls +seed=4",
  "+test=reset +seed=5",
  "+test=reset +seed=6",
  "+test=stalls +seed=7",
  "+test=voxel +seed=8"
]
