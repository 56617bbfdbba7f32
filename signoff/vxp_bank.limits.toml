# Kopje-VXP bank partition: the requirements' targets, for both revisions
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.5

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

[[goal]]
figure = "macro_area_um2"
min = 5617
