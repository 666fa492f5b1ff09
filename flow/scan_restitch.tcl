# Scan chain order by clock leaf
#
# Sourced by the clock tree stage once the tree is complete, before timing repair.
# A scan hop has no logic, so its hold slack is set by the clock skew between the
# two flops. Placement order (the scan stage's serpentine) joins flops on
# different leaves, whose clock paths part high in the tree, and the clock derates
# on the unshared part then ask for a hold buffer on most hops. Here each domain's
# flops are ordered along the built tree, depth first, so that consecutive flops
# share their leaf, or failing that the nearest common buffer. Each step goes to
# the nearest subtree or flop, starting from the scan ports' corner, which keeps
# the hops short. The chains keep their ports, their domains and their lengths, and the
# new chain listing, scan_chains_tree.txt, is the one for the shift simulation.

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Clock input of a tree cell: buffers pass A, clock gates pass CLK
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# Parent net of a tree net, or "" at the root
proc tree_parent {net} {
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [tree_input [$iterm getInst]]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        return ""
      }
      return [$input getNet]
    }
  }
  return ""
}

# Read the scan stage's chains
set listing_name $::env(RESULTS_DIR)/scan_chains.txt
set listing_file [open $listing_name]
set chains {}
foreach line [split [read $listing_file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index in out clock count]} {
    lappend chains [list $index $in $out $clock $count]
    set flops($index) {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 60 "scan_restitch: $name of the chain listing is not in the design"
    }
    lappend flops($index) $inst
  } elseif {$line ne ""} {
    utl::error FLW 61 "scan_restitch: unreadable chain listing line: $line"
  }
}
close $listing_file
if {[llength $chains] != 9} {
  utl::error FLW 62 "scan_restitch: [llength $chains] chains in $listing_name, not 9"
}

# Manhattan distance between two points
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Append a net's own flops to the order, each to the nearest one left
proc place_flops {insts} {
  set left {}
  foreach inst $insts {
    lappend left [list [lrange [$inst getLocation] 0 1] $inst]
  }
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $left {
      set d [distance [lindex $item 0] $::scan_last]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $left $best] ::scan_last inst
    lappend ::scan_order $inst
    set left [lreplace $left $best $best]
  }
}

# Visit a tree net: its own flops and its subtrees, nearest first
proc tree_visit {name} {
  upvar #0 scan_children children scan_leaf_flops leaf_flops scan_sum_x sum_x scan_sum_y sum_y scan_sinks sinks
  set parts {}
  if {[info exists leaf_flops($name)]} {
    set cx 0.0
    set cy 0.0
    foreach inst $leaf_flops($name) {
      lassign [$inst getLocation] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set n [llength $leaf_flops($name)]
    lappend parts [list [list [expr {$cx / $n}] [expr {$cy / $n}]] flops $name]
  }
  if {[info exists children($name)]} {
    foreach child [lsort $children($name)] {
      lappend parts [list [list [expr {$sum_x($child) / $sinks($child)}] \
        [expr {$sum_y($child) / $sinks($child)}]] tree $child]
    }
  }
  while {[llength $parts] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach part $parts {
      set d [distance [lindex $part 0] $::scan_last]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $parts $best] centre kind part_name
    set parts [lreplace $parts $best $best]
    if {$kind eq "flops"} {
      place_flops $leaf_flops($part_name)
    } else {
      tree_visit $part_name
    }
  }
}

# Order one domain's flops along its tree
proc tree_order {insts} {
  array set children {}
  array set leaf_flops {}
  array set sum_x {}
  array set sum_y {}
  array set sinks {}
  set roots {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 63 "scan_restitch: [$inst getName] has no clock"
    }
    lappend leaf_flops([$net getName]) $inst
    # Walk to the root, adding the flop to each net's centre
    while {1} {
      set name [$net getName]
      if {![info exists sinks($name)]} {
        set sinks($name) 0
        set sum_x($name) 0.0
        set sum_y($name) 0.0
        set parent [tree_parent $net]
        if {$parent eq ""} {
          lappend roots $name
        } else {
          lappend children([$parent getName]) $name
        }
      } else {
        set parent [tree_parent $net]
      }
      incr sinks($name)
      set sum_x($name) [expr {$sum_x($name) + $x}]
      set sum_y($name) [expr {$sum_y($name) + $y}]
      if {$parent eq ""} break
      set net $parent
    }
  }
  if {[llength $roots] != 1} {
    utl::error FLW 64 "scan_restitch: a domain's flops hang on [llength $roots] clock roots: $roots"
  }

  # Depth first, each step to the nearest part
  # At every net the next part is its own flops or one of its subtrees, whichever
  # has its centre nearest the last flop placed in the order. A net's own flops
  # follow from the last flop, each to the nearest one left.
  set ::scan_order {}
  set ::scan_last {0 0}
  foreach table {children leaf_flops sum_x sum_y sinks} {
    array unset ::scan_$table
    array set ::scan_$table [array get $table]
  }
  tree_visit [lindex $roots 0]
  set order $::scan_order
  if {[llength $order] != [llength $insts]} {
    utl::error FLW 65 "scan_restitch: tree order holds [llength $order] of [llength $insts] flops"
  }
  return $order
}

# Keep synchronizer first stages off chain ends, as the scan stage does
proc first_stage {inst} {
  return [regexp {sync[a-z_]*\.stage\\\[0\\\]} [$inst getName]]
}

# New order of each chain
# The core domain's eight chains are cut again from one order, with their lengths.
set core_flops {}
foreach chain $chains {
  lassign $chain index in out clock count
  if {$clock eq "clk"} {
    set core_flops [concat $core_flops $flops($index)]
  }
}
set core_order [tree_order $core_flops]
set first 0
foreach chain $chains {
  lassign $chain index in out clock count
  if {[llength $flops($index)] != $count} {
    utl::error FLW 66 "scan_restitch: chain $index lists [llength $flops($index)] flops, not $count"
  }
  if {$clock eq "clk"} {
    set order($index) [lrange $core_order $first [expr {$first + $count - 1}]]
    incr first $count
  } else {
    set order($index) [tree_order $flops($index)]
  }
  set last [lindex $order($index) end]
  if {[first_stage $last]} {
    set order($index) [lreplace $order($index) end-1 end $last [lindex $order($index) end-1]]
    puts "scan_restitch: moved [$last getName] off the end of the $out chain"
  }
}
if {$first != [llength $core_flops]} {
  utl::error FLW 67 "scan_restitch: $first of [llength $core_flops] core flops placed in chains"
}

# Count the hops whose flops share a leaf, before and after
proc shared_leaves {insts} {
  set shared 0
  set previous ""
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq $previous} {
      incr shared
    }
    set previous $net
  }
  return $shared
}

# Length of a chain from flop to flop, in microns
proc chain_length {insts} {
  set length 0
  set previous ""
  foreach inst $insts {
    set here [lrange [$inst getLocation] 0 1]
    if {$previous ne ""} {
      incr length [distance $previous $here]
    }
    set previous $here
  }
  return $length
}

# Stitch again
# The scan stage may have buffered a long hop, so a flop's scan output is the net
# that fed its old successor's scan input (or the scan output buffer), which is
# the flop's QN net or a buffer behind it. Each scan input and each scan output
# buffer is cut, then joined again in the new order to the previous flop's scan
# output net, or for the first flop to the net that fed the chain's old first
# flop. Every net keeps one scan load, so no buffer is left without a load.
set listing {}
set hops 0
set shared_before 0
set shared_after 0
set length_before 0
set length_after 0
array set scan_output {}
foreach chain $chains {
  lassign $chain index in out clock count
  set in_buffer [$block findInst "scan_input_buffer_$index"]
  set out_buffer [$block findInst "scan_output_buffer_$index"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 68 "scan_restitch: chain $index has no port buffers"
  }
  set out_pin($index) [$out_buffer findITerm A]
  set previous head
  foreach inst [concat $flops($index) [list $out_buffer]] {
    set pin [expr {$inst eq $out_buffer ? $out_pin($index) : [$inst findITerm SI]}]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 69 "scan_restitch: [$inst getName] has an open scan pin"
    }
    if {$previous eq "head"} {
      set head($index) $net
    } else {
      set scan_output([$previous getName]) $net
    }
    set previous $inst
  }
}
foreach chain $chains {
  lassign $chain index in out clock count
  incr shared_before [shared_leaves $flops($index)]
  incr shared_after [shared_leaves $order($index)]
  incr length_before [chain_length $flops($index)]
  incr length_after [chain_length $order($index)]
  incr hops [expr {$count - 1}]
  foreach inst $flops($index) {
    [$inst findITerm SI] disconnect
  }
  $out_pin($index) disconnect
}
foreach chain $chains {
  lassign $chain index in out clock count
  set previous $head($index)
  foreach inst $order($index) {
    [$inst findITerm SI] connect $previous
    set previous $scan_output([$inst getName])
  }
  $out_pin($index) connect $previous
  lappend listing "chain $index $in $out $clock $count"
  foreach inst $order($index) {
    lappend listing "  [$inst getName]"
  }
}

# Every scan flop keeps a driven scan input
foreach chain $chains {
  lassign $chain index
  foreach inst $order($index) {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 70 "scan_restitch: [$inst getName] has an open scan input"
    }
  }
}

set listing_file [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
puts $listing_file [join $listing "\n"]
close $listing_file
puts [format "scan_restitch: %d hops, %d on a shared leaf before and %d after" \
  $hops $shared_before $shared_after]
puts [format "scan_restitch: %.0f um from flop to flop before and %.0f um after" \
  [expr {$length_before / double($um)}] [expr {$length_after / double($um)}]]

# Scan inputs fed straight from a flop on the same clock leaf
# The clock paths of such a hop part only on the leaf net, so the skew that timing
# reads before routing is the one that sign-off reads, and the clock tree stage
# repairs these hops to a margin of their own.
proc scan_leaf_hop_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} continue
    set launch [[$driver getInst] findITerm CLK]
    if {$launch eq "NULL" || [$launch getNet] ne [[$inst findITerm CLK] getNet]} continue
    lappend nets $net
  }
  return [lsort -unique $nets]
}
