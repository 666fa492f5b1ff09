# Abstract check in a scratch top

set lef_file $::env(VIEWS_LEF)
set work [file normalize $::env(VIEWS_CHECK_DIR)]
if {![file exists $lef_file]} {
  utl::error FLW 75 "abstract_check: $lef_file is missing"
}
file mkdir $work

# Print and count a failure
set ::failures 0
proc fail {message} {
  puts "abstract_check: FAIL $message"
  incr ::failures
}

# Read the kit and the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
puts "abstract_check: reading $lef_file"
read_lef $lef_file
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster tcu]
if {$master eq "NULL"} {
  utl::error FLW 76 "abstract_check: $lef_file defines no tcu"
}

# Locate the L and the notch from the outline settings
proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
set width [dbu $::env(OUTLINE_WIDTH)]
set height [dbu $::env(OUTLINE_HEIGHT)]
set notch_x [expr {$width - [dbu $::env(NOTCH_WIDTH)]}]
set notch_y [expr {$height - [dbu $::env(NOTCH_HEIGHT)]}]
set arms [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
set notch [list $notch_x $notch_y $width $height]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "the abstract is [$master getWidth] by [$master getHeight], not $width by $height"
}

# Measure the overlap of a box with a list of boxes
proc overlap {box boxes} {
  lassign $box x1 y1 x2 y2
  set area 0
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    set dx [expr {min($x2, $u2) - max($x1, $u1)}]
    set dy [expr {min($y2, $v2) - max($y1, $v1)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + wide($dx) * $dy}]
    }
  }
  return $area
}

# Check that every routing layer is obstructed over the whole L and nowhere in the notch
set arm_area [expr {wide($width) * $notch_y + wide($notch_x) * ($height - $notch_y)}]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend routing_layers [$layer getName]
  set boxes {}
  foreach obs [$master getObstructions] {
    if {[$obs getTechLayer] eq $layer} {
      lappend boxes [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    }
  }
  set covered 0
  foreach arm $arms {
    incr covered [overlap $arm $boxes]
  }
  if {$covered < $arm_area} {
    fail "[$layer getName] obstructs [expr {100.0 * $covered / $arm_area}]% of the L"
  }
  if {[overlap $notch $boxes] > 0} {
    fail "[$layer getName] is obstructed in the notch"
  }
}
puts "abstract_check: obstructions read on [llength $routing_layers] routing layers"

# Sort the block's signal pins by edge
set west_pins {}
set notch_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    lappend west_pins [$mterm getName]
  } elseif {([$box xMax] == $notch_x && [$box yMin] >= $notch_y) || ([$box yMax] == $notch_y && [$box xMin] >= $notch_x)} {
    lappend notch_pins [$mterm getName]
  }
}
puts "abstract_check: [llength $west_pins] pins on the west edge, [llength $notch_pins] on the notch faces"
if {[llength $west_pins] < 4 || [llength $notch_pins] < 8} {
  utl::error FLW 77 "abstract_check: too few pins on the west edge or the notch faces"
}

# Snap a length to a track
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Write a scratch top
# The block sits 21.6 um inside the die, on the site and track grids. A fakeram in the
# notch stands in for the L1 data array and takes pins from both notch faces. Two
# more nets run from buffers by the die's edge to ports across the arms, one from
# west to east and one from north to south. One probe cell is dropped in the south
# arm and one in the free part of the notch.
set offset [dbu 21.6]
set die_width [expr {$width + 2 * $offset}]
set die_height [expr {$height + 2 * $offset}]
set right [expr {$offset + $notch_x}]
set lift [expr {$offset + $notch_y}]
set arm_y [snap [expr {$offset + [dbu 50]}] 12 48]
set arm_x [snap [expr {$offset + [dbu 50]}] 12 48]
set probe_x [expr {$right + [dbu 60]}]
set probe_y [expr {$lift + [dbu 60]}]
set buffer BUFx2_ASAP7_75t_R

set def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN scratch_top ;\n"
append def "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;\n"
set rows [expr {($die_height - [dbu 2.16]) / [dbu 0.27]}]
set sites [expr {($die_width - [dbu 2.16]) / [dbu 0.054]}]
for {set row 0} {$row < $rows} {incr row} {
  append def "ROW row$row asap7sc7p5t [dbu 1.08] [expr {[dbu 1.08] + $row * [dbu 0.27]}] [expr {$row % 2 ? "FS" : "N"}] DO $sites BY 1 STEP [dbu 0.054] 0 ;\n"
}

append def "COMPONENTS 8 ;\n"
append def "- block tcu + FIXED ( $offset $offset ) N ;\n"
append def "- array fakeram_256x64 + FIXED ( [expr {$right + [dbu 19.44]}] [expr {$lift + [dbu 19.44]}] ) N ;\n"
append def "- cross_buffer0 $buffer + PLACED ( [dbu 5.4] $arm_y ) N ;\n"
append def "- cross_driver0 $buffer + PLACED ( [dbu 10.8] $arm_y ) N ;\n"
append def "- cross_buffer1 $buffer + PLACED ( $arm_x [expr {$die_height - [dbu 5.4]}] ) N ;\n"
append def "- cross_driver1 $buffer + PLACED ( $arm_x [expr {$die_height - [dbu 10.8]}] ) N ;\n"
append def "- probe_arm $buffer + PLACED ( [expr {$offset + [dbu 60]}] [expr {$offset + [dbu 60]}] ) N ;\n"
append def "- probe_notch $buffer + PLACED ( $probe_x $probe_y ) N ;\n"
append def "END COMPONENTS\n"

# Place pins 84 nm long and one track wide, on M4 at the west and east edges and on M5
# at the others
set pins {}
foreach index {0 1 2 3} {
  lappend pins west_in$index west$index INPUT west [snap [expr {$offset + [dbu 10] + $index * [dbu 0.96]}] 12 48]
}
lappend pins cross_in0 cross_in0 INPUT west $arm_y cross_out0 cross_out0 OUTPUT east $arm_y
lappend pins cross_in1 cross_in1 INPUT north $arm_x cross_out1 cross_out1 OUTPUT south $arm_x
append def "PINS [expr {[llength $pins] / 5}] ;\n"
foreach {name net direction edge along} $pins {
  switch $edge {
    west {set shape "M4 ( 0 -12 ) ( 84 12 )"; set place "0 $along"}
    east {set shape "M4 ( -84 -12 ) ( 0 12 )"; set place "$die_width $along"}
    north {set shape "M5 ( -12 -84 ) ( 12 0 )"; set place "$along $die_height"}
    south {set shape "M5 ( -12 0 ) ( 12 84 )"; set place "$along 0"}
  }
  append def "- $name + NET $net + DIRECTION $direction + USE SIGNAL + LAYER $shape + PLACED ( $place ) N ;\n"
}
append def "END PINS\n"

# Connect the block to the ports, the array and the buffers
set nets {}
foreach name [lrange $west_pins 0 3] index {0 1 2 3} {
  lappend nets "- west$index ( PIN west_in$index ) ( block $name ) ;"
}
set step [expr {[llength $notch_pins] / 8}]
for {set index 0} {$index < 8} {incr index} {
  lappend nets "- notch$index ( block [lindex $notch_pins [expr {$index * $step}]] ) ( array wd_in\[$index\] ) ;"
}
foreach index {0 1} {
  lappend nets "- cross_in$index ( PIN cross_in$index ) ( cross_buffer$index A ) ;"
  lappend nets "- cross$index ( cross_buffer$index Y ) ( cross_driver$index A ) ;"
  lappend nets "- cross_out$index ( cross_driver$index Y ) ( PIN cross_out$index ) ;"
}
append def "NETS [llength $nets] ;\n[join $nets "\n"]\nEND NETS\nEND DESIGN\n"

set def_file $work/scratch_top.def
set stream [open $def_file w]
puts -nonewline $stream $def
close $stream

# Read the scratch top
read_def $def_file
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set block_inst [$block findInst block]

# Legalize the cells around the fixed block and array
detailed_placement

# Check that no cell overlaps the L
# The arms and the notch are moved to the block's place in the scratch top. The
# inner boxes are the L less a band of 0.3 um along its edge, where wires may reach
# the pins from outside.
proc shift {box distance} {
  return [lmap value $box {expr {$value + $distance}}]
}
set placed_arms [lmap arm $arms {shift $arm $offset}]
set placed_notch [shift $notch $offset]
set band [dbu 0.3]
set inner [list [shift [list $band $band [expr {$width - $band}] [expr {$notch_y - $band}]] $offset] \
  [shift [list $band $band [expr {$notch_x - $band}] [expr {$height - $band}]] $offset]]
foreach inst [$block getInsts] {
  if {$inst eq $block_inst} continue
  set box [$inst getBBox]
  if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $placed_arms] > 0} {
    fail "[$inst getName] overlaps the L after detailed placement"
  }
}
set probe [[$block findInst probe_notch] getBBox]
set in_notch [expr {[overlap [list [$probe xMin] [$probe yMin] [$probe xMax] [$probe yMax]] [list $placed_notch]] > 0}]
puts [format "abstract_check: the notch probe placed at %.3f %.3f is legalized to %.3f %.3f, %s the notch" \
  [expr {$probe_x / double($dbu)}] [expr {$probe_y / double($dbu)}] [expr {[$probe xMin] / double($dbu)}] [expr {[$probe yMin] / double($dbu)}] \
  [expr {$in_notch ? "inside" : "outside"}]]

# Route the scratch top
set_routing_layers -signal M2-M7
global_route
set drc_report $work/scratch_top_drc.rpt
detailed_route -output_drc $drc_report
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} {
  utl::error FLW 84 "abstract_check: detailed routing left no DRC record"
}
set violations [$markers getMarkerCount]
if {$violations} {
  fail "detailed routing leaves $violations violations, in $drc_report"
}

# Check that no wire enters the L beyond the pins
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
set in_notch_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] is not routed"
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[overlap $box $inner] > 0} {
        fail "net [$net getName] has a wire in the L at $box"
      }
      if {[overlap $box [list $placed_notch]] > 0} {
        incr in_notch_shapes
      }
    }
  }
}
puts "abstract_check: $routed nets routed with $violations violations, $in_notch_shapes wire shapes in the notch"
if {!$in_notch_shapes} {
  fail "no wire reaches into the notch"
}

# Verdict
if {$::failures} {
  puts "abstract_check: $::failures failures with $lef_file"
  exit 1
}
puts "abstract_check: passed with $lef_file"
