# Kit update: shared steps

# Read the banned masters, sorted
proc kit_read_banned {} {
  set path $::env(KIT_BANNED)
  if {![file exists $path]} {
    utl::error FLW 110 "kit: $path is missing"
  }
  set handle [open $path]
  set banned [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
  close $handle
  if {![llength $banned]} {
    utl::error FLW 111 "kit: $path lists no master"
  }
  puts "kit: [llength $banned] banned masters"
  return $banned
}

# Footprint and place of an instance
# The threshold flavours of a cell share one layout, so a swap between them keeps
# the footprint and the pins.
proc kit_footprint {inst} {
  list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""] [$inst getLocation] [$inst getOrient]
}

# Note each instance's footprint and place
proc kit_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [kit_footprint $inst]
  }
  return $snapshot
}

# Names of the instances that are new or differ from a snapshot in footprint or place
proc kit_changed {block snapshot} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [kit_footprint $inst]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Legalize the changed instances with every other one locked
# Old cells keep their place, so that only new and resized cells move. Each status
# is put back afterwards.
proc kit_legalize {block changed} {
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    set current [$inst getPlacementStatus]
    if {$current in {PLACED SUGGESTED}} {
      dict set status [$inst getName] $current
      $inst setPlacementStatus LOCKED
    }
  }
  puts "kit: legalizing [dict size $changed] cells, [dict size $status] locked"
  detailed_placement
  foreach {name current} $status {
    [$block findInst $name] setPlacementStatus $current
  }
  check_placement -verbose
}

# Note each routed net's pins
proc kit_net_snapshot {block} {
  set snapshot {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Take the wires off every net of the changed instances, and off every net whose
# pins differ from a snapshot
# Their pins have moved, changed shape or been joined or split, so the router must
# connect them again.
proc kit_unroute {block changed {net_snapshot {}}} {
  set nets {}
  foreach {name pins} $net_snapshot {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set now {}
    foreach iterm [$net getITerms] {
      lappend now [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[lsort $now] ne $pins} {
      dict set nets $name $net
    }
  }
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
