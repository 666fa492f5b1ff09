# Wire capacitance check of the kit update

# Find the inputs
set root [file normalize [file join [file dirname [info script]] .. ..]]
if {[info exists ::env(ECO_BUILD_DIR)]} {
  set out [file normalize $::env(ECO_BUILD_DIR)]
} else {
  set out $root/build/eco
}
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file $root/build/flow/results/asap7/tcu/base/6_final.odb
}
if {[info exists ::env(KIT_RULES)]} {
  set kit_rules $::env(KIT_RULES)
} else {
  set kit_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
if {[info exists ::env(SCALED_RULES)]} {
  set scaled_rules $::env(SCALED_RULES)
} else {
  set scaled_rules $out/rcx_kit_update.rules
}
foreach path [list $odb_file $kit_rules $scaled_rules] {
  if {![file readable $path]} {
    puts "check_rc_scale: FAIL $path cannot be read"
    exit 1
  }
}
set kit_rules [file normalize $kit_rules]
set scaled_rules [file normalize $scaled_rules]

# Read the routed block
puts "check_rc_scale: reading $odb_file"
read_db $odb_file
set_thread_count 4
set block [ord::get_db_block]

# Sum capacitance and resistance by layer
# Each RC segment is charged to the layer of its wire shape, with vias as one
# group. The capacitance is ground plus coupling, so that a coupling capacitance
# that crosses the grounding threshold in one run only is still counted.
proc layer_sums {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set sums [dict create]
    foreach rseg [$net getRSegs] {
      set shape [$wire getShape [$rseg getShapeId]]
      if {[$shape isVia]} {
        set layer via
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {![dict exists $sums $layer]} {
        dict set sums $layer {0.0 0.0 0}
      }
      lassign [dict get $sums $layer] cap res count
      set cap [expr {$cap + [$rseg getCapacitance 0 1.0]}]
      set res [expr {$res + [$rseg getResistance 0]}]
      dict set sums $layer [list $cap $res [incr count]]
    }
    if {[dict size $sums]} {
      dict set nets [$net getName] $sums
    }
  }
  return $nets
}

# Extract with each rules file
# Merging is switched off so that every RC segment covers exactly one shape, which
# the layer sums need. OpenRCX leaves a capacitance summary in the working folder,
# so it works in the output folder.
file mkdir $out
cd $out
define_process_corner -ext_model_index 0 X
set results {}
foreach rules [list $kit_rules $scaled_rules] {
  puts "check_rc_scale: extracting with $rules"
  extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res
  lappend results [layer_sums $block]
}
file delete -force [$block getName].totCap
lassign $results kit scaled

# Pick the net with wire on the most of M2 to M7
set scaled_layers {M2 M3 M4 M5 M6 M7}
set chosen ""
set best {0 0.0}
dict for {name sums} $kit {
  set count 0
  set cap 0.0
  foreach layer $scaled_layers {
    if {[dict exists $sums $layer]} {
      incr count
      set cap [expr {$cap + [lindex [dict get $sums $layer] 0]}]
    }
  }
  if {$count > [lindex $best 0] || ($count == [lindex $best 0] && $cap > [lindex $best 1])} {
    set chosen $name
    set best [list $count $cap]
  }
}
if {$chosen eq "" || [lindex $best 0] < 2} {
  puts "check_rc_scale: FAIL no signal net with wire on two or more of $scaled_layers"
  exit 1
}
puts "check_rc_scale: net $chosen has wire on [lindex $best 0] of $scaled_layers"

# Add up the whole block by layer
proc block_sums {nets} {
  set totals [dict create]
  dict for {name sums} $nets {
    dict for {layer values} $sums {
      if {![dict exists $totals $layer]} {
        dict set totals $layer {0.0 0.0 0}
      }
      lassign [dict get $totals $layer] cap res count
      lassign $values net_cap net_res net_count
      dict set totals $layer [list [expr {$cap + $net_cap}] [expr {$res + $net_res}] [expr {$count + $net_count}]]
    }
  }
  return $totals
}

# Compare the two extractions
# Wire on M2 to M7 must gain the factor within the tolerance. Everything else,
# and every resistance, must stay within a part in a million.
set factor 1.10
set tolerance 0.005
set failures 0
foreach {scope before after} [list "net $chosen" [dict get $kit $chosen] [dict get $scaled $chosen] \
                                   block [block_sums $kit] [block_sums $scaled]] {
  puts [format "check_rc_scale: %s" $scope]
  puts [format "  %-5s %8s %12s %12s %8s %12s %12s" layer segments "C kit fF" "C new fF" ratio "R kit ohm" "R new ohm"]
  set sum_before 0.0
  set sum_after 0.0
  set layers [lsort -unique [concat [dict keys $before] [dict keys $after] M1 via]]
  foreach layer $layers {
    if {![dict exists $before $layer] && ![dict exists $after $layer]} {
      puts [format "  %-5s %8s   no wire in either extraction" $layer 0]
      continue
    }
    if {![dict exists $before $layer] || ![dict exists $after $layer]} {
      puts "  $layer: FAIL present in one extraction only"
      incr failures
      continue
    }
    lassign [dict get $before $layer] cap_before res_before count_before
    lassign [dict get $after $layer] cap_after res_after count_after
    set ratio [expr {$cap_before > 0 ? $cap_after / $cap_before : 1.0}]
    puts [format "  %-5s %8d %12.4f %12.4f %8.5f %12.3f %12.3f" $layer $count_before $cap_before $cap_after $ratio $res_before $res_after]
    if {$count_before != $count_after} {
      puts "  $layer: FAIL $count_before segments before, $count_after after"
      incr failures
    }
    if {abs($res_after - $res_before) > 1e-6 * abs($res_before) + 1e-9} {
      puts "  $layer: FAIL resistance moved"
      incr failures
    }
    if {$layer in $scaled_layers} {
      set sum_before [expr {$sum_before + $cap_before}]
      set sum_after [expr {$sum_after + $cap_after}]
      if {abs($ratio - $factor) > $tolerance} {
        puts [format "  %s: FAIL capacitance ratio %.5f is not %.2f within %.1f%%" $layer $ratio $factor [expr {100 * $tolerance}]]
        incr failures
      }
    } elseif {abs($cap_after - $cap_before) > 1e-6 * abs($cap_before) + 1e-9} {
      puts "  $layer: FAIL capacitance moved"
      incr failures
    }
  }
  if {$sum_before <= 0} {
    puts "  FAIL no capacitance on $scaled_layers"
    incr failures
    continue
  }
  set ratio [expr {$sum_after / $sum_before}]
  puts [format "  M2-M7 %8s %12.4f %12.4f %8.5f" "" $sum_before $sum_after $ratio]
  if {abs($ratio - $factor) > $tolerance} {
    puts [format "  FAIL M2-M7 capacitance ratio %.5f is not %.2f within %.1f%%" $ratio $factor [expr {100 * $tolerance}]]
    incr failures
  }
}

# Verdict
if {$failures} {
  puts "check_rc_scale: FAIL $failures findings"
  exit 1
}
puts [format "check_rc_scale: PASS wire capacitance on M2 to M7 rose by a factor of %.2f, the rest is unchanged" $factor]
