# Final report preparation

# Give the feed layers their resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis with
# PSM-0021 now that the grid has straps there. Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep the outline's own obstructions
# The report deletes every obstruction before it writes the DEF, and stops with
# ODB-1111 on those that the database made for the L outline, which cannot be
# deleted. Deletion skips them and takes the notch obstructions as before.
rename ::odb::dbObstruction_destroy ::odb::tcu_obstruction_destroy
proc ::odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  ::odb::tcu_obstruction_destroy $obstruction
}
