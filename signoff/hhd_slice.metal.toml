# hhd_slice metal-only ECO revision: the sticky rule, rewired from the routed base database's
# spare cells
name = "hhd_slice-metal"
design = "designs/hhd_slice_eco.json"

[files]
synth = "build/metal/hhd_slice/synth/synth.v"
def = "build/metal/hhd_slice/8_metal.def"
gds = "build/metal/hhd_slice/8_metal.gds"

# Every cell, fill and tap keeps its master and place, so only metal and via layers change
[frozen]
start = "build/hhd_slice/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the metal-only ECO rewires spare cells that the base layout already holds, whose flops are clocked sinks of the register tree and links of the scan chains, so that a respin of the metal and via masks alone takes the rule"

[[goal]]
figure = "metal_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "metal_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "metal_cells_moved"
value = "cells_moved"
max = 0
