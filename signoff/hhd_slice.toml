# hhd_slice sign-off configuration, of the base revision or, with -D variant=eco or metal, of the
# all-layer or metal-only ECO revision
include = ["signoff/hhd_slice.limits.toml", "signoff/hhd_slice.$variant.toml"]

[vars]
variant = "base"

# Macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hhd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_slice.shift.sdc"]

# Partition port budgets: 60% of the period outside, -40 ps hold on inputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.04, 0.504]
output_ns = [0.0, 0.504]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Release 1.1 power on the bench workload at TT. The bench cannot see a memory clock gate that
# never closes, since the macro's own enable still decides each access, so the power must.
[[goal]]
figure = "power_mw"
max = 60.0
