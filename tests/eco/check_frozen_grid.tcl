# Frozen SRAM placement and power grid

# Check the database paths
foreach side {START END} {
  if {![info exists ::env(${side}_ODB)] || $::env(${side}_ODB) eq ""} {
    puts "check_frozen_grid: FAIL ${side}_ODB is not set"
    exit 1
  }
  set path $::env(${side}_ODB)
  if {![file isfile $path] || ![file readable $path]} {
    puts "check_frozen_grid: FAIL $path cannot be read"
    exit 1
  }
}

# Frozen macro masters
set sram_masters {fakeram_256x64 fakeram_256x128}

# Describe one database as text lines
# Each database is read into a database object of its own, so that both fit in
# one session. Every line starts with its kind and, for grid shapes and pins, the
# layer, which the per-layer counts below rely on.
proc describe {path} {
  global sram_masters
  puts "check_frozen_grid: reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "$path could not be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  set block [$chip getBlock]
  set lines {}

  # Outline and rows
  set die [$block getDieArea]
  lappend lines [list die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set points [$block getDieAreaPolygon]
  set outline {}
  set points [$points getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [$point getX] [$point getY]
  }
  lappend lines [list outline - {*}$outline]
  set core [$block getCoreArea]
  lappend lines [list core - [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  lappend lines [list rows - [llength [$block getRows]]]

  # SRAM macros
  set srams 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    incr srams
    lappend lines [list sram - [$inst getName] $master {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }

  # Supply shapes and pins
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      set type [$swire getWireType]
      foreach box [$swire getWires] {
        incr shapes
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
          lappend lines [list via $layer $name $type [$via getName] [$box getWireShapeType] {*}$corners]
        } else {
          lappend lines [list wire [[$box getTechLayer] getName] $name $type [$box getWireShapeType] {*}$corners]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend lines [list pin [[$box getTechLayer] getName] $name [$bterm getName] \
            [$bpin getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  puts "check_frozen_grid: $srams SRAM macros, $shapes supply shapes, [llength $lines] lines"
  if {$shapes == 0} {
    error "$path has no special wire on a supply net"
  }
  if {$srams == 0} {
    error "$path has no SRAM macro of [join $sram_masters { or }]"
  }
  odb::dbDatabase_destroy $db
  return $lines
}

# Read both databases
foreach side {START END} {
  if {[catch {describe $::env(${side}_ODB)} result]} {
    puts "check_frozen_grid: FAIL $result"
    exit 1
  }
  set lines($side) $result
}

# Count every line on each side
# Lines are compared as a multiset, so the order of shapes in the database does not
# matter but a duplicated shape does.
foreach side {START END} {
  set count($side) [dict create]
  foreach line $lines($side) {
    dict incr count($side) $line
  }
}

# Find lines lost or gained
set lost {}
set gained {}
dict for {line number} $count(START) {
  set other [expr {[dict exists $count(END) $line] ? [dict get $count(END) $line] : 0}]
  for {set i $other} {$i < $number} {incr i} {
    lappend lost $line
  }
}
dict for {line number} $count(END) {
  set other [expr {[dict exists $count(START) $line] ? [dict get $count(START) $line] : 0}]
  for {set i $other} {$i < $number} {incr i} {
    lappend gained $line
  }
}

# Report counts by kind and layer
set groups [dict create]
foreach {side list} [list START $lines(START) END $lines(END) lost $lost gained $gained] {
  foreach line $list {
    set key [lrange $line 0 1]
    if {![dict exists $groups $key]} {
      dict set groups $key {START 0 END 0 lost 0 gained 0}
    }
    dict set groups $key $side [expr {[dict get $groups $key $side] + 1}]
  }
}
puts [format "check_frozen_grid: %-7s %-7s %8s %8s %6s %6s" kind layer start end lost gained]
foreach key [lsort -dictionary [dict keys $groups]] {
  set group [dict get $groups $key]
  puts [format "check_frozen_grid: %-7s %-7s %8d %8d %6d %6d" {*}$key \
    [dict get $group START] [dict get $group END] [dict get $group lost] [dict get $group gained]]
}

# Show the first differences
set shown 10
foreach {label list} [list "only in start" [lsort -dictionary $lost] "only in end" [lsort -dictionary $gained]] {
  foreach line [lrange $list 0 [expr {$shown - 1}]] {
    puts "check_frozen_grid: $label: $line"
  }
  if {[llength $list] > $shown} {
    puts "check_frozen_grid: $label: [expr {[llength $list] - $shown}] more"
  }
}

# Judge each kind of line
set kinds {
  sram "SRAM placement"
  wire "supply wires"
  via "supply vias"
  pin "supply pins"
  die "die box"
  outline "outline"
  core "core box"
  rows "row count"
}
set failures 0
foreach {kind title} $kinds {
  set changes 0
  foreach line [concat $lost $gained] {
    if {[lindex $line 0] eq $kind} {
      incr changes
    }
  }
  if {$changes > 0} {
    puts "check_frozen_grid: FAIL $title: $changes lines lost or gained"
    incr failures
  }
}
if {$failures > 0} {
  puts "check_frozen_grid: FAIL $failures of [dict size $kinds] kinds differ"
  exit 1
}
puts "check_frozen_grid: PASS [llength $lines(START)] lines equal"
