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

# No [frozen] table: the ECO revision's top database is the base revision's own file, which
# the frozen check does not compare with itself. Only the slices inside it change.
