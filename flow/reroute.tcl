# Routing of the open nets of a routed design
# Used by the kit update's route and by the input buffers on the closed design.
# Each call takes the wires off the nets that a new route cannot keep, routes
# every open net globally and then in detail around the existing wires, and
# writes the violations of every pass under the given stem, so that a route that
# stalls can be read where it stalls, while it runs (run 29).

source [file join [file dirname [info script]] eco stale_contacts.tcl]

proc reroute_open_nets {block stem} {
  # Take the wires off nets that meet a pin away from its access points
  # A kept wire may end on a pin at a point that is not one of the access points
  # that this session finds. When a later pass rips such a net up in a worker that
  # holds the contact but none of the pin's points, the router stops with DRT-1231
  # (runs 19 and 20). Routed from the start, the net gets an access point.
  pin_access
  set stale [stale_contact_nets $block $::env(REPORTS_DIR)/${stem}_stale_contacts.rpt]
  foreach net $stale {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: wires taken off [llength $stale] nets with a stale pin contact"

  # Take the wires off the nets with a non-default rule
  # The router narrows such a net to the default width and spacing where it meets
  # a pin. That taper is not written to the database, so a wire read back is
  # checked at the rule's spacing along its whole length, and each kept contact of
  # a clock trunk or root net beside a supply rail reads as a spacing violation:
  # 1,165 of the 3,822 violations after the second pass of run 29, unchanged in
  # its third. Routed again from the start, under the same rule and on the clock
  # layers that the database holds, each net is tapered as in the closed flow.
  # The clock tree's cells and sinks are unchanged, but a trunk routed again
  # around the existing wires can take a detour: in run 44 clknet_1_0__leaf_clk
  # grew from 143.6 to 187.9 um and 20 replay queue flops missed hold at FF.
  # Keeping the wires with the rules lifted during the route does not help: the
  # router still checks them at the rule's spacing, and 1,763 of the 1,765
  # violations after the second pass of run 45 are on clock nets, 1,076 of them
  # against a supply rail on M1 or M2.
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ruled
    }
  }
  puts "reroute: wires taken off $ruled nets with a non-default rule"

  # Count the nets left to route
  set open_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
    }
  }
  puts "reroute: $open_nets nets to route"

  # Route the open nets globally
  # The global router leaves the nets that still have wires as they are.
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt -verbose

  # Route the open nets around the existing wires
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -drc_report_iter_step 1 -verbose 1
}
