# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: M1 rails doubled on M2, M5 straps, and M6 straps that are the partition's supply pins.
# The M2 rails cap the rail vias, which the deck's corner rule for V1 needs beside the pins' V1.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop if a supply is in pieces
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "pdn: $net is not connected in one piece"
  }
}
