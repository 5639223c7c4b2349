# porthcawl-hhd roll-up, 1,250 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.80
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 54% utilization of the core, 170.64 um high
[[goal]]
figure = "die_area_um2"
max = 14750
