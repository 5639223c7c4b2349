# hhd_slice ECO revision: the sticky rule, made by a script on the routed base database
name = "hhd_slice-eco"
design = "designs/hhd_slice_eco.json"

[files]
synth = "build/eco/hhd_slice/synth/synth.v"
def = "build/eco/hhd_slice/8_eco.def"
gds = "build/eco/hhd_slice/8_eco.gds"

# Macros, grid, clock tree, pins and outline stay as the routed base database has them
[frozen]
start = "build/hhd_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["sticky_threshold*", "sticky_drop_flag*"]
reason = "the ECO revision adds the sticky rule by a script on the routed base database and changes nothing else; its seven new flops hang on existing leaves of the clock tree, as new sinks"

# Disturbance: at most 3% of the slice's placed instances move; the changed cells are recorded
[[goal]]
figure = "moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 3.0

[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
