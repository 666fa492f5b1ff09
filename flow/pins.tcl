# Pin placement by interface edge

set block [ord::get_db_block]
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set notch_x [expr {$width - $::env(NOTCH_WIDTH)}]
set notch_y [expr {$height - $::env(NOTCH_HEIGHT)}]

set corner_keepout 2.0

# Expand name patterns in the given order, bits ascending
# ORFS sources this file inside a procedure, so the record of named ports is global.
set ::pins_requested {}
proc ports {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend matched [list [regsub {\[[0-9]+\]$} $name {}] $bit $name]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 20 "pins: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
      set name [lindex $entry 2]
      if {[dict exists $::pins_requested $name]} {
        utl::error FLW 23 "pins: $name is named twice"
      }
      dict set ::pins_requested $name 1
      lappend names $name
    }
  }
  return $names
}

# Spread pins evenly on tracks between two points of one edge
# An edge is named by the side of the block that it bounds, so the notch's west face
# is an east edge and its south face a north edge. Pins are 84 nm long and one track
# wide, on M4 at upright edges and on M5 at flat ones.
proc place_row {names edge fixed from to} {
  set pin_length 0.084
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  if {abs($pitch) < 2 * $track_pitch} {
    utl::error FLW 21 "pins: $count pins do not fit between $from and $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west {
        set location [list [expr {$fixed + $pin_length / 2}] $along]
        place_pin -pin_name $name -layer M4 -location $location -pin_size [list $pin_length 0.024]
      }
      east {
        set location [list [expr {$fixed - $pin_length / 2}] $along]
        place_pin -pin_name $name -layer M4 -location $location -pin_size [list $pin_length 0.024]
      }
      south {
        set location [list $along [expr {$fixed + $pin_length / 2}]]
        place_pin -pin_name $name -layer M5 -location $location -pin_size [list 0.024 $pin_length]
      }
      north {
        set location [list $along [expr {$fixed - $pin_length / 2}]]
        place_pin -pin_name $name -layer M5 -location $location -pin_size [list 0.024 $pin_length]
      }
    }
    incr index
  }
  puts [format "pins: %d pins on the %s edge at %.2f, from %.2f to %.2f" $count $edge $fixed $from $to]
}

# West edge: request and result lanes, lane 0 at the north
set lanes {}
foreach lane {0 1 2} {
  lappend lanes {*}[ports req${lane}_valid req${lane}_ready req${lane}_word* req${lane}_opclass* \
    req${lane}_ptr_tag* req${lane}_val_tag* req${lane}_id* \
    rsp${lane}_valid rsp${lane}_tag* rsp${lane}_fault rsp${lane}_id*]
}
place_row $lanes west 0.0 [expr {$height - $corner_keepout}] $corner_keepout

# Notch west edge: line fill, facing the L1 data array
set fill [ports line_fill_valid line_fill_ready line_fill_index* line_fill_tags*]
place_row $fill east $notch_x [expr {$height - $corner_keepout}] [expr {$notch_y + $corner_keepout}]

# Notch south edge: line evict
set evict [ports line_evict_valid line_evict_ready line_evict_index* line_evict_tags_valid \
  line_evict_tags_ready {line_evict_tags\[*}]
place_row $evict north $notch_y [expr {$notch_x + $corner_keepout}] [expr {$width - $corner_keepout}]

# South edge under the west arm: scan, APB, then clocks and resets near the middle
set test_and_bus [ports scan_in* scan_en scan_out* scan_apb_in scan_apb_out \
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* \
  apb_prdata* apb_pready apb_pslverr pclk presetn rst_n clk]
place_row $test_and_bus south 0.0 $corner_keepout $notch_x

# South edge under the rule banks: policy link
set policy [ports pol_miss_valid pol_miss_data* pol_miss_credit pol_fill_valid pol_fill_data* pol_fill_credit]
place_row $policy south 0.0 $notch_x [expr {$width - $corner_keepout}]

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 22 "pins: $unplaced ports left unplaced"
}
