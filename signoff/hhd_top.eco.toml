# hhd_top ECO revision: the top's database unchanged, with the ECO revision's slices
name = "hhd_top-eco"
design = "designs/hhd_top_eco.json"

[files]
synth = "build/hhd_top/synth/synth.v"
def = "build/hhd_top/7_eco.def"
gds = "build/eco/hhd_top/8_eco.gds"

[[macro]]
name = "hhd_slice"
lef = "build/eco/hhd_slice/views/hhd_slice.lef"
gds = "build/eco/hhd_slice/8_eco.gds"
lib = { slow = "build/eco/hhd_slice/views/hhd_slice_slow.lib", typical = "build/eco/hhd_slice/views/hhd_slice_typical.lib", fast = "build/eco/hhd_slice/views/hhd_slice_fast.lib" }
report = "build/signoff/hhd_slice-eco/report.json"

# The whole top level is frozen
[frozen]
start = "build/hhd_top/7_eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO revision changes only the slices' insides, so the top's database is the base revision's"
