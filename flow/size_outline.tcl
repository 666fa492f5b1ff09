# Outline sizing

set utilization 0.52
set notch_share 0.25
set grid 2.16
set margin $::env(CORE_MARGIN)
set channel 20.0
set band 12.96

# Read the synthesized netlist
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the cells, each flop at the area of its scan twin
set cells 0
set flops 0
set kinds {}
set cell_area 0.0
set flop_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    dict incr macros [$master getName]
    continue
  }
  incr cells
  switch -glob [$master getName] {
    DFF* { dict incr kinds flops }
    ICG* { dict incr kinds "clock gates" }
    BUF* { dict incr kinds buffers }
    INV* { dict incr kinds inverters }
    TIE* { dict incr kinds ties }
    default { dict incr kinds logic }
  }
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    incr flops
    set master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    set flop_area [expr {$flop_area + [area_um2 $master]}]
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
puts [format "size_outline: %d standard cells, %d of them flops, %.1f um2 with flops at scan area (flops %.1f um2)" \
  $cells $flops $cell_area $flop_area]
puts "size_outline: cells by kind: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
dict for {name count} $macros {
  set master [$db findMaster $name]
  puts [format "size_outline: %d x %s, %.2f x %.2f um" $count $name \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
puts [format "size_outline: macros %.1f um2" $macro_area]

# Area of the L at the target utilization
set l_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "size_outline: L core area = (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $macro_area $utilization $l_area]

# Notch width from the rule banks under it
# Two mirrored pairs side by side, each pair around a channel for its compare logic.
set rule [$db findMaster fakeram_256x128]
set rule_width [expr {[$rule getWidth] / double($dbu)}]
set rule_height [expr {[$rule getHeight] / double($dbu)}]
set notch_width [expr {ceil((4 * $rule_width + 2 * $channel) / $grid) * $grid}]
puts [format "size_outline: notch width = 4 x %.2f + 2 x %.1f channel, on the %.2f um grid = %.2f um" \
  $rule_width $channel $grid $notch_width]

# South arm height from the rule banks and the band below them
set south [expr {ceil(($rule_height + $band + 2 * $margin) / $grid) * $grid}]
puts [format "size_outline: south arm = %.2f bank + %.2f band + 2 x %.2f margin, on the grid = %.2f um" \
  $rule_height $band $margin $south]

# Notch height that gives the L its area
# The notch is a quarter of the box, so the box width follows from the two heights.
proc outline_for {notch_height} {
  global notch_width south notch_share margin
  set height [expr {$south + $notch_height}]
  set width [expr {$notch_width * $notch_height / $notch_share / $height}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
  return [list $width $height $core]
}
set low 1.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[lindex [outline_for $middle] 2] < $l_area} {
    set low $middle
  } else {
    set high $middle
  }
}

# Round the notch height to the grid, then take the width on half the grid that comes
# nearest the L area
set notch_height [expr {round($high / $grid) * $grid}]
set height [expr {$south + $notch_height}]
set exact_width [expr {($l_area + $notch_width * $notch_height) / ($height - 2 * $margin) + 2 * $margin}]
set width [expr {round(2 * $exact_width / $grid) * $grid / 2}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]

# Report the outline
puts [format "size_outline: box %.2f x %.2f um, notch %.2f x %.2f um (%.1f%% of the box)" \
  $width $height $notch_width $notch_height [expr {100.0 * $notch_width * $notch_height / $width / $height}]]
puts [format "size_outline: west arm %.2f um wide, south arm %.2f um tall" [expr {$width - $notch_width}] $south]
puts [format "size_outline: L core area %.1f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set tag [$db findMaster fakeram_256x64]
set tag_columns [expr {2 * [$tag getWidth] / double($dbu) + $channel}]
if {$width - $notch_width - 2 * $margin < $tag_columns} {
  utl::error FLW 10 "size_outline: the west arm cannot hold the tag bank columns ($tag_columns um)"
}
puts "size_outline: settings for flow/config.mk"
puts [format "export OUTLINE_WIDTH = %.2f" $width]
puts [format "export OUTLINE_HEIGHT = %.2f" $height]
puts [format "export NOTCH_WIDTH = %.2f" $notch_width]
puts [format "export NOTCH_HEIGHT = %.2f" $notch_height]
