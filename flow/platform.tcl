# Kit views and corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set macro_master [dict get {hhd_slice fakeregfile_128x64 hhd_rollup fakeram_256x64} $level]
puts "platform: asap7, corner $corner, macro $macro_master"

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# Cell timing first, since the first library sets the units (ps, fF)
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}

# Macro timing, typical only
read_liberty $lib_dir/$macro_master.lib

# Barred cells
#   DFFHQx4 has no scan twin, and other flop kinds have no place here.
#   The smallest drives crowd M1 pins, but hold repair may use the HB delay cells.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*xp67_ASAP7*}

# Wire estimates of the kit
source $platform/setRC.tcl
