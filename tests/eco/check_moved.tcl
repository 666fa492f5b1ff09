# Unchanged cells in place

foreach variable {START_ODB END_ODB CHANGES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "check_moved: FAIL $variable is not set"
    exit 1
  }
}
foreach path [list $::env(START_ODB) $::env(END_ODB) $::env(CHANGES)] {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    puts "check_moved: FAIL $path is missing or empty"
    exit 1
  }
}

# Read the change list of the replacement and repair steps
# A line may end with the step that made the change. A rewired cell keeps its
# place and master, and only its pins were joined to other nets.
set listed {}
set handle [open $::env(CHANGES)]
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  if {$line eq ""} continue
  if {![regexp {^(replaced|swapped|resized|removed|rewired) (\S+)( \S+)?$} $line -> kind name]} {
    puts "check_moved: FAIL line $line_number of $::env(CHANGES) cannot be read: $line"
    exit 1
  }
  dict lappend listed $name $kind
}
close $handle
puts "check_moved: [dict size $listed] cells listed in $::env(CHANGES)"

# Note each placed cell's master, place and orientation
# Filler is taken out and put back by the ECO, so it is left out here.
proc cells {path} {
  puts "check_moved: reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "check_moved: FAIL $path could not be read: $message"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] ""]
    dict set cells [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start [cells $::env(START_ODB)]
set end [cells $::env(END_ODB)]
puts "check_moved: [dict size $start] cells before and [dict size $end] after, filler left out"

# Compare every cell of the start database
set unchanged 0
set listed_moved 0
set failures {}
foreach {name before} $start {
  set kinds [expr {[dict exists $listed $name] ? [dict get $listed $name] : {}}]
  if {![dict exists $end $name]} {
    if {"removed" ni $kinds} {
      lappend failures "$name is gone but not listed as removed"
    }
    continue
  }
  set after [dict get $end $name]
  if {$before eq $after} {
    incr unchanged
    continue
  }
  if {[llength $kinds] > 0 && "removed" ni $kinds} {
    incr listed_moved
    continue
  }
  lassign $before footprint x y orient
  lassign $after new_footprint new_x new_y new_orient
  lappend failures [format "%s moved from (%d %d %s %s) to (%d %d %s %s) and is not listed" \
    $name $x $y $orient $footprint $new_x $new_y $new_orient $new_footprint]
}
puts "check_moved: $unchanged cells in place with their footprint, $listed_moved listed cells moved or resized"
foreach failure [lrange $failures 0 19] {
  puts "check_moved: $failure"
}
if {[llength $failures] > 0} {
  puts "check_moved: FAIL [llength $failures] cells moved, resized or removed without a listing step"
  exit 1
}
puts "check_moved: PASS"
