# Halo around the cells on ruled clock nets
# The capture's legalization keeps its cells this far from every cell that has a
# pin on a net with a non-default rule. capture_ruled_boxes gives the halo boxes
# of the cells outside a set, and capture_in_boxes counts the cells of a set that
# overlap one. tests/capture/ruled_halo.tcl checks the count on a database.

set ruled_halo [expr {1 * [[ord::get_db_block] getDbUnitsPerMicron]}]
proc capture_ruled_boxes {block cells} {
  global ruled_halo
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $ruled_halo}] [expr {[$box yMin] - $ruled_halo}] \
        [expr {[$box xMax] + $ruled_halo}] [expr {[$box yMax] + $ruled_halo}]]
      break
    }
  }
  return $boxes
}
proc capture_in_boxes {block cells boxes} {
  set inside 0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    foreach halo $boxes {
      lassign $halo x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr inside
        break
      }
    }
  }
  return $inside
}
