# Margin for the sticky rule
#   A metal-only ECO keeps every cell's master, so the flow holds the registers whose next state
#   the rule changes to the period less the slack that the rule's spare-cell logic cost them in
#   the trial on release 1.1's slice (run r11, worst of each group, slow corner on global routes
#   after relief of overloaded nets). Sign-off times these registers to the full period.

set_max_delay [expr {$clk_period - 255}] -to [get_pins {g_way*.u_way.forward_history1*/D g_way*.u_way.forward_history2*/D \
  g_way*.u_way.forward_memory*/D g_way*.u_way.forward_write*/D}]
set_max_delay [expr {$clk_period - 205}] -to [get_pins {g_way*.u_way.way_stale*/D}]
set_max_delay [expr {$clk_period - 371}] -to [get_pins {write_mask*/D}]
