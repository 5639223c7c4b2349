# Margin on the base nets that the sticky rule reads
#   Written by the trial of the metal-only ECO (make metal-trial-hhd_slice, flow/eco/slice_eco.tcl)
#   from the paths that it left under 20 ps at the slow corner on global routes, merged with the
#   budgets of flow/hhd_slice/margin_taps.sdc as it found it, the larger kept. Each read net is held
#   by the nearest net behind it that the RTL names, else by its start register, to the period less
#   that object's slack in the base, the trial's shortfall and the guard. Sign-off times every path
#   to the full period.
set_max_delay [expr {$clk_period - 179}] -through [get_nets {chosen_count_upper\[0\]}]
set_max_delay [expr {$clk_period - 145}] -through [get_nets {chosen_count_upper\[1\]}]
set_max_delay [expr {$clk_period - 216}] -through [get_nets {chosen_count_upper\[2\]}]
set_max_delay [expr {$clk_period - 219}] -through [get_nets {chosen_count_upper\[3\]}]
set_max_delay [expr {$clk_period - 169}] -through [get_nets {chosen_count_upper\[4\]}]
set_max_delay [expr {$clk_period - 140}] -through [get_nets {chosen_count_upper\[5\]}]
