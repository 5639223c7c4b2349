# Kit views at the slow and the fast corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_master [dict get {hhd_slice fakeregfile_128x64 hhd_rollup fakeram_256x64} $level]
puts "corners: asap7, slow and fast, macro $macro_master"

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# Cell timing of both corners, each with the macro's typical view
define_corners slow fast
foreach {name corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $name $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty -corner $name $lib_dir/$macro_master.lib
}

# Barred cells, as in placement
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*xp67_ASAP7*}

# Wire estimates of the kit
source $platform/setRC.tcl

# Clock wires priced as M5 (19 ohm/um), where the trunks run, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Slew and load repair, and the count of misses, with the scan enables free. The constraints
# hold them by case analysis, which takes their nets to every flop out of both, while sign-off
# limits those nets too.
proc repair_electrical {margin} {
  set enables [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $enables
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 $enables
}

proc electrical_misses {} {
  set enables [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $enables
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $enables
  return $misses
}

# Wiring faults beyond the router's markers, such as loops and dangling wires. OpenROAD has no
# such count, so only the layout tool's hook gives one.
proc wiring_faults {} {
  return "not counted"
}

# Settings of the layout tool, last
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
