# Kit update: routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KIT_ROUTE_IN) ../base/6_final.sdc
set block [ord::get_db_block]

# Take the wires off the nets of the listed pins
# The router stops with DRT-1231 when a later pass rips up an untouched net whose
# pin then finds no access point. Routed from the start, such a net gets one. A
# pin is named by the start of its instance's name, without escapes, and the
# pin's name.
foreach entry [split $::env(KIT_UNROUTE_PINS)] {
  if {$entry eq ""} continue
  lassign [split $entry :] prefix pin
  set found 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "kit_route: wires taken off [[$iterm getNet] getName] of [$inst getName]/$pin"
    incr found
  }
  if {$found != 1} {
    utl::error FLW 131 "kit_route: $entry names $found pins, not one"
  }
}

# Count the nets left to route
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "kit_route: $open_nets nets to route"

# Route the open nets globally
# The global router leaves the nets that still have wires as they are.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/kit_congestion_$::env(KIT_ROUTE_OUT).rpt -verbose

# Route the open nets around the existing wires
detailed_route -output_drc $::env(REPORTS_DIR)/kit_route_drc_$::env(KIT_ROUTE_OUT).rpt \
  -output_maze $::env(RESULTS_DIR)/kit_maze.log -verbose 1

# Repair antennas on the new wires
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $::env(REPORTS_DIR)/kit_antennas_$::env(KIT_ROUTE_OUT)_$round.log]} break
  puts "kit_route: antenna round $round"
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/kit_route_drc_$::env(KIT_ROUTE_OUT).rpt \
    -output_maze $::env(RESULTS_DIR)/kit_maze.log -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 130 "kit_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(KIT_ROUTE_OUT).odb
