# hhd_slice base revision
design = "designs/hhd_slice.json"

[files]
synth = "build/hhd_slice/synth/synth.v"
def = "build/hhd_slice/6_final.def"
gds = "build/hhd_slice/6_final.gds"
