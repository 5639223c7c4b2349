# Top level, scan shift mode

set_units -time ps -capacitance fF

# Core clock period in ps, by grade: 840 (1,190.5 MHz) or 800 (1,250 MHz). The flow and the
# 1,250 MHz sign-off set CLK_PERIOD_PS, and every budget below keeps its share of the period.
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) } else { set clk_period 840 }
if {![string is integer -strict $clk_period] || $clk_period <= 0} { error "CLK_PERIOD_PS is not a period in ps: $clk_period" }

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set ring [at_mean_arrival ring_clk]

# Ring ports, and the last chain, which runs on ring_clk
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ring_in [get_ports [list ring_in_valid {ring_in_data[*]} "scan_in\[$ring_chain\]"]]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports [list ring_out_valid {ring_out_data[*]} "scan_out\[$ring_chain\]"]]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Every other clocked port on clk
set core_names {key_valid key_data[*] bus_in_data[*] bus_in_side[*] rpt_ready scan_en scan_mode}
set core_out_names {bus_out_data[*] bus_out_side[*] rpt_valid rpt_data[*]}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_names "scan_in\[$chain\]"
    lappend core_out_names "scan_out\[$chain\]"
}
set core_in [get_ports $core_names]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports $core_out_names]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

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
# The two clocks stay asynchronous in shift, and no chain crosses between them.
# The functional crossing keeps its bound of one core period so that the same
# wires pass in both modes, and hold is not checked on it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
