# Kopje-VXP key-and-sort partition: the requirements' targets, for both revisions
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.5

[power]
corner = "SS"

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9804
uncertainty_ns = [0.008, 0.0295]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
