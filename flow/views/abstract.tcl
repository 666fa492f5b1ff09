# Block abstract

set odb_file $::env(VIEWS_ODB)
set lef_file $::env(VIEWS_LEF)
if {![file exists $odb_file]} {
  utl::error FLW 70 "abstract: $odb_file is missing"
}
puts "abstract: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Write the tool's abstract
# With -bloat_occupied_layers every layer that the block uses is obstructed over the
# whole bounding box, notch included. Its obstructions are replaced below.
set raw_file $lef_file.raw
write_abstract_lef -bloat_occupied_layers $raw_file
set stream [open $raw_file]
set raw [read $stream]
close $stream

# Read the outline's corners
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
if {[llength $corners] < 4} {
  utl::error FLW 71 "abstract: the die area has [llength $corners] corners"
}

# Cut the outline into bands between corner heights
# In each band the upright edges that span it bound the pieces of the outline.
set heights [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set rectangles {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set edges {}
  foreach first $corners second [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2 && min($y1, $y2) <= $bottom && max($y1, $y2) >= $top} {
      lappend edges $x1
    }
  }
  foreach {left right} [lsort -integer $edges] {
    lappend rectangles [list $left $bottom $right $top]
  }
}

# Write lengths in microns
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Collect the layers that the tool obstructed
# Each must carry exactly one rectangle, the bounding box.
set obs_start [string first "\n  OBS\n" $raw]
set obs_end [string first "\n  END\n" $raw $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  utl::error FLW 72 "abstract: no OBS section in $raw_file"
}
set box [$block getBBox]
set box_text "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
set layers {}
foreach line [lrange [split [string range $raw $obs_start+7 $obs_end] "\n"] 0 end] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    lappend layers $name
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    set seen [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
    if {$seen ne $box_text} {
      utl::error FLW 73 "abstract: obstruction $seen on [lindex $layers end] is not the bounding box $box_text"
    }
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 74 "abstract: unexpected line in the obstructions: $line"
  }
}

# Obstruct every routing layer as well
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
    lappend layers [$layer getName]
  }
}

# Obstruct the L alone on each layer, and give its outline as OVERLAP
# The notch stays free of obstructions, so that the top can place the L1 data array
# there and route to the pins on the notch faces.
set obs "\n  OBS\n"
foreach name $layers {
  append obs "    LAYER $name ;\n"
  foreach rectangle $rectangles {
    append obs "      RECT [join [lmap value $rectangle {microns $value}]] ;\n"
  }
}
append obs "    LAYER OVERLAP ;\n"
append obs "      POLYGON [join [lmap corner [join $corners] {microns $corner}]] ;\n"
set lef [string replace $raw $obs_start $obs_end+6 "$obs  END\n"]

set stream [open $lef_file w]
puts -nonewline $stream $lef
close $stream
file delete $raw_file
puts "abstract: [llength $rectangles] rectangles of the outline obstructed on [llength $layers] layers"
puts "abstract: wrote $lef_file"
