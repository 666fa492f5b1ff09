# Flow checks after placement

# Read the placed design and one mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set sdc $::env(CHECK_SDC)

# Print and count a failure
set ::failures 0
proc fail {message} {
  puts "flow_checks: FAIL $message"
  incr ::failures
}

# Read the constraints, keeping every message
# A warning while the SDC is read means that some command matched nothing.
puts "flow_checks: reading $sdc"
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
if {$read_error} {
  fail "$sdc stops with: $message"
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "$sdc: $line"
  }
}

# Look for unconstrained endpoints and other gaps in the constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
  foreach line [lrange [split $setup_messages "\n"] 0 20] {
    puts "flow_checks: $line"
  }
  fail "check_setup reports gaps in $sdc"
}

# Macros must lie in the core, apart
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set width [expr {round($::env(OUTLINE_WIDTH) * $dbu)}]
set height [expr {round($::env(OUTLINE_HEIGHT) * $dbu)}]
set notch_x [expr {$width - round($::env(NOTCH_WIDTH) * $dbu)}]
set notch_y [expr {$height - round($::env(NOTCH_HEIGHT) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] > $width - $margin || [$box yMax] > $height - $margin} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMax] > $notch_x - $margin && [$box yMax] > $notch_y - $margin} {
    fail "macro [$inst getName] reaches into the notch"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "flow_checks: [llength $macros] macros checked"

# Every supply pin must be on its net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "flow_checks: $supply_pins supply pins checked"

# Every macro's M4 supply stripes must have vias up to the grid
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      lappend vias [$shape xMin] [$shape yMin]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set count 0
    foreach {x y} $vias {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr count
      }
    }
    if {!$count} {
      fail "macro [$inst getName] has no via from its $net_name pins to the grid"
    }
  }
}

# Verdict
if {$::failures} {
  puts "flow_checks: $::failures failures with $sdc"
  exit 1
}
puts "flow_checks: passed with $sdc"
