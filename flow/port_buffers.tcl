# Input buffers on the routed design
#
# Hold repair after the clock tree may put a hold buffer on an input port's net
# for some of its loads and leave the others on the port, so that the port meets
# logic with no buffer between. Each such port gets one buffer beside its pin,
# which takes over all of the port's loads. The two nets are routed again around
# the existing wires; no other cell moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_setup.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Signal input ports whose net has a load other than a single buffer
proc unbuffered_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend ports $bterm
  }
  return $ports
}

# Note each cell's place, to show afterwards that none of them moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set ports [unbuffered_ports $block]
puts "port_buffers: [llength $ports] ports meet logic with no buffer: [lmap p $ports {$p getName}]"

# One buffer at each such port
# The buffer starts on the row nearest the pin and is legalized from there.
set buffer_cell BUFx2_ASAP7_75t_R
set rerouted {}
foreach bterm $ports {
  set name [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
  set loads [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -location [list $x $y] -buffer_name port_buffer_$name -net_name port_buffer_${name}_out]
  set inst [$block findInst port_buffer_$name]
  if {$inst eq "NULL" && $buffer ne ""} {
    set inst [sta::sta_to_db_inst $buffer]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 140 "port_buffers: no buffer was made for $name"
  }
  puts "port_buffers: $name now drives [[$inst getMaster] getName] [$inst getName], which drives $loads"
  foreach iterm [$inst getITerms] {
    set n [$iterm getNet]
    if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} {
      lappend rerouted $n
    }
  }
}

# Legalize the new cells alone
detailed_placement
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "port_buffers: $name placed at [$inst getLocation]"
    continue
  }
  lassign [dict get $before $name] location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 141 "port_buffers: $moved cells moved"
}

# Route the nets at the new buffers from the start
# The route also takes the nets that a new route cannot keep, as the kit update's
# does.
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "port_buffers: [$net getName] routed again"
}
source [file join [file dirname [info script]] reroute.tcl]
reroute_open_nets $block port_buffers
if {![design_is_routed]} {
  utl::error FLW 142 "port_buffers: the design has unrouted nets"
}

# Every input port now drives one buffer
set left [unbuffered_ports $block]
if {[llength $left] > 0} {
  utl::error FLW 143 "port_buffers: [lmap p $left {$p getName}] still meet logic with no buffer"
}
puts "port_buffers: every signal input port drives one buffer"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
