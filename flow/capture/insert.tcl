# Fault capture: insertion, placement, scan, clock and repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/5_eco_1_replace.odb ../base/6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TCU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(TCU_ROOT)/flow/eco/kit_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Time the kit-replaced design with the update's extraction of the closed one
# The capture is inserted in the kit-update ECO's session, after its replacement
# and before its route, so that one route serves both. Nets that neither step
# changes keep their routed parasitics. A net that either adds or changes has
# only its pins' load, which the repair margins cover.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CAPTURE_SPEF)
}
puts "capture_insert: kit-replaced design before the capture"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Bar the banned cells
set banned [kit_read_banned]
set_dont_use [get_lib_cells $banned]
set_dont_use $::env(DONT_USE_CELLS)

# Remove the fill and note the design
remove_fillers
set snapshot [kit_snapshot $block]
set net_snapshot [kit_net_snapshot $block]

# Read the synthesized capture
set capture_inputs {}
set capture_cells {}
source $::env(CAPTURE_CELLS)
proc capture_escape {name} {
  string map {[ \\[ ] \\]} $name
}
set prefix u_regs.u_fault_capture.

# Find a closed cell by its name in the netlist
proc capture_find {block name} {
  set inst [$block findInst [capture_escape $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 210 "capture_insert: no cell $name in the kit-replaced database"
  }
  return $inst
}

# Create the capture's cells and nets
# Inputs join their tapped nets, and every other net is new. Flops take their scan
# twin, as at the floorplan of the closed flow.
set scan_enable [$block findNet [dict get $capture_inputs scan_en]]
set nets {}
dict for {port net} $capture_inputs {
  set existing [$block findNet $net]
  if {$existing eq "NULL"} {
    utl::error FLW 211 "capture_insert: tapped net $net is missing"
  }
  dict set nets $port $existing
}
set added {}
set flops {}
set clock_pins {}
foreach {master name pins} $capture_cells {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    set master SDF${edge}${drive}_ASAP7_75t_${vt}
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 212 "capture_insert: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master [capture_escape $prefix$name]]
  foreach {pin net} $pins {
    if {$net eq "clk"} {
      lappend clock_pins [$inst findITerm $pin]
      continue
    }
    if {![dict exists $nets $net]} {
      dict set nets $net [odb::dbNet_create $block [capture_escape $prefix$net]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
  if {[string match SDF* $master]} {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend flops $inst
  }
  lappend added $inst
}
puts "capture_insert: [llength $added] cells created, [llength $flops] of them flops"

# Merge the capture into the register block's read data and error
# Each read data flop takes the OR of its old next value and the capture's read
# value, and the error flop the AND of its old next value and the capture's keep
# flag. A read value bit that synthesis tied low needs no gate.
set changes {}
set edits {}
set or_master [$db findMaster OR2x2_ASAP7_75t_R]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
proc capture_edit {block master name flop operand} {
  set data [$flop findITerm D]
  set old [$data getNet]
  set new [odb::dbNet_create $block ${name}_net]
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $operand
  [$gate findITerm Y] connect $new
  $data disconnect
  $data connect $new
  return $gate
}
for {set bit 0} {$bit < 32} {incr bit} {
  set port read_value\[$bit\]
  if {![dict exists $nets $port]} {
    utl::error FLW 213 "capture_insert: the capture has no $port"
  }
  set net [dict get $nets $port]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    puts "capture_insert: read value bit $bit is tied low, no edit"
    continue
  }
  set flop [capture_find $block u_regs.read_data\[$bit\]\$_SDFF_PP0_]
  lappend edits [capture_edit $block $or_master capture_read_data_$bit $flop $net]
  lappend changes "rewired [$flop getName] capture_insert"
}
set flop [capture_find $block u_regs.error\$_SDFF_PP0_]
lappend edits [capture_edit $block $and_master capture_error $flop [dict get $nets keep_error]]
lappend changes "rewired [$flop getName] capture_insert"
set added [concat $added $edits]
puts "capture_insert: [llength $edits] gates merge the capture into the register block"

# Take out the tie cells of the read value
# Their nets were left unconnected above.
set ties [lmap inst $added {expr {[string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set added [lmap inst $added {expr {[string match TIE* [[$inst getMaster] getName]] ? [continue] : $inst}}]
foreach inst $ties {
  set output [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Place each new cell at the mean of the pins that it connects to
# A tapped net pulls toward its driver alone, since its other loads lie anywhere
# in the block. The clock and scan enable pull nothing. Forty rounds of averaging
# settle the cells between their sources and the register block.
proc capture_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set tapped {}
foreach net [dict values $capture_inputs] {
  dict set tapped $net 1
}
set new_cells {}
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set sum_x 0.0
set sum_y 0.0
foreach net [dict values $capture_inputs] {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [capture_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
}
set start_x [expr {$sum_x / [dict size $capture_inputs]}]
set start_y [expr {$sum_y / [dict size $capture_inputs]}]
set position {}
foreach inst $added {
  dict set position [$inst getName] [list $start_x $start_y]
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net eq $scan_enable} continue
      if {[[$iterm getMTerm] getName] in {CLK SI}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $tapped [$net getName]] && ![$other isOutputSignal]} continue
        set name [$other_inst getName]
        if {[dict exists $new_cells $name]} {
          lassign [dict get $position $name] x y
        } else {
          lassign [capture_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}
puts [format "capture_insert: cells spread from (%.1f, %.1f) um" [expr {$start_x / 1000}] [expr {$start_y / 1000}]]

# Spread the cells under a density cap
# Put on the free sites nearest their averaged places, the cells filled the squares
# beside their sources to 79% of the cell area, where the replay queue's ruled
# clock trunks then found too few tracks and the route did not end (run 38).
# Each cell instead goes to the nearest 10 um square whose cell area stays within
# the cap, nearest first from the centre, and the legalizer finds its site there.
# The cap counts the row area and every placed cell, and the legalizer's spill
# adds a few points, so 65% holds the squares near the kit replacement's own.
set square [expr {10 * [$block getDbUnitsPerMicron]}]
set density_cap 0.65
proc capture_overlap {box x0 y0 size} {
  set width [expr {min([$box xMax], $x0 + $size) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y0 + $size) - max([$box yMin], $y0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
proc capture_squares {box size} {
  set squares {}
  for {set i [expr {[$box xMin] / $size}]} {$i <= ([$box xMax] - 1) / $size} {incr i} {
    for {set j [expr {[$box yMin] / $size}]} {$j <= ([$box yMax] - 1) / $size} {incr j} {
      lappend squares $i $j
    }
  }
  return $squares
}

# Measure each square's row area and placed cell area
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {i j} [capture_squares $box $square] {
    set area [capture_overlap $box [expr {$i * $square}] [expr {$j * $square}] $square]
    if {[dict exists $row_area "$i $j"]} {
      set area [expr {$area + [dict get $row_area "$i $j"]}]
    }
    dict set row_area "$i $j" $area
  }
}
set used_area {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach {i j} [capture_squares $box $square] {
    set area [capture_overlap $box [expr {$i * $square}] [expr {$j * $square}] $square]
    if {[dict exists $used_area "$i $j"]} {
      set area [expr {$area + [dict get $used_area "$i $j"]}]
    }
    dict set used_area "$i $j" $area
  }
}
set room {}
foreach key [dict keys $row_area] {
  set used [expr {[dict exists $used_area $key] ? [dict get $used_area $key] : 0.0}]
  dict set room $key [expr {$density_cap * [dict get $row_area $key] - $used}]
}

# Place the cells nearest the centre first
set order {}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lappend order [list [expr {hypot($x - $start_x, $y - $start_y)}] [$inst getName] $inst]
}
set moved 0
set filled {}
foreach entry [lsort -real -index 0 [lsort -index 1 $order]] {
  set inst [lindex $entry 2]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [dict get $position [$inst getName]] x y
  set best ""
  set best_distance 0
  set ring_limit 12
  for {set ring 0} {$ring <= $ring_limit} {incr ring} {
    for {set i [expr {int($x / $square) - $ring}]} {$i <= int($x / $square) + $ring} {incr i} {
      for {set j [expr {int($y / $square) - $ring}]} {$j <= int($y / $square) + $ring} {incr j} {
        if {![dict exists $room "$i $j"] || [dict get $room "$i $j"] < $area} continue
        set near_x [expr {min(max($x, $i * $square + $square / 10), ($i + 1) * $square - $square / 10)}]
        set near_y [expr {min(max($y, $j * $square + $square / 10), ($j + 1) * $square - $square / 10)}]
        set distance [expr {hypot($near_x - $x, $near_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $i $j $near_x $near_y]
          set best_distance $distance
        }
      }
    }
    if {$best ne "" && $best_distance <= $ring * $square} break
  }
  if {$best eq ""} {
    utl::error FLW 226 "capture_insert: no square within the density cap for [$inst getName]"
  }
  lassign $best i j x y
  dict set room "$i $j" [expr {[dict get $room "$i $j"] - $area}]
  dict set filled "$i $j" 1
  if {$best_distance > 0} {
    incr moved
  }
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set densest 0.0
foreach key [dict keys $filled] {
  set density [expr {$density_cap - [dict get $room $key] / [dict get $row_area $key]}]
  set densest [expr {max($densest, $density)}]
}
puts [format "capture_insert: %d of %d cells moved to squares within %.0f%% cell area" $moved [llength $added] [expr {100 * $density_cap}]]
puts [format "capture_insert: %d squares take cells, the densest at %.1f%% cell area" [dict size $filled] [expr {100 * $densest}]]

# Clock the capture from the nearest leaf of the core clock tree
# A leaf is a buffered net of the core clock's tree that reaches flops. The
# capture's clock gate and its two status flops join the leaf whose driver lies
# nearest the gate. A buffer under the gate drives the field flops, as
# the tree builder does under every other gate of the block.
set gate ""
foreach pin $clock_pins {
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    set gate [$pin getInst]
  }
}
if {$gate eq ""} {
  utl::error FLW 214 "capture_insert: the capture has no clock gate"
}
lassign [capture_centre $gate] gate_x gate_y
# Find the clock port above a net through buffers alone
proc capture_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[capture_root $net] ne "clk"} continue
  lassign [capture_centre [$driver getInst]] x y
  lappend tree_nets [list $net $driver $sinks $x $y]
}
set leaf ""
set leaf_distance 1e30
foreach entry $tree_nets {
  lassign $entry net driver sinks x y
  if {$sinks == 0} continue
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance < $leaf_distance} {
    set leaf_distance $distance
    set leaf $net
  }
}
foreach pin $clock_pins {
  $pin connect $leaf
}
puts [format "capture_insert: clock from %s, driver %.1f um from the gate" [$leaf getName] [expr {$leaf_distance / 1000}]]
set gated [[$gate findITerm GCLK] getNet]
set gated_sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clkbuf_capture]
set buffered [odb::dbNet_create $block clknet_capture]
$buffered setSigType CLOCK
[$buffer findITerm A] connect $gated
[$buffer findITerm Y] connect $buffered
set sum_x 0.0
set sum_y 0.0
foreach iterm $gated_sinks {
  $iterm disconnect
  $iterm connect $buffered
  lassign [capture_centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
$buffer setLocation [expr {int($sum_x / [llength $gated_sinks])}] [expr {int($sum_y / [llength $gated_sinks])}]
$buffer setPlacementStatus PLACED
lappend added $buffer
dict set new_cells [$buffer getName] 1
puts "capture_insert: [llength $gated_sinks] field flops under clkbuf_capture"

# Legalize the new cells around the locked closed ones
# Each new cell keeps three free sites on either side. Packed without them, the
# capture's gcells came one track short on M2 to M7, and global routing could not
# take the overflow out. With two, the route still left four fifths of its
# violations in the capture's area after seven passes (run 35).
#
# Nor does a new cell stand within 1 um of a cell on a ruled clock net. The
# replay queue's clock buffers stand in clusters of nine or ten within a few
# microns, each on a net with the double-spaced rule. With capture cells among
# them, the route of both ECOs still had 88 violations after eight passes, all in
# three such clusters, and 2 after fourteen, about 4 h 45 min in (run 41). Each ruled
# cell is covered by a placement blockage 1 um wider on each side while the
# legalizer runs, and the blockages are removed after it.
source $::env(TCU_ROOT)/flow/capture/ruled_halo.tcl
proc capture_legalize {block cells} {
  set instances [get_cells [dict keys $cells]]
  set boxes [capture_ruled_boxes $block $cells]
  set blockages {}
  foreach halo $boxes {
    lappend blockages [odb::dbBlockage_create $block {*}$halo]
  }
  set_placement_padding -instances $instances -left 3 -right 3
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} continue
    set current [$inst getPlacementStatus]
    if {$current in {PLACED SUGGESTED}} {
      dict set status [$inst getName] $current
      $inst setPlacementStatus LOCKED
    }
  }
  puts "capture_insert: legalizing [dict size $cells] cells, [dict size $status] locked, [llength $boxes] ruled cells kept clear"
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach {name current} $status {
    [$block findInst $name] setPlacementStatus $current
  }
  set_placement_padding -instances $instances -left 0 -right 0
  check_placement -verbose
  set inside [capture_in_boxes $block $cells $boxes]
  puts "capture_insert: $inside legalized cells within 1 um of a ruled clock cell"
  if {$inside > 0} {
    utl::error FLW 227 "capture_insert: $inside cells legalized within 1 um of a ruled clock cell"
  }
}
capture_legalize $block $new_cells

# Move the clock gate up the tree until its flops are clocked with their sources
# On the leaf, the gate and its buffer put the field flops 117 ps after the
# registers that feed them, and hold repair then took 307 buffers (run 35). The
# gate instead takes the clock net within 60 um whose arrival, plus the delay of
# the gate's own branch, comes nearest the mean arrival at the capture's source
# registers. Only buffered nets of the core clock qualify, so the phase is kept.
proc capture_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}
set gate_pin [$gate findITerm CLK]
set gate_name [$gate getName]
set branch_sum 0.0
foreach iterm $gated_sinks {
  set branch_sum [expr {$branch_sum + [capture_arrival [[$iterm getInst] getName]/CLK]}]
}
set branch [expr {$branch_sum / [llength $gated_sinks] - [capture_arrival $gate_name/CLK]}]
set source_sum 0.0
set source_count 0
foreach net [lsort -unique [dict values $capture_inputs]] {
  foreach iterm [[$block findNet $net] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![[$driver getMaster] isSequential]} continue
    set clock [[$driver findITerm CLK] getNet]
    if {$clock eq "NULL" || [capture_root $clock] ne "clk"} continue
    set source_sum [expr {$source_sum + [capture_arrival [$driver getName]/CLK]}]
    incr source_count
  }
}
set wanted [expr {$source_sum / $source_count - $branch}]
puts [format "capture_insert: branch %.1f ps, sources at %.1f ps on %d registers, tap wanted at %.1f ps" \
  $branch [expr {$source_sum / $source_count}] $source_count $wanted]
set tap $leaf
set tap_error [expr {abs([capture_arrival $gate_name/CLK] - $wanted)}]
foreach entry $tree_nets {
  lassign $entry net driver sinks x y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 60000} continue
  set error [expr {abs([capture_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] - $wanted)}]
  if {$error < $tap_error} {
    set tap_error $error
    set tap $net
  }
}
$gate_pin disconnect
$gate_pin connect $tap
puts [format "capture_insert: clock gate on %s, %.1f ps from the wanted arrival" [$tap getName] $tap_error]
puts [format "capture_insert: field flops at %.1f ps, sources at %.1f ps" \
  [capture_arrival [[[lindex $gated_sinks 0] getInst] getName]/CLK] [expr {$source_sum / $source_count}]]

# Stitch the new flops into the core clock's chains
# The flops are ordered along a nearest-neighbour path and cut into one run for
# each chain, so that each chain grows by the same few flops. A run shares the
# capture's clock branch from hop to hop, so only its two ends meet another
# branch: joined hop by hop to the nearest chain instead, the flops took 92 hold
# endpoints and 163 buffers (run 35). Each run goes in at the chain hop nearest
# to it, at least 32 flops from either end of the chain, so that no chain port's
# path changes.
set listing_in $::env(CAPTURE_CHAINS_IN)
set handle [open $listing_in]
set chains {}
set chain -1
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index input output clock length]} {
    set chain $index
    dict set chains $chain header [list $input $output $clock]
    dict set chains $chain members {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $chain >= 0} {
    dict set chains $chain members [concat [dict get $chains $chain members] [list $name]]
  }
}
close $handle
set hops {}
dict for {chain data} $chains {
  if {[lindex [dict get $data header] 2] ne "clk"} continue
  set members [dict get $data members]
  for {set position 32} {$position < [llength $members] - 32} {incr position} {
    set before [$block findInst [lindex $members $position-1]]
    set after [$block findInst [lindex $members $position]]
    if {$before eq "NULL" || $after eq "NULL"} {
      utl::error FLW 215 "capture_insert: chain $chain lists a flop that is not in the database"
    }
    lassign [capture_centre $before] x0 y0
    lassign [capture_centre $after] x1 y1
    lappend hops [list $chain $position $before $after [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
proc capture_path {cells x y} {
  set ordered {}
  while {[llength $cells]} {
    set nearest 0
    set nearest_distance 1e30
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [capture_centre [lindex $cells $index]] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $index
      }
    }
    set cell [lindex $cells $nearest]
    set cells [lreplace $cells $nearest $nearest]
    lappend ordered $cell
    lassign [capture_centre $cell] x y
  }
  return $ordered
}
set west [lindex [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [capture_centre $flop] 0]}]] 0 0]
lassign [capture_centre $west] x y
set path [capture_path $flops $x $y]
set scan_chains [lsort -unique [lmap hop $hops {lindex $hop 0}]]
set runs [llength $scan_chains]
set inserted {}
set used {}
for {set run 0} {$run < $runs} {incr run} {
  set members [lrange $path [expr {$run * [llength $path] / $runs}] [expr {($run + 1) * [llength $path] / $runs - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    lassign [capture_centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set best ""
  set best_distance 1e30
  foreach hop $hops {
    if {[lindex $hop 0] in $used} continue
    set distance [expr {abs([lindex $hop 4] - $centre_x) + abs([lindex $hop 5] - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $hop
    }
  }
  lassign $best chain position before after
  lappend used $chain

  # Enter the run from the end nearer the chain's earlier flop
  lassign [capture_centre $before] x y
  lassign [capture_centre [lindex $members 0]] first_x first_y
  lassign [capture_centre [lindex $members end]] last_x last_y
  if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
    set members [lreverse $members]
  }
  set scan_in [$after findITerm SI]
  set source [$scan_in getNet]
  foreach flop $members {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$flop findITerm QN] getNet]
  }
  $scan_in disconnect
  $scan_in connect $source
  lappend changes "rewired [$after getName] capture_insert"
  dict lappend inserted $chain [list $position [lmap flop $members {$flop getName}]]
  puts [format "capture_insert: %d flops into chain %d at position %d, %.1f um from the hop" \
    [llength $members] $chain $position [expr {$best_distance / 1000}]]
}

# Write the new chain listing
set handle [open $::env(CAPTURE_CHAINS_OUT) w]
dict for {chain data} $chains {
  set members [dict get $data members]
  if {[dict exists $inserted $chain]} {
    foreach entry [lsort -integer -decreasing -index 0 [dict get $inserted $chain]] {
      lassign $entry position names
      set members [linsert $members $position {*}$names]
    }
  }
  lassign [dict get $data header] input output clock
  puts $handle "chain $chain $input $output $clock [llength $members]"
  foreach name $members {
    puts $handle "  $name"
  }
  puts "capture_insert: chain $chain [llength [dict get $data members]] -> [llength $members] flops"
}
close $handle

# Repair slew, load, setup at the slow corner and hold at the fast one
puts "capture_insert: after the insertion"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set inserted_snapshot [kit_snapshot $block]
set hold_before [llength [get_cells -quiet hold*]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(KIT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -verbose
global_connect
puts "capture_insert: [expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers added by repair"

# List the cells that repair resized to another footprint or removed
foreach {name footprint} $inserted_snapshot {
  if {![dict exists $snapshot $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changes "removed $name capture_repair"
  } elseif {[lindex [kit_footprint $inst] 0] ne [lindex $footprint 0]} {
    lappend changes "resized $name capture_repair"
  }
}

# Legalize the new and resized cells around the locked old ones
set changed [kit_changed $block $snapshot]
capture_legalize $block $changed
puts "capture_insert: after repair and legalization"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Count the cells that the ECO added
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $snapshot [$inst getName]]} {
    incr new_count
  }
}
puts "capture_insert: $new_count cells added, [llength $changes] cells of the replaced design listed as changed"
if {$new_count > 1500} {
  utl::error FLW 217 "capture_insert: $new_count cells added, over the 1,500 that the change may add"
}
set handle [open $::env(RESULTS_DIR)/5_cap_1_changes.txt w]
puts $handle [join $changes "\n"]
close $handle

# Take the wires off the changed nets
set rerouted [kit_unroute $block $changed $net_snapshot]
puts "capture_insert: [dict size $changed] cells new or changed, wires taken off $rerouted nets"

# Keep the wires of the nets around the capture
# Run 35 took the wires off every net that met the capture's area, after global
# routing with them kept came one track short in 9 gcells where the cells stood
# packed. With the cells spread under the density cap and kept clear of the ruled
# clock cells, the area's wires are kept, so the route rebuilds only the nets that
# the two ECOs changed, as the kit route alone does. Run 41 took the wires off
# the area's 5,534 nets, so the clock clusters there were wired again together
# with every net around them, and the route left its last violations there. A
# global-route probe with the wires kept found no overflow (run 42).

# Check that nothing banned was added
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $banned [[$inst getMaster] getName]] >= 0} {
    utl::error FLW 216 "capture_insert: [$inst getName] is [[$inst getMaster] getName], which the kit update bans"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_cap_1_insert.odb
