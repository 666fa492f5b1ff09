# Kit update: banned cell replacement and timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TCU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(TCU_ROOT)/flow/eco/kit_common.tcl

# Time the closed design with the raised wire capacitance
# The extraction stands for every net in the repair below. The resizer warns that
# it has no estimate, and a net that it changes or adds has only its pins' load.
# The nets that the replacement changes keep their routed wire, minus the removed
# pin. The slack of each input pin picks which group of a decomposed cell stays on
# the last stage, so that the latest input passes through one cell only.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(KIT_SPEF)
}
puts "kit_replace: closed design with the raised capacitance"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Bar the banned cells
set banned [kit_read_banned]
source $::env(KIT_PLAN)
set_dont_use [get_lib_cells $banned]
set_dont_use $::env(DONT_USE_CELLS)

# Count the banned instances
set block [ord::get_db_block]
set targets {}
set by_master {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact -sorted $banned $master] >= 0} {
    lappend targets $inst
    dict incr by_master $master
  }
}
foreach master [lsort [dict keys $by_master]] {
  puts [format "kit_replace: banned %-28s %6d" $master [dict get $by_master $master]]
}
puts "kit_replace: [llength $targets] banned instances of [dict size $by_master] masters"

# Pick each decomposition from the slack of the cell's inputs
set choice {}
foreach inst $targets {
  set master [[$inst getMaster] getName]
  if {![info exists kit_plan($master)]} continue
  set worst ""
  set worst_slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst_slack} {
      set worst_slack $slack
      set worst [string index [[$iterm getMTerm] getName] 0]
    }
  }
  dict set choice [$inst getName] $worst
}

# Remove the fill, which the ECO's cells need room from
remove_fillers
set snapshot [kit_snapshot $block]
set net_snapshot [kit_net_snapshot $block]

# Replace the banned instances
set db [ord::get_db]
set changes {}
set swapped 0
set removed 0
set added 0
set counter 0
foreach inst $targets {
  set name [$inst getName]
  set master [[$inst getMaster] getName]

  # Swap to another drive or threshold of the same function
  if {[info exists kit_swap($master)]} {
    $inst swapMaster [$db findMaster $kit_swap($master)]
    lappend changes "swapped $name"
    incr swapped
    continue
  }
  if {![info exists kit_plan($master)]} {
    utl::error FLW 120 "kit_replace: no replacement planned for $master"
  }

  # Note the cell's connections and place, then take it out
  lassign $kit_plan($master) output_pin variants
  set group [dict get $choice $name]
  if {$group eq "" || ![dict exists $variants $group]} {
    set group [lindex $variants 0]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $nets $output_pin]} {
    utl::error FLW 121 "kit_replace: $name has no net on $output_pin"
  }
  dict set nets out [dict get $nets $output_pin]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  lappend changes "replaced $name"
  incr removed

  # Build the allowed cells, the last one under the old name
  set cells [dict get $variants $group]
  set offset 0
  foreach cell $cells {
    lassign $cell cell_master pins cell_output label
    if {$label eq "out"} {
      set cell_name $name
    } else {
      set cell_name kit_eco_[incr counter]
      dict set nets $label [odb::dbNet_create $block ${cell_name}_net]
    }
    set new [odb::dbInst_create $block [$db findMaster $cell_master] $cell_name]
    foreach {pin source} $pins {
      [$new findITerm $pin] connect [dict get $nets $source]
    }
    [$new findITerm $cell_output] connect [dict get $nets $label]
    $new setOrient $orient
    $new setLocation [expr {$x + $offset}] $y
    $new setPlacementStatus PLACED
    incr offset [[$new getMaster] getWidth]
    incr added
  }
}
puts "kit_replace: $removed cells decomposed into $added, $swapped swapped"
global_connect

# Repair slew, load, setup at the slow corner and hold at the fast one
puts "kit_replace: after the replacement"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set replaced [kit_snapshot $block]
set hold_before [llength [get_cells -quiet hold*]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(KIT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -verbose
global_connect
puts "kit_replace: [expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers added by repair"

# List the closed cells that repair resized to another footprint or removed
foreach {name footprint} $replaced {
  if {![dict exists $snapshot $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changes "removed $name"
  } elseif {[lindex [kit_footprint $inst] 0] ne [lindex $footprint 0]} {
    lappend changes "resized $name"
  }
}
set handle [open $::env(RESULTS_DIR)/5_eco_1_changes.txt w]
puts $handle [join $changes "\n"]
close $handle
puts "kit_replace: [llength $changes] closed cells listed as replaced, swapped, resized or removed"

# Legalize the new and resized cells around the locked old ones
set changed [kit_changed $block $snapshot]
kit_legalize $block $changed
puts "kit_replace: after repair and legalization"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Take the wires off the changed nets
set changed [kit_changed $block $snapshot]
set rerouted [kit_unroute $block $changed $net_snapshot]
puts "kit_replace: [dict size $changed] cells new or changed, wires taken off $rerouted nets"

# Check that nothing banned is left
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $banned [[$inst getMaster] getName]] >= 0} {
    utl::error FLW 122 "kit_replace: [$inst getName] is still [[$inst getMaster] getName]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_1_replace.odb
