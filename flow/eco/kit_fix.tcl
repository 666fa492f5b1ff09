# Kit update: setup fix on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb ../base/6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TCU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(TCU_ROOT)/flow/eco/kit_common.tcl
set banned [kit_read_banned]

# Read the routed wires' parasitics
# The SPEF comes from a session of its own, because extraction drops the router's
# patches from the database, which would then be written without them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(KIT_SPEF)
}
puts "kit_fix: routed design"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Swap threshold voltage on the failing paths
# A faster flavour keeps the cell's footprint and pins, so no wire moves. The
# worst path's logic cells are swapped together until every path clears the
# margin. A swap that would give a banned cell is skipped, and so are registers,
# clock cells and hold buffers. A cell that the path enters and leaves is met at
# two of its pins and is swapped once a round, one flavour at a time.
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(KIT_FIX_MARGIN)
set swaps 0
for {set round 1} {$round <= 40} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  set swapped 0
  set seen [dict create]
  foreach pin [[[lindex $ends 0] path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst [lindex $cell 0]]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG|DFF)} $master] || [regexp {^(clkbuf|clkload|delaybuf|hold)} [$inst getName]]} continue
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
    foreach faster [expr {$flavour eq "R" ? {L SL} : {SL}}] {
      set name ${base}_ASAP7_75t_$faster
      if {[lsearch -exact -sorted $banned $name] >= 0} continue
      set replacement [$db findMaster $name]
      if {$replacement eq "NULL"} continue
      puts "kit_fix: [$inst getName] $master -> $name"
      $inst swapMaster $replacement
      incr swapped
      break
    }
  }
  puts [format "kit_fix: round %d, worst slack %.1f ps, %d cells swapped" $round \
    [sta::time_sta_ui [[lindex $ends 0] slack]] $swapped]
  if {$swapped == 0} {
    utl::error FLW 140 "kit_fix: nothing left to swap on the worst path"
  }
  incr swaps $swapped
}
puts "kit_fix: $swaps cells swapped"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
