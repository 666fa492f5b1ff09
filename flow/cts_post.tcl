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
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set um [$block getDbUnitsPerMicron]
set macro_buffers 0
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
  puts [format "cts_post: %s on %s, driver %.1f um away" $name [$best getName] \
    [expr {$best_distance / double($um)}]]

  # Buffer a far macro at its pin
  # Over a long wire the leaf driver's edge reaches the macro pin too slowly (104 ps
  # at TT for 56 um), so a buffer beside the pin drives it.
  if {$best_distance > 20 * $um} {
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$macro_buffers]
    set macro_net [odb::dbNet_create $block clknet_macro_$macro_buffers]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set buffer_x [expr {[$macro_box xMin] - 3 * $um - [$clock_buffer getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + 3 * $um}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_buffers
  } else {
    $pin connect $best
  }
}
puts "cts_post: $macro_buffers macro clock buffers"

# Split the widest leaves
# A leaf buffer whose sinks spread far gives slow edges (up to 64 ps at TT against
# 60), mostly on the store buffer's gated clocks, whose entry bits lie by their
# byte lanes. The sink count times the spread of the sinks stands for the leaf's
# load. Each such leaf is cut in two along its longer side, a copy of the buffer
# drives one half, and each buffer moves to the middle of its own half. The tree's
# dummy loads stay on the first half.
set split_limit 450
set splits 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  if {[[$driver getInst] getMaster] ne $clock_buffer} continue
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [lsearch -exact $sinks $iterm] < 0 && ![string match clkload* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  if {$others > 0} continue
  set box [$net getTermBBox]
  set spread [expr {double([$box dx] + [$box dy]) / $um}]
  if {[llength $sinks] * $spread <= $split_limit} continue

  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set ordered {}
  foreach sink $sinks {
    set sink_box [$sink getBBox]
    set x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
    set y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
    lappend ordered [list [expr {$axis ? $y : $x}] $x $y $sink]
  }
  set ordered [lsort -real -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]

  set driver_inst [$driver getInst]
  set input [[$driver_inst findITerm A] getNet]
  set copy [odb::dbInst_create $block $clock_buffer clkbuf_split_$splits]
  set copy_net [odb::dbNet_create $block clknet_split_$splits]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  foreach group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] \
          buffer [list $driver_inst $copy] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry key x y sink
      incr sum_x $x
      incr sum_y $y
      if {$buffer eq $copy} {
        $sink connect $copy_net
      }
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "cts_post: split %s, %d sinks over %.1f um" [$net getName] [llength $sinks] $spread]
  incr splits
}
puts "cts_post: $splits leaves split"

# Buffer the new macro clock wires
estimate_parasitics -placement
repair_clock_nets

# Order the scan chains along the built tree, then repair slew and load on the
# nets that the new order changed
source $::env(TCU_SCAN_RESTITCH)
estimate_parasitics -placement
repair_design_helper

# Read the constraints again with the tree in place
# Port budgets then count from the built tree's mean arrival. ORFS has unset
# SDC_FILE by now, so the flow's constraints come by their own name.
set ::clock_tree_built 1
read_sdc $::env(TCU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the tree
# Hold is repaired to the flow's margin everywhere but on the scan hops within one
# leaf, which are held out of that pass and then repaired to their own margin. They
# stay marked so that repair at global route, which reads the flow's margin, leaves
# them too; the routed design's setup ECO clears the marks.
report_worst_slack -max
report_worst_slack -min
set leaf_hops [scan_leaf_hop_nets $block]
foreach net $leaf_hops {
  $net setDoNotTouch 1
}
puts "cts_post: [llength $leaf_hops] scan hops within one leaf held out of the first hold pass"
repair_timing_helper
foreach net $leaf_hops {
  $net setDoNotTouch 0
}
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(TCU_LEAF_HOLD_MARGIN) -verbose
set leaf_hops [scan_leaf_hop_nets $block]
foreach net $leaf_hops {
  $net setDoNotTouch 1
}
puts "cts_post: [llength $leaf_hops] scan hops within one leaf left without a hold buffer"

# Buffer each input that hold repair left meeting logic
# A hold buffer put on an input's net for some of its loads leaves the others on
# the port (scan_en in run 43). One buffer beside the pin takes all of them.
source [file join [file dirname [info script]] input_buffers.tcl]
set ports [unbuffered_ports $block]
puts "cts_post: [llength $ports] inputs meet logic with no buffer: [lmap p $ports {$p getName}]"
buffer_inputs $block $ports
set ports [unbuffered_ports $block]
if {[llength $ports] > 0} {
  utl::error FLW 144 "cts_post: [lmap p $ports {$p getName}] still meet logic with no buffer"
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
