# Input buffers on the routed design
#
# The clock stage buffers every input that its hold repair leaves meeting logic
# (flow/input_buffers.tcl). A routed design laid out before that, such as run
# 43's, gets the same buffers here, and the two nets of each are routed again
# around the existing wires; no other cell moves. A design that needs none is
# written unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_setup.odb 5_1_grt.sdc
set block [ord::get_db_block]

source [file join [file dirname [info script]] input_buffers.tcl]

# Note each cell's place, to show afterwards that none of them moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set ports [unbuffered_ports $block]
puts "port_buffers: [llength $ports] ports meet logic with no buffer: [lmap p $ports {$p getName}]"

# A design whose inputs all drive one buffer is written unchanged
if {[llength $ports] == 0} {
  puts "port_buffers: every signal input port drives one buffer"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# One buffer at each such port
set rerouted [buffer_inputs $block $ports]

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
foreach net $rerouted {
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
