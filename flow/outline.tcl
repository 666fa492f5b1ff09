# Notch keep-outs

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Locate the notch from the outline settings
set notch_left [expr {round(($::env(OUTLINE_WIDTH) - $::env(NOTCH_WIDTH)) * $dbu)}]
set notch_bottom [expr {round(($::env(OUTLINE_HEIGHT) - $::env(NOTCH_HEIGHT)) * $dbu)}]
set notch_right [expr {round($::env(OUTLINE_WIDTH) * $dbu)}]
set notch_top [expr {round($::env(OUTLINE_HEIGHT) * $dbu)}]

# Block placement over the notch
# The L outline already leaves the notch without rows. A hard placement blockage and
# routing obstructions on every layer keep it empty for whatever a later step reads.
odb::dbBlockage_create $block $notch_left $notch_bottom $notch_right $notch_top

# Obstruct every routing layer over the notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $notch_left $notch_bottom $notch_right $notch_top
}
puts [format "outline: notch %.2f %.2f %.2f %.2f kept free of cells and wires on M1 to M9" \
  [expr {$notch_left / double($dbu)}] [expr {$notch_bottom / double($dbu)}] \
  [expr {$notch_right / double($dbu)}] [expr {$notch_top / double($dbu)}]]
