# Clock insertion delay and skew

# Find the routed design
if {[info exists ::env(CLOCK_ODB)]} {
  set path $::env(CLOCK_ODB)
} else {
  set path $::env(RESULTS_DIR)/6_final.odb
}
if {![file readable $path]} {
  puts "report_clock_tree: FAIL $path cannot be read"
  exit 1
}

# Read the libraries of one corner
set corner $::env(CLOCK_CORNER)
set library_key [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_key)]} {
  puts "report_clock_tree: FAIL no libraries for corner $corner"
  exit 1
}
puts "report_clock_tree: reading the $corner libraries"
foreach library $::env($library_key) {
  read_liberty $library
}

# Read the design with the functional constraints
puts "report_clock_tree: reading $path"
read_db $path
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

# Annotate parasitics
# The flow's final report writes a SPEF beside the final database. A database
# without one is extracted when it is routed and estimated when it is only placed.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $path].spef
if {[file readable $spef]} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted from the routed wires"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the database has no routed wires"
}
puts "report_clock_tree: parasitics $parasitics"

# Collect the clock arrival at every register and SRAM clock pin
# The latency of a sink is the arrival of the clock's rising edge, late and early,
# so it carries the derates of the constraints. Every sink of this design clocks on
# that edge.
puts "report_clock_tree: timing the clock network at the $corner corner"
sta::find_timing_cmd 1
set latencies {}
set unclocked {}
set macro_sinks 0
foreach pin [all_registers -clock_pins] {
  set group registers
  if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
    set group macros
    incr macro_sinks
  }
  set found {}
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set arrival_path [$paths next]
      if {![regexp "\\s\\^$side (\\S+) \\^ \\(clock prop\\)" [$arrival_path tag] -> clock]} continue
      set edge [lindex [[get_clocks $clock] waveform] 0]
      set latency [expr {([$arrival_path arrival] - $edge) * 1e12}]
      if {![dict exists $found $clock $side] || [tcl::mathfunc::$side $latency [dict get $found $clock $side]] == $latency} {
        dict set found $clock $side $latency
      }
    }
    $paths finish
  }
  set measured 0
  dict for {clock sides} $found {
    if {[dict size $sides] != 2} continue
    dict lappend latencies [list $clock $group] [list [get_full_name $pin] [dict get $sides max] [dict get $sides min]]
    incr measured
  }
  if {!$measured} {
    lappend unclocked [get_full_name $pin]
  }
}

# Write every sink's latency
if {[info exists ::env(CLOCK_REPORT)]} {
  set report $::env(CLOCK_REPORT)
} else {
  set report $::env(REPORTS_DIR)/clock_tree_$corner.rpt
}
set file [open $report w]
puts $file "# clock group pin late_ps early_ps, $corner corner, parasitics $parasitics"
dict for {key sinks} $latencies {
  foreach sink [lsort -real -index 1 $sinks] {
    puts $file [format "%s %s %s %.1f %.1f" {*}$key {*}$sink]
  }
}
close $file
puts "report_clock_tree: wrote $report"

# Report insertion delay and skew by clock and group
# Skew is the spread of the late latencies. The earliest early arrival is shown
# beside it, so that the spread with the derates can be read as well.
puts "report_clock_tree: clock  group      sinks  late min  late mean  late max  skew  early min (ps)"
set clocks [lmap object [all_clocks] {get_name $object}]
foreach clock $clocks {
  foreach group {registers macros} {
    if {![dict exists $latencies [list $clock $group]]} {
      puts [format "report_clock_tree: %-6s %-9s %6d" $clock $group 0]
      continue
    }
    set sinks [dict get $latencies [list $clock $group]]
    set late [lmap sink $sinks {lindex $sink 1}]
    set early [lmap sink $sinks {lindex $sink 2}]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "report_clock_tree: %-6s %-9s %6d %9.1f %10.1f %9.1f %5.1f %10.1f" \
      $clock $group [llength $late] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$early]]
  }
}

# Verdict
# The specification sets no limit on insertion delay or skew, so only a sink
# without a propagated clock fails.
set failures 0
if {[llength $unclocked]} {
  puts "report_clock_tree: FAIL [llength $unclocked] clock pins have no propagated clock, such as [lindex $unclocked 0]"
  incr failures
}
foreach clock $clocks {
  if {![dict exists $latencies [list $clock registers]]} {
    puts "report_clock_tree: FAIL clock $clock reaches no register"
    incr failures
  }
}
if {$macro_sinks == 0} {
  puts "report_clock_tree: FAIL no SRAM clock pin found"
  incr failures
}
if {$failures} {
  exit 1
}
puts "report_clock_tree: every sink measured at the $corner corner, no limit in the specification"
