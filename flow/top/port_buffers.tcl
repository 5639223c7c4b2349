# Port buffers

# Give each port that meets logic or a partition's pin a buffer of its own, at the pin. Inputs
# need one where any load is no buffer, outputs where the driver is none. Clock ports are left
# to the tree, and constant outputs switch nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {clk ring_clk}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB|INV)} [$master getName]] && ![string match TIE* [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "port_buffers: $buffered ports buffered"
