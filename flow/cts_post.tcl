# Clock tree completion and timing repair

set block [ord::get_db_block]

# Find the clock port above a tree net through buffers alone
# A net below a clock gate or an inverter gives no root, so no macro hangs there.
proc tree_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang each SRAM on the nearest leaf of its register tree
# A leaf is a buffer-driven net of the tree that reaches register clock pins. The
# nearest leaf driver gives the macro the latency of the registers beside its pins.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend leaves [list $net [tree_root $net] $x $y]
}
foreach {name root} $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "cts_post: no leaf of $root near $name"
  }
  $pin connect $best
  puts [format "cts_post: %s on %s, driver %.1f um away" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Buffer the new macro clock wires
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree in place
# Port budgets then count from the built tree's mean arrival. ORFS has unset
# SDC_FILE by now, so the flow's constraints come by their own name.
set ::clock_tree_built 1
read_sdc $::env(TCU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the tree
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
