# Scan flop swap

# Replace every flop by its scan twin, but the synchronizer stages. DFFHQN and SDFH both give
# QN = !D in function, so no inverter is needed. The twin has two more pins, so it is a new
# instance of the same name. SI loops back from QN until the chains are stitched after global
# placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  if {[regexp {sync_stage[12]_q} $name]} {
    incr kept
    continue
  }

  # Note the nets, then rebuild the flop as SDFH
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer stages kept"
