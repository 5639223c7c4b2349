# ECO revision of the top: the base revision's final layout with the ECO revision's slices
#
# The top's own layout does not change. Its final DEF is read against the ECO slices' abstract
# (HHD_SLICE_LEF and the views point there), and written back as the ECO revision's database,
# layout and netlist. The sign-off's frozen check then compares the two top layouts.

source flow/top/read.tcl
set base_def $::env(ECO_TOP_BASE_DEF)
set out $::env(ECO_TOP_DIR)
set stage [expr {[info exists ::env(ECO_TOP_STAGE)] ? $::env(ECO_TOP_STAGE) : "8_eco"}]

read_def $base_def
set block [ord::get_db_block]
foreach master {hhd_slice hhd_rollup} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  puts "top_eco: $count instances of $master"
}
set slice_lef [[[ord::get_db] findMaster hhd_slice] getLib]
puts "top_eco: hhd_slice from [$slice_lef getName]"

write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/$stage.v
puts "top_eco: wrote $out/$stage.odb, .def and .v"
