# Margin on the base nets that the sticky rule reads
#   Budgets of the margin that the trial of the metal-only ECO wrote for release 1.1's slice, moved
#   from numbered nets to the RTL names of the bits that they carry in release 1.2's routed netlist:
#   _14046_, _14050_, _14058_, _14054_, _14070_ and _14066_ are bits 18 to 23 of the chosen count.
#   Each budget is what the 840 ps limit left below the period. Sign-off times every path to the
#   full period.
set_max_delay [expr {$clk_period - 179}] -through [get_nets {chosen_count\[18\]}]
set_max_delay [expr {$clk_period - 145}] -through [get_nets {chosen_count\[19\]}]
set_max_delay [expr {$clk_period - 216}] -through [get_nets {chosen_count\[20\]}]
set_max_delay [expr {$clk_period - 219}] -through [get_nets {chosen_count\[21\]}]
set_max_delay [expr {$clk_period - 146}] -through [get_nets {chosen_count\[22\]}]
set_max_delay [expr {$clk_period - 140}] -through [get_nets {chosen_count\[23\]}]
