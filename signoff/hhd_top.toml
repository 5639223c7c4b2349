# hhd_top sign-off configuration
include = "signoff/hhd_top.limits.toml"
design = "designs/hhd_top.json"
patience = 3

[files]
synth = "build/hhd_top/synth/synth.v"
def = "build/hhd_top/7_eco.def"
gds = "build/hhd_top/7_eco.gds"

# Macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Hardened partitions
[[macro]]
name = "hhd_slice"
lef = "build/hhd_slice/views/hhd_slice.lef"
gds = "build/hhd_slice/6_final.gds"
lib = { slow = "build/hhd_slice/views/hhd_slice_slow.lib", typical = "build/hhd_slice/views/hhd_slice_typical.lib", fast = "build/hhd_slice/views/hhd_slice_fast.lib" }

[[macro]]
name = "hhd_rollup"
lef = "build/hhd_rollup/views/hhd_rollup.lef"
gds = "build/hhd_rollup/6_final.gds"
lib = { slow = "build/hhd_rollup/views/hhd_rollup_slow.lib", typical = "build/hhd_rollup/views/hhd_rollup_typical.lib", fast = "build/hhd_rollup/views/hhd_rollup_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hhd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_top.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
