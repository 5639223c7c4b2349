# hhd_slice base revision
design = "designs/hhd_slice.json"

[files]
synth = "build/hhd_slice/synth/synth.v"
def = "build/hhd_slice/6_final.def"
gds = "build/hhd_slice/6_final.gds"

# A write gate held open on every way must fail the power goal
[[fault]]
name = "write_gates_open"
build = "python3 tests/faults/hold_gates_open.py build/hhd_slice/6_final.def 'u_write_gate\\.u_icg$'"
fails = "goals"
