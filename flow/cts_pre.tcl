# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate is near M2's resistance, while the tree is
# routed on the upper layers.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well before
# the registers around them. They join the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 50 "cts_pre: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
  puts "cts_pre: [$inst getName] taken off [$net getName]"
}
