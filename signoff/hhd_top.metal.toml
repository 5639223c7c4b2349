# hhd_top metal-only ECO revision: the top's database unchanged, with the metal revision's slices
name = "hhd_top-metal"
design = "designs/hhd_top_eco.json"

[files]
synth = "build/hhd_top/synth/synth.v"
def = "build/metal/hhd_top/8_metal.def"
gds = "build/metal/hhd_top/8_metal.gds"

[[macro]]
name = "hhd_slice"
lef = "build/metal/hhd_slice/views/hhd_slice.lef"
gds = "build/metal/hhd_slice/8_metal.gds"
lib = { slow = "build/metal/hhd_slice/views/hhd_slice_slow.lib", typical = "build/metal/hhd_slice/views/hhd_slice_typical.lib", fast = "build/metal/hhd_slice/views/hhd_slice_fast.lib" }
report = "build/signoff/hhd_slice-metal/report.json"

# The top's own layout is the base revision's: only the slices inside it change
[frozen]
start = "build/hhd_top/7_eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the metal revision changes only the level slices; the top's database is the base revision's final layout read against the metal slices' abstract"

# No cell of the top's own is added, removed, resized or moved
[[goal]]
figure = "top_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "top_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "top_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "top_cells_moved"
value = "cells_moved"
max = 0
