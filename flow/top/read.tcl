# Top level views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set partitions {hhd_slice hhd_rollup}
puts "read: asap7 at $corner, partitions $partitions"

# Technology, cells and partition abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition $partitions {
  set lef $::env([string toupper $partition]_LEF)
  puts "read: $partition abstract $lef"
  read_lef $lef
}

# Cell timing first, since the first library sets the units (ps, fF)
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}

# Partition timing at the same corner
set view [dict get {SS SLOW FF FAST TT TYPICAL} $corner]
foreach partition $partitions {
  set lib $::env([string toupper $partition]_LIB_$view)
  puts "read: $partition timing $lib"
  read_liberty $lib
}

# The memories inside the partitions, whose typical view the constraints derate
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Barred cells, as in the partitions. The HB delay cells stay barred too, because the repair
# of long wires takes them as buffers. Hold repair after the clock tree frees them. The clock
# gates of the DC family take 60 to 70 ps of enable setup at SS, against 35 to 40 ps for the
# others, which the bus lanes' enables from bus_in_side[0] cannot spare at 800 ps.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}
