# Scan chain stitching

# Read the placed design with the flow's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc $::env(TCU_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
proc progress {step} {
  puts [format "scan_stitch: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Sort the scan flops by clock domain
# A chain stays inside one domain, so that no shift path crosses between the
# asynchronous clocks.
set domains {clk pclk}
set seen {}
foreach clock $domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 40 "scan_stitch: [$inst getName] is clocked by more than one domain"
    }
    dict set seen [$inst getName] $clock
    lappend flops $inst
  }
  dict set members $clock $flops
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    utl::error FLW 41 "scan_stitch: [$inst getName] is in no clock domain"
  }
}

progress "domains found"

# Order flops along horizontal strips, west to east then back
# Strips of 32 rows keep each hop to a few microns. Cutting the order into equal
# runs then gives each chain a band of neighbouring strips.
set strip [expr {32 * 0.270 * $dbu}]
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $strip)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $y $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Split the core domain into eight chains and keep the APB domain as one
set chains {}
set clk_order [serpentine [dict get $members clk] $strip]
set count [llength $clk_order]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk [lrange $clk_order $first $last]]
}
lappend chains [list scan_apb_in scan_apb_out pclk [serpentine [dict get $members pclk] $strip]]

# Keep synchronizer first stages off chain ends
# A chain that ends on a first stage would hand a possibly metastable value to the
# scan output, so that flop trades places with its predecessor.
proc first_stage {inst} {
  return [regexp {sync[a-z_]*\.stage\\\[0\\\]} [$inst getName]]
}
set fixed {}
foreach chain $chains {
  lassign $chain in out clock flops
  set last [lindex $flops end]
  if {[first_stage $last]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    puts "scan_stitch: moved [$last getName] off the end of the $out chain"
  }
  lappend fixed [list $in $out $clock $flops]
}
set chains $fixed

# Find the port buffer master and remove the scan output ties
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach chain $chains {
  set net [[$block findBTerm [lindex $chain 1]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      utl::error FLW 42 "scan_stitch: [lindex $chain 1] is driven by [$inst getName], not a tie"
    }
    odb::dbInst_destroy $inst
  }
}

# Place a new port buffer beside its pin
proc port_buffer {name bterm master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch each chain from its scan input through every flop to its scan output
# ASAP7's scan flops have only QN, so the chain inverts at every hop.
set listing {}
set index 0
foreach chain $chains {
  lassign $chain in out clock flops
  set in_term [$block findBTerm $in]
  set out_term [$block findBTerm $out]

  set in_buffer [port_buffer "scan_input_buffer_$index" $in_term $buffer_master]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set previous [odb::dbNet_create $block "scan_chain_${index}_head"]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }

  set out_buffer [port_buffer "scan_output_buffer_$index" $out_term $buffer_master]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect [$out_term getNet]

  lappend listing "chain $index $in $out $clock [llength $flops]"
  foreach inst $flops {
    lappend listing "  [$inst getName]"
  }
  puts "scan_stitch: chain $index from $in to $out on $clock, [llength $flops] flops"
  incr index
}

progress "chains stitched"

# Check every scan input
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 43 "scan_stitch: [$inst getName] has an open scan input"
  }
}

# Write the chain listing for the shift simulation
set listing_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing_file [join $listing "\n"]
close $listing_file

# Buffer the scan enable and repair slew and load after the new wiring
# The placement stage passed the database on without a repair, so this is the
# first repair_design of the design's nets.
global_connect
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
progress "design repaired"
detailed_placement
check_placement -verbose
global_connect
progress "placement legalized"

# Save the stitched design as the flow's placed result
write_db $::env(RESULTS_DIR)/3_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc
