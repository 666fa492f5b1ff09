# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  utl::error FLW 1 "scan_swap: port scan_en is missing or unconnected"
}
set scan_enable [$scan_port getNet]

# Collect flops that have a scan twin
# ASAP7 SDFH and SDFL keep only QN, so each DFFHQN or DFFLQN takes the twin of its
# drive and Vt.
set swaps {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
      utl::error FLW 2 "scan_swap: no scan twin SDF${edge}${drive}_ASAP7_75t_${vt} for [$inst getName]"
    }
    lappend swaps $inst $twin
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}

# Replace each flop by its twin under the same name
# The chains are not stitched yet, so each scan input takes the flop's own output.
foreach {inst twin} $swaps {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
}

# Report the swap
puts "scan_swap: [expr {[llength $swaps] / 2}] flops swapped to scan flops"
foreach other $others {
  puts "scan_swap: no scan twin for $other"
}
