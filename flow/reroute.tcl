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

  # Lift the non-default rules of routed nets for the route
  # The router narrows a ruled net to the default width and spacing where it
  # meets a pin. That taper is not written to the database, so a wire read back
  # is checked at the rule's spacing along its whole length, and each kept
  # contact of a clock trunk beside a supply rail or a signal wire reads as a
  # spacing violation (run records 18 and 24). Routed again from the start around
  # the existing wires, the trunks take detours: in run 44 clknet_1_0__leaf_clk
  # grew from 143.6 to 187.9 um and 20 replay queue flops missed hold at FF. Every
  # rule of the tree keeps the default width and doubles the spacing, so the kept
  # wires are legal under the default rule. The rules are lifted while the router
  # runs and given back after it, and a ruled net whose wire the router changed
  # is listed.
  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend lifted [list $net $rule [wire_contacts [$net getWire]]]
      $net setNonDefaultRule NULL
    }
  }
  puts "reroute: rules lifted from [llength $lifted] routed nets"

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

  # Give the rules back, and list the ruled nets that the router changed
  set changed 0
  foreach item $lifted {
    lassign $item net rule contacts
    $net setNonDefaultRule $rule
    if {[$net getWire] eq "NULL" || [wire_contacts [$net getWire]] ne $contacts} {
      puts "reroute: [$net getName] was routed again under the default rule"
      incr changed
    }
  }
  puts "reroute: rules given back to [llength $lifted] nets, $changed of them routed again"
}
