# Hold buffer breakdown

proc fail {message} {
  puts stderr "report_hold_buffers: error: $message"
  exit 1
}

proc progress {message} {
  puts "report_hold_buffers: $message"
  flush stdout
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  format "%.1f / %.1f / %.1f" [lindex $sorted 0] $median [lindex $sorted end]
}

proc median {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  lindex [split [spread $values] /] 1
}

# Check the inputs
foreach name {HOLD_ODB HOLD_SPEF HOLD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(HOLD_CORNER)
if {$corner ni {FF SS}} {
  fail "HOLD_CORNER is $corner, not FF or SS"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc_file [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "$root/constraints/tcu_func.sdc"}]
foreach file [list $::env(HOLD_ODB) $::env(HOLD_SPEF) $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1010

# Read the libraries of the corner
# The flow's cell set is LVT, RVT and SLVT, each in five files, with the two
# fakeram views, which have one typical table only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
set sram_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
foreach lib [concat $libs $sram_libs] {
  if {![file isfile $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
progress "read [llength [concat $libs $sram_libs]] Liberty files of corner $corner"

# Read the design, parasitics and constraints
progress "reading $::env(HOLD_ODB)"
if {[catch {read_db $::env(HOLD_ODB)} message]} {
  fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$::env(HOLD_ODB) holds no placed block"
}
progress "reading $::env(HOLD_SPEF)"
if {[catch {read_spef $::env(HOLD_SPEF)} message]} {
  fail "read_spef: $message"
}

# Check that the parasitics fit the database
# read_spef only warns about a net that the database lacks, so a SPEF of another
# run would time most nets without wires. Cell outputs without a load (dummy
# clock loads) have no wires to annotate and are passed over, and so are input
# ports, since the two unread apb_pprot bits have none either.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
  fail "no annotation count in: [lindex $annotation 0]"
}
set unannotated {}
foreach name [lrange $annotation 1 end] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] pins on loaded nets have no parasitics in $::env(HOLD_SPEF), for example [lrange $unannotated 0 4]"
}
progress "$count drivers without parasitics, no loaded cell output among them"

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc: $message"
}
progress "read $sdc_file"
report_worst_slack -min
report_worst_slack -max

# Count the buffers by name
set hold_buffers {}
set patterns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} continue
  regexp {^([^0-9]*)} [$inst getName] -> prefix
  dict incr patterns "${prefix}* [regsub {_ASAP7_75t_.*} $master {}]"
  if {[string match hold* [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
puts ""
puts "Buffers by name and cell"
puts [format "  %-24s %-10s %8s" pattern cell count]
foreach key [lsort [dict keys $patterns]] {
  puts [format "  %-24s %-10s %8d" {*}$key [dict get $patterns $key]]
}
if {[dict size $hold_buffers] == 0} {
  fail "no hold buffer (hold*) in the database"
}
progress "[dict size $hold_buffers] hold buffers"

# Group the hold buffers into chains
# A chain starts at a hold buffer whose input is not driven by another hold
# buffer and takes every hold buffer behind it. Its tails are the members with
# a load other than a hold buffer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_hold {iterm} {
  expr {$iterm ne "" && [dict exists $::hold_buffers [[$iterm getInst] getName]]}
}

set chains {}
dict for {name inst} $hold_buffers {
  set input_net [[$inst findITerm A] getNet]
  set driver [driver_of $input_net]
  if {[is_hold $driver]} continue
  if {$driver eq ""} {
    set source "port [[lindex [$input_net getBTerms] 0] getName]"
  } else {
    set source_master [[$driver getInst] getMaster]
    set source "[$source_master getName] [[$driver getMTerm] getName]"
  }
  set members {}
  set tails {}
  set depth 0
  set front [list $inst]
  while {[llength $front] > 0} {
    incr depth
    set next {}
    foreach member $front {
      lappend members [$member getName]
      set output_net [[$member findITerm Y] getNet]
      set other_loads [llength [$output_net getBTerms]]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_hold $iterm]} {
          lappend next [$iterm getInst]
        } else {
          incr other_loads
        }
      }
      if {$other_loads > 0} {
        lappend tails [$member getName]
      }
    }
    set front $next
  }
  dict set chains $name [dict create members $members tails $tails depth $depth source $source]
}
set chained 0
dict for {head chain} $chains {
  incr chained [llength [dict get $chain members]]
}
progress "[dict size $chains] chains hold $chained of [dict size $hold_buffers] hold buffers"
if {[dict size $chains] == 0 || $chained != [dict size $hold_buffers]} {
  fail "the chains do not cover the hold buffers"
}

# Find the register clock pins
set um [$block getDbUnitsPerMicron]
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

# Find the early and late arrival of a rising clock at a pin
proc clock_path {pin side} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {$found eq "" || ($side eq "min" ? [$path arrival] < [$found arrival] : [$path arrival] > [$found arrival])} {
      set found $path
    }
  }
  $paths finish
  return $found
}

# Classify a hold endpoint
proc classify {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set cell [[[$pin instance] cell] name]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match fakeram* $cell]} {
    return sram
  }
  if {[string match SDFH* $cell] && $pin_name eq "SI"} {
    return scan
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
    return register
  }
  return other
}

# Measure one hold path end
# The launch is the early clock arrival at the start's clock pin, or the port's
# own arrival for an input, whose minimum input delay is 0. The nominal skew
# compares the midpoints of early and late arrival, so it leaves out the OCV
# derates. The effective capture adds the uncertainty and takes off the
# reconvergence credit, which is 0 where the two clock paths share no buffer.
proc measure {end} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set capture_path [$end target_clk_path]
  set capture [$capture_path arrival]
  set nominal ""
  set shared ""
  set distance ""
  if {[$start is_top_level_port]} {
    set launch [[lindex [get_property $end points] 0] arrival]
    set start_kind port
  } else {
    set start_inst [get_full_name [$start instance]]
    if {![dict exists $::clock_pins $start_inst]} {
      return ""
    }
    set clock_pin [dict get $::clock_pins $start_inst]
    set early [clock_path $clock_pin min]
    set late [clock_path $clock_pin max]
    set launch [$early arrival]
    set start_kind [expr {[string match fakeram* [[[$start instance] cell] name]] ? "sram" : "register"}]
    set capture_early [clock_path [$capture_path pin] min]
    set nominal [ps [expr {([$early arrival] + [$late arrival] - [$capture_early arrival] - $capture) / 2}]]
    set launch_pins [lreverse [lmap pin [$early pins] {get_full_name $pin}]]
    set capture_pins [lreverse [lmap pin [$capture_path pins] {get_full_name $pin}]]
    set shared 0
    foreach a $launch_pins b $capture_pins {
      if {$a ne $b} break
      if {[string match */Y $a] || [string match */GCLK $a]} {
        incr shared
      }
    }
    if {![$endpoint is_top_level_port]} {
      lassign [[sta::sta_to_db_inst [$start instance]] getLocation] x0 y0
      lassign [[sta::sta_to_db_inst [$endpoint instance]] getLocation] x1 y1
      set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::um}]
    }
  }
  set hold [$end margin]
  set effective [expr {[$end data_required_time] - $hold}]
  set buffer_delay 0.0
  set buffers 0
  set previous ""
  foreach point [get_property $end points] {
    set name [get_full_name [$point pin]]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> inst] && $previous ne ""} {
      lassign $previous previous_name previous_arrival
      if {$previous_name eq "$inst/A"} {
        set buffer_delay [expr {$buffer_delay + [$point arrival] - $previous_arrival}]
        incr buffers
      }
    }
    set previous [list $name [$point arrival]]
  }
  dict create endpoint [get_full_name $endpoint] class [classify $endpoint] \
    start [get_full_name $start] start_kind $start_kind \
    slack [ps [$end slack]] skew [ps [expr {$launch - $capture}]] nominal $nominal shared $shared \
    distance $distance hold [ps $hold] window [ps [expr {$effective - $capture}]] \
    data [ps [expr {[$end data_arrival_time] - $launch}]] \
    buffer_delay [ps $buffer_delay] buffers $buffers
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Time each chain at its worst hold path
# One search through every tail gives the worst path of each endpoint that a
# chain serves. A chain that is no endpoint's worst gets a search of its own.
set tail_of {}
dict for {head chain} $chains {
  foreach tail [dict get $chain tails] {
    dict set tail_of $tail $head
  }
}
set tail_pins [get_pins -of_objects [get_cells [dict keys $tail_of]] -filter "direction==output"]
progress "timing the min paths through [llength $tail_pins] chain tails"
set timed {}
foreach end [sta::find_timing_paths -path_delay min -through $tail_pins \
               -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_unconstrained]} continue
  set seen {}
  foreach point [get_property $end points] {
    if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [$point pin]] -> inst] && [dict exists $tail_of $inst]} {
      dict set seen [dict get $tail_of $inst] 1
    }
  }
  if {[dict size $seen] == 0} continue
  set figures [measure $end]
  if {$figures eq ""} continue
  foreach head [dict keys $seen] {
    if {![dict exists $timed $head] || [dict get $figures slack] < [dict get $timed $head slack]} {
      dict set timed $head $figures
    }
  }
}
progress "[dict size $timed] chains timed by their endpoints' worst paths"
set alone 0
dict for {head chain} $chains {
  if {[dict exists $timed $head]} continue
  set pins [get_pins -of_objects [get_cells [dict get $chain tails]] -filter "direction==output"]
  set end [worst_end [sta::find_timing_paths -path_delay min -through $pins \
                        -group_path_count 1 -endpoint_path_count 1]]
  incr alone
  if {$end eq ""} continue
  set figures [measure $end]
  if {$figures ne ""} {
    dict set timed $head $figures
  }
}
progress "$alone chains searched alone, [dict size $timed] of [dict size $chains] timed"

# Tabulate the chains by class
set classes {scan sram register input output other untimed}
set titles {scan "scan hop" sram "SRAM input" register "register to register" input "input port" \
  output "output port" other other untimed "no hold path"}
set samples {skew hold window data buffer_delay slack}
foreach class $classes {
  foreach key [concat $samples {nominal distance starts heads}] {
    set stat($class,$key) {}
  }
  foreach key {chain_count buffer_count longest unshared spare_chains spare_buffers} {
    set stat($class,$key) 0
  }
}
dict for {head chain} $chains {
  set class untimed
  if {[dict exists $timed $head]} {
    set figures [dict get $timed $head]
    set class [dict get $figures class]
    if {$class eq "register" && [dict get $figures start_kind] eq "port"} {
      set class input
    }
    if {[dict get $figures slack] - [dict get $figures buffer_delay] >= 0} {
      incr stat($class,spare_chains)
      incr stat($class,spare_buffers) [llength [dict get $chain members]]
    }
    foreach key $samples {
      lappend stat($class,$key) [dict get $figures $key]
    }
    dict incr stat($class,starts) [dict get $figures start_kind]
    if {[dict get $figures nominal] ne ""} {
      lappend stat($class,nominal) [dict get $figures nominal]
      if {[dict get $figures shared] == 0} {
        incr stat($class,unshared)
      }
    }
    if {[dict get $figures distance] ne ""} {
      lappend stat($class,distance) [dict get $figures distance]
    }
  }
  if {$class eq "untimed"} {
    puts "  no hold path through the chain at $head ([llength [dict get $chain members]] buffers, driven by [dict get $chain source])"
  }
  incr stat($class,chain_count)
  incr stat($class,buffer_count) [llength [dict get $chain members]]
  set stat($class,longest) [expr {max($stat($class,longest), [dict get $chain depth])}]

  # Name what drives the chain
  set source [dict get $chain source]
  if {[string match "port *" $source]} {
    set kind port
  } elseif {[regexp {^(SDF|DFF)\S* QN$} $source]} {
    set kind QN
  } elseif {[string match fakeram* $source]} {
    set kind SRAM
  } elseif {[regexp {^BUF} $source]} {
    set kind buffer
  } else {
    set kind gate
  }
  dict incr stat($class,heads) $kind
}

puts ""
puts "Hold buffer chains by the endpoint of their worst hold path at $corner"
puts [format "  %-20s %7s %8s %9s %6s  %-34s %s" class chains buffers "per chain" depth "launched by" "chain driven by"]
set total_chains 0
set total_buffers 0
foreach class $classes {
  set count $stat($class,chain_count)
  set mean [expr {$count ? double($stat($class,buffer_count)) / $count : 0}]
  set starts [join [lmap {kind number} $stat($class,starts) {list $number $kind}] ", "]
  set heads [join [lmap {kind number} $stat($class,heads) {list $number $kind}] ", "]
  puts [format "  %-20s %7d %8d %9.2f %6d  %-34s %s" [dict get $titles $class] $count \
    $stat($class,buffer_count) $mean $stat($class,longest) $starts $heads]
  incr total_chains $count
  incr total_buffers $stat($class,buffer_count)
}
puts [format "  %-20s %7d %8d %9.2f" total $total_chains $total_buffers \
  [expr {double($total_buffers) / $total_chains}]]
if {$total_buffers != [dict size $hold_buffers]} {
  fail "the table holds $total_buffers buffers, not [dict size $hold_buffers]"
}

# Compare the skew with the repair target
# The flow's repair aims at 20 ps of hold slack, so a chain was added until the
# data delay from the launching clock pin reached hold time, uncertainty less
# reconvergence credit, and 20 ps, less the skew.
set margin 20.0
puts ""
puts "Clock skew and hold at $corner (ps, min / median / max)"
puts "  skew: early launch clock arrival minus late capture clock arrival, as the hold check sees them"
puts "  nominal: the same between the midpoints of early and late arrival, launches from registers only"
puts "  unshared: chains whose launch and capture clock paths share no buffer, so get no CRPR credit"
puts "  target: median data delay from the launching clock pin that a 20 ps repair margin asks for"
puts "  met without the chain: slack less the path's own hold buffer delay is still positive, so the"
puts "  chain serves only the repair margin (an estimate, since the load on the driver changes too)"
set compared 0
foreach class $classes {
  if {[llength $stat($class,skew)] == 0} continue
  set targets {}
  foreach skew $stat($class,skew) hold $stat($class,hold) window $stat($class,window) {
    lappend targets [expr {$hold + $window + $margin - $skew}]
  }
  puts "  [dict get $titles $class]"
  puts [format "    %-24s %s" skew [spread $stat($class,skew)]]
  puts [format "    %-24s %s" nominal [spread $stat($class,nominal)]]
  puts [format "    %-24s %d of %d" unshared $stat($class,unshared) [llength $stat($class,nominal)]]
  puts [format "    %-24s %s" "uncertainty less CRPR" [spread $stat($class,window)]]
  puts [format "    %-24s %s" "hold time" [spread $stat($class,hold)]]
  puts [format "    %-24s %s" "data delay" [spread $stat($class,data)]]
  puts [format "    %-24s %s" "hold buffer delay" [spread $stat($class,buffer_delay)]]
  puts [format "    %-24s %s" slack [spread $stat($class,slack)]]
  puts [format "    %-24s %s" "launch to capture (um)" [spread $stat($class,distance)]]
  puts [format "    %-24s %.1f" target [median $targets]]
  puts [format "    %-24s %d chains, %d buffers" "met without the chain" \
    $stat($class,spare_chains) $stat($class,spare_buffers)]
  incr compared
}
if {$compared == 0} {
  fail "no chain has a timed hold path"
}

# Read the macro hold checks from their Liberty
puts ""
puts "SRAM input hold checks in Liberty"
foreach lib $sram_libs {
  set text [read [set channel [open $lib]]]
  close $channel
  set values {}
  foreach {match body} [regexp -all -inline {timing_type\s*:\s*hold_rising\s*;(.*?)\}} $text] {
    if {[regexp {values\s*\(([^)]*)\)} $body -> numbers]} {
      foreach number [regexp -all -inline {[0-9.]+} $numbers] {
        lappend values [expr {$number * 1000.0}]
      }
    }
  }
  if {[llength $values] == 0} {
    fail "no hold_rising check in $lib"
  }
  puts [format "  %-22s hold %s ps over %d table entries" [file rootname [file tail $lib]] \
    [spread $values] [llength $values]]
}
puts "  The constraints derate the macros' cell delays (0.90 early, 1.10 late), which"
puts "  moves paths launched by an SRAM, not the hold check at its inputs."

# Report hold at the input ports by interface
# The constraints count every input from the mean clock arrival at the registers
# with no delay outside, so these slacks are what the chip top can spend on a
# launching clock that leads that arrival.
puts ""
puts [format "Hold at the input ports at %s (mean register clock arrival %.1f ps)" $corner \
  [mean_clock_arrival clk]]
set interfaces {
  "request lanes" {req*}
  "line-tag port" {line_*}
  "policy link" {pol_*}
  "APB" {apb_*}
  "scan inputs" {scan_in* scan_apb_in}
}
set reported 0
foreach {interface patterns} $interfaces {
  set ports [get_ports -quiet -filter "direction==input" $patterns]
  if {[llength $ports] == 0} {
    fail "no input port matches $patterns"
  }
  set end [worst_end [sta::find_timing_paths -path_delay min -from $ports -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} {
    fail "no hold path from the $interface"
  }
  puts [format "  %-16s %7.2f ps  %s to %s" $interface [ps [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  incr reported
}

# List the worst hold endpoints
set ends {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1] {
  if {[$end is_unconstrained]} continue
  set figures [measure $end]
  if {$figures eq ""} {
    set endpoint [get_property $end endpoint]
    set figures [dict create endpoint [get_full_name $endpoint] class [classify $endpoint] \
      start [get_full_name [get_property $end startpoint]] slack [ps [$end slack]] skew "" buffers 0]
  }
  if {[dict get $figures class] eq "register" && [dict exists $figures start_kind] && [dict get $figures start_kind] eq "port"} {
    dict set figures class input
  }
  lappend ends $figures
}
if {[llength $ends] == 0} {
  fail "no constrained hold endpoint"
}
set ends [lrange [lsort -real -command {apply {{a b} {
  expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
}}} $ends] 0 19]
puts ""
puts "Worst hold endpoints at $corner"
puts [format "  %4s %7s %7s %7s %5s  %-20s %-52s %s" rank slack skew nominal holds class endpoint startpoint]
set rank 0
foreach figures $ends {
  set skew [dict get $figures skew]
  set nominal [expr {[dict exists $figures nominal] ? [dict get $figures nominal] : ""}]
  puts [format "  %4d %7.2f %7s %7s %5d  %-20s %-52s %s" [incr rank] [dict get $figures slack] \
    [expr {$skew eq "" ? "-" : [format %.1f $skew]}] [expr {$nominal eq "" ? "-" : [format %.1f $nominal]}] \
    [dict get $figures buffers] [dict get $titles [dict get $figures class]] [dict get $figures endpoint] \
    [dict get $figures start]]
}
progress "done"
