# Setup ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(TCU_FLOW_SDC)
set_propagated_clock [all_clocks]

# Clear the marks that kept repair off the scan hops within one leaf
set marked 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr marked
  }
}
puts "eco_setup: $marked nets no longer marked against repair"

# Read the routed wires' parasitics
# The SPEF comes from a session of its own, because extraction drops the router's
# patches from the database, which would then be written without them. Each corner
# reads it on its own, since a single read leaves the fast corner's hold a few
# picoseconds off.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco_setup: before the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each cell's place and master
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}

# Swap threshold voltage on the failing paths
# A swap to SLVT keeps the cell's footprint and pin shapes, so no wire has to
# move. The worst path's logic cells are swapped together, and the paths are
# timed again, until every path clears the margin, which covers the difference
# between this extraction and sign-off's. Registers, clock cells and hold buffers
# keep their threshold.
set margin 10
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  set swapped 0
  foreach pin [[[lindex $ends 0] path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst [lindex $cell 0]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG|DFF)} $master] || [regexp {^(clkbuf|clkload|delaybuf|hold)} $name]} continue
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr swapped
  }
  puts [format "eco_setup: round %d, worst slack %.1f ps, %d cells swapped" $round \
    [sta::time_sta_ui [[lindex $ends 0] slack]] $swapped]
  if {$swapped == 0} {
    utl::error FLW 94 "eco_setup: nothing left to swap on the worst path"
  }
}
puts "eco_setup: after the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check that every cell stayed where it was
set moved 0
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 90 "eco_setup: $name is new"
  }
  lassign [dict get $before $name] location orient master width
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getWidth] != $width} {
    utl::error FLW 91 "eco_setup: $name changed width"
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "eco_setup: $name $master -> [[$inst getMaster] getName]"
    incr swaps
  }
}
if {$moved > 0} {
  utl::error FLW 92 "eco_setup: $moved cells moved"
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 93 "eco_setup: the cell count changed"
}
puts "eco_setup: $swaps cells swapped, none moved"
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_2_route_setup.odb
