# Top level, functional mode

set_units -time ps -capacitance fF

# Core clock period in ps, by grade: 840 (1,190.5 MHz) or 800 (1,250 MHz). The flow and the
# 1,250 MHz sign-off set CLK_PERIOD_PS, and every budget below keeps its share of the period.
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) } else { set clk_period 840 }
if {![string is integer -strict $clk_period] || $clk_period <= 0} { error "CLK_PERIOD_PS is not a period in ps: $clk_period" }

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories inside the partitions have a typical view only, so they take 10%
# wherever they are timed, which is flat with the top.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Interface budgets, each its share of the core period
set key_budget [expr {round($clk_period * 340 / 840.0)}]
set bus_budget [expr {round($clk_period * 420 / 840.0)}]
set report_budget [expr {round($clk_period * 460 / 840.0)}]
set port_budget [expr {round($clk_period * 420 / 840.0)}]
set ring [at_mean_arrival ring_clk]

# Key input, west
set key_in [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core -max $key_budget $key_in
set_input_delay {*}$core -min 0 $key_in

# Pass-through bus, in at the west, out at the east
set bus_in [get_ports {bus_in_data[*] bus_in_side[*]}]
set_input_delay {*}$core -max $bus_budget $bus_in
set_input_delay {*}$core -min 0 $bus_in
set bus_out [get_ports {bus_out_data[*] bus_out_side[*]}]
set_output_delay {*}$core -max $bus_budget $bus_out
set_output_delay {*}$core -min 0 $bus_out

# Report stream, north
set report_in [get_ports rpt_ready]
set_input_delay {*}$core -max $report_budget $report_in
set_input_delay {*}$core -min 0 $report_in
set report_out [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -max $report_budget $report_out
set_output_delay {*}$core -min 0 $report_out

# Register ring, south
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports, south. The last chain is the top's ring_clk chain, all others run on clk.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chain_in {scan_en scan_mode}
set core_chain_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $core_chain_in]
set scan_core_out [get_ports $core_chain_out]
set_input_delay {*}$core -max $port_budget $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $port_budget $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set scan_ring_in [get_ports "scan_in\[$ring_chain\]"]
set scan_ring_out [get_ports "scan_out\[$ring_chain\]"]
set_input_delay {*}$ring -max $port_budget $scan_ring_in
set_input_delay {*}$ring -min 0 $scan_ring_in
set_output_delay {*}$ring -max $port_budget $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# Partition chains
# In func scan_en is 0 inside the partitions too, but their timing views carry no such
# condition. Setup from a chain's input port into a partition, and from a partition's chain
# output to its port, is therefore false here: only shift moves data along the chains, and
# the scan ports' budget is that of shift (4 ns of 10 ns), which the shift mode times. Hold
# stays checked on both, since the same wires serve in shift.
set partition_scan_in [get_pins {u_slice*/scan_in[*] u_rollup/scan_in[*]}]
set partition_scan_out [get_pins {u_slice*/scan_out[*] u_rollup/scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}] -to $partition_scan_in
set_false_path -setup -through $partition_scan_out -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Both resets are asserted without a clock and go to the reset synchronizers,
# and in test mode past them to every synchronous reset. Bound their paths into
# registers to one core period so that a release reaches every synchronizer
# within a cycle, and skip hold, which the synchronizers make moot. Their paths
# to output ports, where a reset only drops a valid at once, stay untimed.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets

# Ring crossing
# clk and ring_clk are asynchronous. The ring node crosses by a toggle handshake
# through two-flop synchronizers with its data held stable, so only the wire
# and logic delay of the crossing is bounded, to one core period, and hold is
# not checked on it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
