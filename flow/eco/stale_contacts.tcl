# Kept wires that meet a pin away from its access points

# Index of the last grid line at or below a value, or -1
proc grid_line_below {lines value} {
  lsearch -sorted -integer -bisect $lines $value
}

# True when a gcell boundary lies between a contact and a point on one axis
# A router worker covers whole gcells, so such a boundary can leave the point
# outside the worker that holds the contact.
proc boundary_between {lines contact point} {
  if {$point == $contact} {
    return 0
  }
  if {$point > $contact} {
    set index [grid_line_below $lines [expr {$point - 1}]]
    return [expr {$index >= 0 && [lindex $lines $index] >= $contact}]
  }
  set index [grid_line_below $lines $contact]
  return [expr {$index >= 0 && [lindex $lines $index] > $point}]
}

# Contacts of a wire: segment ends without extension and via origins
proc wire_contacts {wire} {
  set contacts {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      set point [list $x $y]
      if {$extension == 0} {
        lappend contacts [list $x $y [list $layer]]
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend contacts [list {*}$point [list $bottom $top]]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $contacts
}

# Pins of the net under a contact, on its lowest layer that has one
proc pins_under {pin_shapes x y layers} {
  foreach layer $layers {
    set found {}
    foreach {iterm shapes} $pin_shapes {
      foreach shape $shapes {
        lassign $shape shape_layer x_min y_min x_max y_max
        if {$shape_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          lappend found $iterm
          break
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
  }
  return {}
}

# Nets whose kept wire meets a pin where a worker can hold none of its access points
# The access points are those of the coming route, so pin_access runs first. A
# pin's points are the preferred points of every instance of its access class,
# and every point of a pin that has one class only. Where that list misses a
# point, the rule takes off more wires, never fewer.
proc stale_contact_nets {block report_file} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 135 "stale_contacts: the block has no gcell grid"
  }
  set die [$block getDieArea]
  set x_lines [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
  set y_lines [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]

  # Points of pins with one access class
  array set class_count {}
  array set single_class {}
  foreach point [$block getAccessPoints] {
    set mpin [$point getMPin]
    if {$mpin eq "NULL"} continue
    if {![info exists class_count($mpin)]} {
      set class_count($mpin) [llength [$mpin getPinAccess]]
    }
    if {$class_count($mpin) != 1} continue
    lappend single_class($mpin) [list {*}[$point getPoint] [[$point getLayer] getName]]
  }

  # Preferred points of each access class
  array set class_points {}
  foreach inst [$block getInsts] {
    set class "[[$inst getMaster] getName] [$inst getPinAccessIdx]"
    foreach iterm [$inst getITerms] {
      foreach point [$iterm getPrefAccessPoints] {
        lappend class_points($class [[$iterm getMTerm] getName]) \
          [list {*}[$point getPoint] [[$point getLayer] getName]]
      }
    }
  }

  set report {}
  set stale_nets {}
  set contacts 0
  set on_point 0
  set near_point 0
  set checked 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    incr checked
    set pin_shapes {}
    foreach iterm [$net getITerms] {
      set shapes {}
      foreach {layer rect} [concat {*}[$iterm getGeometries]] {
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      lappend pin_shapes $iterm $shapes
    }

    set stale 0
    foreach contact [wire_contacts $wire] {
      lassign $contact x y layers
      foreach iterm [pins_under $pin_shapes $x $y $layers] {
        incr contacts
        set inst [$iterm getInst]
        lassign [$inst getLocation] origin_x origin_y
        set key "[[$inst getMaster] getName] [$inst getPinAccessIdx] [[$iterm getMTerm] getName]"
        set points [expr {[info exists class_points($key)] ? $class_points($key) : {}}]
        foreach mpin [[$iterm getMTerm] getMPins] {
          if {[info exists single_class($mpin)]} {
            set points [concat $points $single_class($mpin)]
          }
        }

        # Compare the contact with each point in place
        set exact 0
        set reachable 0
        set placed {}
        foreach point [lsort -unique $points] {
          lassign $point point_x point_y point_layer
          set point_x [expr {$origin_x + $point_x}]
          set point_y [expr {$origin_y + $point_y}]
          lappend placed [list $point_x $point_y $point_layer]
          if {$point_x == $x && $point_y == $y && $point_layer in $layers} {
            set exact 1
          }
          if {![boundary_between $x_lines $x $point_x] && ![boundary_between $y_lines $y $point_y]} {
            set reachable 1
          }
        }
        if {$exact} {
          incr on_point
          continue
        }
        if {$reachable} {
          incr near_point
          continue
        }
        set stale 1
        lappend report [format "%s %s/%s contact %d %d %s points %s" [$net getName] [$inst getName] \
          [[$iterm getMTerm] getName] $x $y [join $layers /] $placed]
      }
    }
    if {$stale} {
      lappend stale_nets $net
    }
  }

  set handle [open $report_file w]
  puts $handle [join $report "\n"]
  close $handle
  puts "stale_contacts: $checked nets with wires, $contacts pin contacts, $on_point on an access point, $near_point off one but in its gcell"
  puts "stale_contacts: [llength $report] contacts on [llength $stale_nets] nets cut from every access point of their pin"
  return $stale_nets
}
