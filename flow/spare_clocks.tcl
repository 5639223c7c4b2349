# Spare flop clocks

set block [ord::get_db_block]
set problems {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  incr spare_flops
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend problems "$name has no clock"
    continue
  }

  # Reject a net shared with a memory clock gate or the buffer that feeds one
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $other eq $inst} continue
    if {[string match ICG* [[$other getMaster] getName]] && $pin eq "CLK"} {
      lappend problems "$name shares [$net getName] with the clock gate [$other getName]"
    } elseif {[string match clkbuf_macro* [$other getName]]} {
      lappend problems "$name shares [$net getName] with the macro clock buffer [$other getName]"
    }
  }

  # Walk up to the clock port through buffers and inverters only
  set root {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      lappend problems "$name is behind the clock gate [$source getName]"
      set root gated
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$source findITerm A] getNet]
  }
  if {$root ni {clk gated}} {
    lappend problems "$name is clocked from [expr {$root eq {} ? "no port" : $root}], not from clk"
  }
}

# Stop the stage on any problem, and where no spare flop was found to check
if {$spare_flops == 0} {
  error "spare_clocks: no spare flop to check"
}
foreach problem $problems {
  puts "spare_clocks: $problem"
}
if {[llength $problems]} {
  error "spare_clocks: [llength $problems] problems among $spare_flops spare flops"
}
puts "spare_clocks: $spare_flops spare flops on the clk tree, none behind a clock gate or beside a memory clock gate"
