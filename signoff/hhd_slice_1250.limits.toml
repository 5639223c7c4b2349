# porthcawl-hhd level slice, 1,250 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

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

# Outline at RTL freeze: 52% utilization of the core, 79.92 um high
[[goal]]
figure = "die_area_um2"
max = 10800
