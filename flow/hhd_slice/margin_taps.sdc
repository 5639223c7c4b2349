# Margin on the base nets that the sticky rule reads
#   Written by the trial of the metal-only ECO (make metal-trial-hhd_slice), from the paths that
#   it left under 20 ps at the slow corner on global routes. Each net is held to the period less
#   its slack in the base, the trial's shortfall and that guard, so that it arrives early enough
#   for the rule's spare-cell logic behind it. Sign-off times every path to the full period.
set_max_delay 661 -through [get_nets {_14046_}]
set_max_delay 695 -through [get_nets {_14050_}]
set_max_delay 621 -through [get_nets {_14054_}]
set_max_delay 624 -through [get_nets {_14058_}]
set_max_delay 700 -through [get_nets {_14066_}]
set_max_delay 694 -through [get_nets {_14070_}]
