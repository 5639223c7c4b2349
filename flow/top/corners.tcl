# Top level views at the slow and the fast corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set partitions {hhd_slice hhd_rollup}
puts "corners: asap7, slow and fast, partitions $partitions"

# Technology, cells and partition abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition $partitions {
  set lef $::env([string toupper $partition]_LEF)
  puts "corners: $partition abstract $lef"
  read_lef $lef
}

# Cell timing of both corners, each with the partitions' view of that corner and the typical
# view of the memories inside them
define_corners slow fast
foreach {name corner view} {slow SS SLOW fast FF FAST} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $name $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach partition $partitions {
    set lib $::env([string toupper $partition]_LIB_$view)
    puts "corners: $partition at $name, $lib"
    read_liberty -corner $name $lib
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $name $lib_dir/$macro.lib
  }
}

# Barred cells, as in placement, but for the HB delay cells, which hold repair may use now
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}
unset_dont_use {HB*xp67_ASAP7*}

# Wire estimates of the kit
source $platform/setRC.tcl
