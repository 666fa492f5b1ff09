# Kit update: timing fix on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb ../base/6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TCU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(TCU_ROOT)/flow/eco/kit_common.tcl
set banned [kit_read_banned]
set block [ord::get_db_block]
set db [ord::get_db]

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

# Raise the interface hold to release 1.1's
# The top was given release 1.1's hold slack at each interface, at the fast
# corner. This session reads one extraction at both corners, and even with the
# flow's extra 4 ps at the data inputs it reads the port paths about 2 ps above
# sign-off. So each port path below its figure plus the fix margin has its logic
# cells swapped one flavour slower, until it clears or no cell on it can be
# slowed. A swap that would leave the cell's setup slack under the fix margin is
# taken back.
set hold_swaps 0
foreach {prefix floor} [string map {= " "} $::env(KIT_PORT_HOLD)] {
  set ports [get_ports -quiet ${prefix}*]
  if {![llength $ports]} {
    utl::error FLW 141 "kit_fix: no port starts with $prefix"
  }
  set aim [expr {$floor + $margin}]
  set kept [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -from $ports -slack_max $aim \
      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} break
    set count [llength $paths]
    set worst [sta::time_sta_ui [[lindex $paths 0] slack]]

    # Collect the cells first, since a swap retimes the design and drops the paths
    set names [dict create]
    foreach path $paths {
      foreach pin [[$path path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name [lindex $cell 0]]
        if {![dict exists $kept $name]} {
          dict set names $name [lindex $cell 0]
        }
      }
    }

    # Slow each cell by one flavour
    set swapped 0
    dict for {name cell} $names {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|ICG|DFF)} $master] || [regexp {^(clkbuf|clkload|delaybuf)} $name]} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
      set slower ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
      if {[lsearch -exact -sorted $banned $slower] >= 0} continue
      set replacement [$db findMaster $slower]
      if {$replacement eq "NULL"} continue
      set original [$inst getMaster]
      $inst swapMaster $replacement
      set output [get_pins -of_objects $cell -filter "direction==output"]
      set setup_paths [find_timing_paths -path_delay max -through $output -group_path_count 1]
      if {[llength $setup_paths] && [sta::time_sta_ui [[lindex $setup_paths 0] slack]] < $margin} {
        $inst swapMaster $original
        dict set kept $name 1
        puts "kit_fix: $name kept in $master for setup"
        continue
      }
      puts "kit_fix: $name $master -> $slower"
      incr swapped
    }
    puts [format "kit_fix: %s ports, round %d, %d paths under %.2f ps, worst %.1f ps, %d cells swapped" \
      $prefix $round $count $aim $worst $swapped]
    if {$swapped == 0} break
    incr hold_swaps $swapped
  }
  set paths [find_timing_paths -path_delay min -from $ports -group_path_count 1]
  puts [format "kit_fix: %s ports, least hold %.1f ps against %.2f ps" $prefix \
    [sta::time_sta_ui [[lindex $paths 0] slack]] $aim]
}
puts "kit_fix: $hold_swaps cells swapped for interface hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
