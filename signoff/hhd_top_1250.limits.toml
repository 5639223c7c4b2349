# porthcawl-hhd top level, 1,250 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.80

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.80
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.324]

[[timing.port]]
name = ["bus_in_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["bus_out_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.438]
output_ns = [0.0, 0.438]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_key"
max = 2.0

[[goal]]
figure = "bench_report_cycles"
max = 20000

# Outline at RTL freeze: the partitions and channels of at most 12 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 76300
