# hhd_top sign-off configuration, of the base revision or, with -D variant=eco or metal, of the
# all-layer or metal-only ECO revision
include = ["signoff/hhd_top.limits.toml", "signoff/hhd_top.$variant.toml"]
patience = 3

[vars]
variant = "base"

# Macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Hardened partitions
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

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1_q", "u_core_reset.sync_stage2_q"]
modes = ["func"]
reason = "the core reset asserts at once and releases through two clk stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_stage1_q", "u_ring_reset.sync_stage2_q"]
modes = ["func"]
reason = "the ring reset asserts at once and releases through two ring_clk stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_stage2_q", "u_ring_reset.sync_stage2_q"]
reason = "each domain's synchronized reset enters the other domain's half of the ring node through two stages of its own, so both halves of the crossing reset together"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "past the synchronizers each pin reaches its domain's registers only through the test-mode reset bypass, which synthesis built as an OA222 mux with a consensus term: with scan_mode at 0 its output is the synchronizer's alone, so no register sees the raw reset; each partition's reset register clears with the synchronized core reset and releases on the clk edge after it"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins pass the synchronizers, so that the tester controls every reset"

# Ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_regbus.answer_toggle_q", "u_ring.request_toggle_q"]
reason = "toggle handshake of the ring node, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_data_q", "u_ring.access_addr_q", "u_ring.access_write_q", "u_regbus.answer_data_q"]
reason = "access and answer words are held from before their toggle until the other side has taken them"

# Scan
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_rollup.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "the partitions' chain inputs carry data only in shift, which times them; in func scan_en holds every scan flop on its functional input"

# Release 1.1 power on the bench workload at TT. The bench cannot see a memory clock gate that
# never closes, since the macro's own enable still decides each access, so the power must.
[[goal]]
figure = "power_mw"
max = 275.0
