# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set margin $::env(CORE_MARGIN)
set notch_x [expr {$width - $::env(NOTCH_WIDTH)}]
set notch_y [expr {$height - $::env(NOTCH_HEIGHT)}]

# Channels between the two banks of a mirrored pair hold the logic beside the pins.
# At 20 um the rows left between the 2 um row halos stay longer than the 14 um that
# the tap rule needs.
set channel 20.0

# Find the four banks of one master by the bank digit in their names
proc banks {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {u_bank([0-3])\.} [$inst getName] -> bank]} {
      utl::error FLW 30 "macros: [$inst getName] has no bank digit"
    }
    dict set found $bank $inst
  }
  if {[dict size $found] != 4} {
    utl::error FLW 31 "macros: [dict size $found] banks of $master_name, expected 4"
  }
  return $found
}

# Round down to a grid
# Sites are 0.054 um wide and rows start at the core margin, which lies on the site grid.
# A y on the 2.16 um grid is on the row grid and puts the macro pins on M4 tracks.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Place one bank, fix it and report its box
proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rule banks in the south arm under the notch
# Two mirrored pairs, banks 0 and 1 then 2 and 3 from west to east, each pair with its
# pins facing its own channel. The pairs stand back to back, the last bank against the
# east edge and every top against the notch.
set rule [banks fakeram_256x128]
set rule_master [[dict get $rule 0] getMaster]
set rule_width [expr {[$rule_master getWidth] / double($dbu)}]
set rule_height [expr {[$rule_master getHeight] / double($dbu)}]
set rule_y [snap [expr {$notch_y - $margin - $rule_height}] 2.16]
set x3 [snap [expr {$width - $margin - $rule_width}] 0.054]
set x2 [snap [expr {$x3 - $channel - $rule_width}] 0.054]
set x1 [snap [expr {$x2 - $rule_width}] 0.054]
set x0 [snap [expr {$x1 - $channel - $rule_width}] 0.054]
place_bank [dict get $rule 0] $x0 $rule_y MY
place_bank [dict get $rule 1] $x1 $rule_y R0
place_bank [dict get $rule 2] $x2 $rule_y MY
place_bank [dict get $rule 3] $x3 $rule_y R0

# Tag banks in the west arm along the notch's west edge
# Two mirrored pairs stacked from the north edge, banks 0 and 1 above 2 and 3, the east
# column against the notch and both columns' pins facing the shared channel.
set tag [banks fakeram_256x64]
set tag_master [[dict get $tag 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set east_column [snap [expr {$notch_x - $margin - $tag_width}] 0.054]
set west_column [snap [expr {$east_column - $channel - $tag_width}] 0.054]
set upper_y [snap [expr {$height - $margin - $tag_height}] 2.16]
set lower_y [snap [expr {$upper_y - $tag_height}] 2.16]
place_bank [dict get $tag 0] $west_column $upper_y MY
place_bank [dict get $tag 1] $east_column $upper_y R0
place_bank [dict get $tag 2] $west_column $lower_y MY
place_bank [dict get $tag 3] $east_column $lower_y R0
