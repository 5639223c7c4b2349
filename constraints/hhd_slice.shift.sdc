# hhd_slice scan shift mode

# Units are ps and fF, from the cell libraries.
source /opt/signoff/sdc.tcl

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift held on: the tester drives scan_en and scan_mode high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set budget 4000
set hold_margin -40

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $hold_margin [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {rst_n slice_id[*] key_valid key_data[*] key_epoch win_end win_warn cand_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {cand_valid cand_data[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min $hold_margin $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Way memories have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
