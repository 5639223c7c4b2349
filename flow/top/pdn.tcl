# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels: M1 and M2 rails under M7 straps over the whole die, which are the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing [expr {$strap_pair_step - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch * 3 / 4 - $strap_pair_step}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}

# Partitions: their M6 supply pins meet the M7 straps that cross them.
# The deck wants V6 cuts 45 nm apart, more than the default arrays give.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {hhd_slice hhd_rollup} \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# More M7 over the partitions
source flow/top/partition_straps.tcl
