# hhd_top base revision
design = "designs/hhd_top.json"

[files]
synth = "build/hhd_top/synth/synth.v"
def = "build/hhd_top/7_eco.def"
gds = "build/hhd_top/7_eco.gds"

[[macro]]
name = "hhd_slice"
lef = "build/hhd_slice/views/hhd_slice.lef"
gds = "build/hhd_slice/6_final.gds"
lib = { slow = "build/hhd_slice/views/hhd_slice_slow.lib", typical = "build/hhd_slice/views/hhd_slice_typical.lib", fast = "build/hhd_slice/views/hhd_slice_fast.lib" }
