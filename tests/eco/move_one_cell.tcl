# Scratch copy with one unchanged cell moved by one site

# Used once to see check_moved fail: the named cell moves one site east.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(MOVE_ODB)
set block [[$db getChip] getBlock]
set inst [$block findInst $::env(MOVE_CELL)]
if {$inst eq "NULL"} {
  puts "move_one_cell: FAIL $::env(MOVE_CELL) is not in $::env(MOVE_ODB)"
  exit 1
}
lassign [$inst getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
$inst setLocation [expr {$x + [$site getWidth]}] $y
odb::write_db $db $::env(MOVE_OUT)
puts "move_one_cell: [$inst getName] moved from $x to [expr {$x + [$site getWidth]}] in $::env(MOVE_OUT)"
