# Input buffers
#
# Hold repair may put a hold buffer on an input port's net for some of its loads
# and leave the others on the port, so that the port meets logic with no buffer
# between (run 43). Each such port gets one buffer beside its pin, which takes
# over all of the port's loads.

# Signal input ports whose net has a load other than a single buffer
proc unbuffered_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend ports $bterm
  }
  return $ports
}

# One buffer between each port given and all of its loads
# The buffer starts at the pin and is legalized by the caller. The nets at the new
# buffers are returned.
proc buffer_inputs {block ports} {
  set buffer_cell BUFx2_ASAP7_75t_R
  set nets {}
  foreach bterm $ports {
    set name [$bterm getName]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
    set loads [lmap iterm [$net getITerms] {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -location [list $x $y] -buffer_name port_buffer_$name -net_name port_buffer_${name}_out]
    set inst [$block findInst port_buffer_$name]
    if {$inst eq "NULL" && $buffer ne ""} {
      set inst [sta::sta_to_db_inst $buffer]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 140 "input_buffers: no buffer was made for $name"
    }
    puts "input_buffers: $name now drives [[$inst getMaster] getName] [$inst getName], which drives $loads"
    foreach iterm [$inst getITerms] {
      set n [$iterm getNet]
      if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} {
        lappend nets $n
      }
    }
  }
  return [lsort -unique $nets]
}
