# hhd_rollup function mode

# Units are ps and fF, from the cell libraries.
source /opt/signoff/sdc.tcl

# Core clock period in ps, by grade: 840 (1,190.5 MHz) or 800 (1,250 MHz). The flow and the
# 1,250 MHz sign-off set CLK_PERIOD_PS, and every budget below keeps its share of the period.
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) } else { set clk_period 840 }
if {![string is integer -strict $clk_period] || $clk_period <= 0} { error "CLK_PERIOD_PS is not a period in ps: $clk_period" }

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off: in function mode the tester drives scan_en and scan_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set budget [expr {round(0.6 * $clk_period)}]
set hold_margin -40

# Candidates from the slices
set candidate_inputs [get_ports {cand_valid[*] cand_data[*]}]
set_input_delay {*}$outside -max $budget $candidate_inputs
set_input_delay {*}$outside -min $hold_margin $candidate_inputs
set_output_delay {*}$outside -max $budget [get_ports {cand_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cand_credit[*]}]

# Reports to the top
set_output_delay {*}$outside -max $budget [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports rpt_credit]
set_input_delay {*}$outside -min $hold_margin [get_ports rpt_credit]

# Register bus and window
set register_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] win_end}]
set_input_delay {*}$outside -max $budget $register_inputs
set_input_delay {*}$outside -min $hold_margin $register_inputs
set_output_delay {*}$outside -max $budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min $hold_margin [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $hold_margin [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Candidate and baseline memories have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
