# hhd_rollup sign-off configuration
include = "signoff/hhd_rollup.limits.toml"
design = "designs/hhd_rollup.json"

[files]
synth = "build/hhd_rollup/synth/synth.v"
def = "build/hhd_rollup/6_final.def"
gds = "build/hhd_rollup/6_final.gds"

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
sdc = ["constraints/hhd_rollup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_rollup.shift.sdc"]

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

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cand_data[0]", "cand_data[72]", "cand_data[144]", "cand_data[216]"]
reason = "bit 0 of each slice's candidate word is the format's spare bit, which the slices drive low"

# Release 1.1 power on the bench workload at TT. The bench cannot see a memory clock gate that
# never closes, since the macro's own enable still decides each access, so the power must.
[[goal]]
figure = "power_mw"
max = 23.0
