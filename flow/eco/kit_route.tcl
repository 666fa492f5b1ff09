# Kit update: routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KIT_ROUTE_IN) ../base/6_final.sdc
set block [ord::get_db_block]

# Route the changed nets, with the nets that the route cannot keep
source $::env(TCU_ROOT)/flow/reroute.tcl
reroute_open_nets $block kit_route_$::env(KIT_ROUTE_OUT)

# Repair antennas on the new wires
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $::env(REPORTS_DIR)/kit_antennas_$::env(KIT_ROUTE_OUT)_$round.log]} break
  puts "kit_route: antenna round $round"
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/kit_route_$::env(KIT_ROUTE_OUT)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/kit_route_$::env(KIT_ROUTE_OUT)_maze.log -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 130 "kit_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(KIT_ROUTE_OUT).odb
