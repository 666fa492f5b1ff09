# Utilization over the L

# The specification gives no tolerance for the starting utilization, so a band
# of two points either side is taken.
set target 52.0
set tolerance 2.0

# Measure one database
# Standard cells and macros count over the core area of the L. Fill, decap, tap and
# antenna cells are physical only and are counted apart.
proc utilization {label path} {
  puts "check_utilization: reading $label database $path"
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  # Take the core area from the database's own core outline
  set points [[$block getCoreAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  set core [expr {abs($twice) / 2 / $dbu / $dbu}]
  if {$core <= 0} {
    error "$label database has no core area"
  }

  # Sum the instances by kind
  set area [dict create logic 0.0 macro 0.0 physical 0.0]
  set number [dict create logic 0 macro 0 physical 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      set kind physical
    } else {
      set kind logic
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr number $kind
  }
  if {[dict get $number logic] == 0 || [dict get $number macro] == 0} {
    error "$label database has [dict get $number logic] standard cells and [dict get $number macro] macros"
  }

  # Report the figures
  set percent [expr {100.0 * ([dict get $area logic] + [dict get $area macro]) / $core}]
  puts [format "check_utilization: %s: %d standard cells %.1f um2, %d macros %.1f um2, core of the L %.1f um2" \
    $label [dict get $number logic] [dict get $area logic] [dict get $number macro] [dict get $area macro] $core]
  puts [format "check_utilization: %s: %d physical-only cells (fill, decap, tap) %.1f um2, not counted" \
    $label [dict get $number physical] [dict get $area physical]]
  return $percent
}

# Judge the starting utilization on the placed design
set failures 0
if {[catch {utilization placed $::env(PLACED_ODB)} placed]} {
  puts "check_utilization: FAIL placed utilization not measured: $placed"
  incr failures
} elseif {abs($placed - $target) > $tolerance} {
  puts [format "check_utilization: FAIL placed utilization %.2f%% is outside %.1f +- %.1f%%" $placed $target $tolerance]
  incr failures
} else {
  puts [format "check_utilization: placed utilization %.2f%% is within %.1f +- %.1f%%" $placed $target $tolerance]
}

# Report the final utilization, which has no limit of its own
if {[info exists ::env(FINAL_ODB)]} {
  set final_path $::env(FINAL_ODB)
} else {
  set final_path $::env(RESULTS_DIR)/6_final.odb
}
if {[catch {utilization final $final_path} final]} {
  puts "check_utilization: FAIL final utilization not measured: $final"
  incr failures
} else {
  puts [format "check_utilization: final utilization %.2f%%, reported without a limit" $final]
}

# Verdict
if {$failures} {
  puts "check_utilization: $failures failures"
  exit 1
}
puts "check_utilization: passed"
