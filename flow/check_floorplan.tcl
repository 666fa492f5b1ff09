# Floorplan and scan check

set target_utilization 52.0
set utilization_tolerance 1.5
set slvt_limit 28.0
set top_signal_layer M7

puts "check_floorplan: reading $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Outline in database units
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set width [um $::env(OUTLINE_WIDTH)]
set height [um $::env(OUTLINE_HEIGHT)]
set notch_x [expr {$width - [um $::env(NOTCH_WIDTH)]}]
set notch_y [expr {$height - [um $::env(NOTCH_HEIGHT)]}]
set margin [um $::env(CORE_MARGIN)]

# Run each check, counting failures
# A check that stops with a Tcl error counts as failed.
set ::failures {}
proc fail {message} {
  puts "check_floorplan: FAIL $message"
  lappend ::failures $message
}
proc check {name body} {
  puts "check_floorplan: checking $name"
  if {[catch {uplevel 1 $body} message]} {
    fail "$name could not run: $message"
  }
}

# Tell whether a box reaches into the notch
proc in_notch {box} {
  global notch_x notch_y width height
  return [expr {[$box xMax] > $notch_x && [$box xMin] < $width && [$box yMax] > $notch_y && [$box yMin] < $height}]
}

check "outline" {
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $width || [$die yMax] != $height} {
    fail "die box [$die xMin] [$die yMin] [$die xMax] [$die yMax] is not the outline setting"
  }
  set expected [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
  set outline [lmap value $::env(DIE_AREA) {um $value}]
  if {$outline ne $expected} {
    fail "DIE_AREA $::env(DIE_AREA) is not the L of the outline settings"
  }
  set box_area [expr {double($width) * $height}]
  set notch_share [expr {100.0 * ($width - $notch_x) * ($height - $notch_y) / $box_area}]
  puts [format "check_floorplan: notch is %.1f%% of the box" $notch_share]
  if {$notch_share < 22.5 || $notch_share > 27.5} {
    fail [format "notch is %.1f%% of the box, not about a quarter" $notch_share]
  }
}

check "utilization over the L" {
  set core_l [expr {(double($width) - 2 * $margin) * ($height - 2 * $margin) - double($width - $notch_x) * ($height - $notch_y)}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l}]
  puts [format "check_floorplan: cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.2f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_l / $dbu / $dbu}] $utilization]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is outside %.1f +- %.1f%%" $utilization $target_utilization $utilization_tolerance]
  }
}

check "row lengths" {
  set short 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < [um 14.0]} {
      incr short
      if {$short <= 5} {
        fail [format "row %s is %.2f um long, too short for its taps" [$row getName] [expr {[$box dx] / double($dbu)}]]
      }
    }
  }
  puts "check_floorplan: [llength [$block getRows]] rows, $short shorter than 14 um"
}

check "notch keep-outs" {
  foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
      fail "row [$row getName] reaches into the notch"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
      fail "instance [$inst getName] lies in the notch"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[in_notch $shape]} {
          fail "grid shape of [$net getName] on [[$shape getTechLayer] getName] lies in the notch"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [in_notch [$wire getBBox]]} {
      fail "wire of [$net getName] reaches into the notch"
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    fail "no hard placement blockage covers the notch"
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
      dict set obstructed [[$box getTechLayer] getName] 1
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructed $layer]} {
      fail "no routing obstruction covers the notch on $layer"
    }
  }
}

# Pin sides and order
# Each interface has its edge and the span of that edge that it may use, and the lanes
# must follow one another from north to south.

# Find the placed box of one port
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port $name is not placed"
  }
  return [[lindex $pins 0] getBBox]
}

# List the ports that match a pattern
proc pins_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return $found
}

# Check that an interface's pins lie on their span of one edge
# An edge is named by the side of the block that it bounds, as in the pin script.
proc check_side {label patterns edge position from to} {
  set placed 0
  set stray {}
  foreach pattern $patterns {
    foreach name [pins_matching $pattern] {
      set box [pin_box $name]
      switch $edge {
        west { set on [expr {[$box xMin] == $position}]; set along [$box yMin] }
        east { set on [expr {[$box xMax] == $position}]; set along [$box yMin] }
        south { set on [expr {[$box yMin] == $position}]; set along [$box xMin] }
        north { set on [expr {[$box yMax] == $position}]; set along [$box xMin] }
      }
      if {$on && $along >= $from && $along <= $to} {
        incr placed
      } else {
        lappend stray $name
      }
    }
  }
  set side [dict get {west "west edge" south "south edge" east "notch's west face" north "notch's south face"} $edge]
  puts "check_floorplan: $placed $label pins in their span of the $side"
  if {[llength $stray]} {
    fail "[llength $stray] $label pins are off their span of the $side: [lrange [lsort -dictionary $stray] 0 5]"
  }
}

# Find the span of a group of pins along its edge
proc span_of {patterns coordinate} {
  set values {}
  foreach pattern $patterns {
    foreach name [pins_matching $pattern] {
      set box [pin_box $name]
      lappend values [expr {$coordinate eq "y" ? [$box yMin] : [$box xMin]}]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

check "pin sides and order" {
  set lane_patterns {}
  foreach lane {0 1 2} {
    set patterns [list req${lane}_* rsp${lane}_*]
    check_side "lane $lane" $patterns west 0 0 $height
    dict set lane_patterns $lane $patterns
  }
  foreach {upper lower} {0 1 1 2} {
    lassign [span_of [dict get $lane_patterns $upper] y] upper_low
    lassign [span_of [dict get $lane_patterns $lower] y] lower_low lower_high
    if {$lower_high >= $upper_low} {
      fail "lane $lower reaches north of lane $upper on the west edge"
    }
  }
  check_side "line fill" {line_fill_*} east $notch_x $notch_y $height
  check_side "line evict" {line_evict_*} north $notch_y $notch_x $width
  check_side "policy link" {pol_*} south 0 $notch_x $width
  check_side "APB" {apb_*} south 0 0 $notch_x
  check_side "scan" {scan_*} south 0 0 $notch_x
  check_side "clock and reset" {clk rst_n pclk presetn} south 0 0 $notch_x
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
          fail "pin [$bterm getName] is on [[$shape getTechLayer] getName], above $top_signal_layer"
        }
      }
    }
  }
}

check "macros" {
  set macros {}
  set core_x [expr {$margin}]
  set core_y [expr {$margin}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
      fail "macro $name is in [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed]} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {([$box xMin] - $core_x) % [um 0.054] != 0 || ([$box yMin] - $core_y) % [um 0.27] != 0} {
      fail "macro $name at [$box xMin] [$box yMin] is off the placement grid"
    }
    if {[$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] > $width - $margin || [$box yMax] > $height - $margin || [in_notch $box]} {
      fail "macro $name lies outside the core of the L"
    }
  }
  puts "check_floorplan: [llength $macros] macros"
  if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

# Follow a net back through buffers to the instance that drives it
proc source_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "NULL"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

check "scan flops" {
  set scan 0
  set looped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {![string match SDF* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
      continue
    }
    incr scan
    foreach pin {CLK D SE SI QN} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "scan flop [$inst getName] has $pin unconnected"
      }
    }
    if {[source_of [[$inst findITerm SI] getNet]] eq $inst} {
      incr looped
    }
  }
  puts "check_floorplan: $scan scan flops, [llength $plain] other flops"
  foreach flop [lrange $plain 0 9] {
    fail "flop $flop is not a scan flop"
  }
  if {$looped == $scan} {
    puts "check_floorplan: scan chains are not stitched yet; every scan input takes its own flop's output"
  } else {
    puts "check_floorplan: [expr {$scan - $looped}] scan inputs are stitched, $looped still take their own output"
  }
}

check "routing layers and Vt mix" {
  if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_signal_layer"
  }
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          fail "net [$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
  }
  puts "check_floorplan: $routed signal nets have wires"
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] || [string match TAPCELL* $name]} continue
    incr total
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $total}]
  puts [format "check_floorplan: %d of %d cells SLVT (%.1f%%)" $slvt $total $share]
  if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is above %.0f%%" $share $slvt_limit]
  }
}

# Verdict
if {[llength $::failures]} {
  puts "check_floorplan: [llength $::failures] failures"
  exit 1
}
puts "check_floorplan: all checks passed"
