# Fault capture: tap nets of the capture's inputs

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/5_eco_1_replace.odb ../base/6_final.sdc
set block [ord::get_db_block]

# Map each input bit to the register that drives it in the closed netlist
# Synthesis merged the three equal from-queue flags into the first and recoded the
# replay state machine one-hot, with the normal state on bit 0. The rule bank bits
# of each check (56:55) are not read.
set sources {}
dict set sources request_synced {u_regs.u_request_sync.stage[1]}
dict set sources request_low_seen u_regs.request_low_seen
dict set sources acknowledge u_regs.acknowledge
dict set sources core_ready u_regs.core_ready
for {set bit 0} {$bit < 12} {incr bit} {
  dict set sources address\[$bit\] u_apb_regs.address\[$bit\]
}
dict set sources write u_apb_regs.write
dict set sources {write_data[0]} {u_apb_regs.write_data[30]}
dict set sources {write_data[1]} {u_apb_regs.write_data[31]}
dict set sources strobe {u_apb_regs.strobe[3]}
dict set sources privileged {u_apb_regs.protection[0]}
dict set sources enable u_regs.enable
dict set sources normal {u_replay_queue.state_q[0]}
dict set sources reset regs_reset_q
for {set slot 0} {$slot < 3} {incr slot} {
  dict set sources p5_valid\[$slot\] u_issue.p5_valid\[$slot\]
  dict set sources p5_from_queue\[$slot\] {u_issue.p5_from_queue[0]}
  dict set sources result_hit\[$slot\] u_rule_cache.result_hit\[$slot\]
  dict set sources result_fault\[$slot\] u_rule_cache.result_fault\[$slot\]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set sources p5_rank\[$bit\] u_issue.p5_rank_q\[0\]\[$bit\]
}
for {set bit 0} {$bit < 171} {incr bit} {
  if {$bit % 57 < 55} {
    dict set sources p5_check\[$bit\] u_issue.p5_check_q\[0\]\[$bit\]
  }
}
for {set bit 0} {$bit < 48} {incr bit} {
  dict set sources p5_memory_tag\[$bit\] u_rule_index.p5_memory_tag_q\[0\]\[$bit\]
}

# Find each register by its name before the cell suffix
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name "" name
  dict set registers $name $inst
}

# Note the place of every source
set found {}
set x_sum 0
set y_sum 0
dict for {port register} $sources {
  if {![dict exists $registers $register]} {
    utl::error FLW 200 "capture_taps: no register $register for $port"
  }
  set inst [dict get $registers $register]
  dict set found $port $inst
  set box [$inst getBBox]
  incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target_x [expr {$x_sum / [dict size $found]}]
set target_y [expr {$y_sum / [dict size $found]}]
puts [format "capture_taps: %d input bits from %d registers, centre at (%.2f, %.2f) um" [dict size $found] \
  [llength [lsort -unique [dict values $found]]] [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]]

# Follow a register's output through buffers and inverters
# Each net that carries the value is a candidate tap, with its polarity. The flops
# have only an inverted output.
proc capture_candidates {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 201 "capture_taps: [$inst getName] has no net on QN"
  }
  set queue [list $net inverted 0]
  set seen {}
  set result {}
  while {[llength $queue]} {
    set queue [lassign $queue net polarity depth]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend result $net $polarity
    if {$depth >= 8} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} continue
      set output [$load findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next $polarity
      if {[string match INV* $master]} {
        set next [expr {$polarity eq "true" ? "inverted" : "true"}]
      }
      lappend queue [$output getNet] $next [expr {$depth + 1}]
    }
  }
  return $result
}

# Pick the candidate whose driver is nearest the centre of the sources
# The scan enable is tapped in true polarity, since it also drives the new flops'
# SE pins directly.
proc capture_nearest {candidates x y {polarity ""}} {
  set best ""
  set best_distance 1e30
  foreach {net sense} $candidates {
    if {$polarity ne "" && $sense ne $polarity} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $sense]
    }
  }
  return $best
}

set output [open $::env(CAPTURE_TAPS) w]
set nets {}
dict for {port inst} $found {
  lassign [capture_nearest [capture_candidates $inst] $target_x $target_y] net sense
  puts $output "$port [$net getName] $sense"
  dict set nets [$net getName] 1
}

# Tap the scan enable
set scan_port [$block findBTerm scan_en]
set queue [list [$scan_port getNet] true]
set candidates {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net sense]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  lappend candidates $net $sense
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set next $sense
    if {[string match INV* $master]} {
      set next [expr {$sense eq "true" ? "inverted" : "true"}]
    }
    lappend queue [[$load findITerm Y] getNet] $next
  }
}
lassign [capture_nearest $candidates $target_x $target_y true] net sense
if {$net eq ""} {
  utl::error FLW 202 "capture_taps: no true-polarity scan enable net"
}
puts $output "scan_en [$net getName] $sense"
close $output
puts "capture_taps: [dict size $found] input bits on [dict size $nets] nets, scan enable on [$net getName]"
puts "capture_taps: wrote $::env(CAPTURE_TAPS)"
