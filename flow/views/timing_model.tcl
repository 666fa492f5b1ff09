# Timing model of one corner

set corner $::env(VIEWS_CORNER)
set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set sdc $::env(VIEWS_SDC)
set lib_file $::env(VIEWS_LIB)
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    utl::error FLW 78 "timing_model: $file is missing"
  }
}

# Read the libraries of this corner alone
# The flow's CORNER picks them, so no other corner is loaded in this session.
puts "timing_model: corner $corner from [llength $::env(LIB_FILES)] Liberty files"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Link the delivered netlist
puts "timing_model: reading $netlist"
read_verilog $netlist
link_design tcu

# Check that every cell of the netlist has a timing view
# A filler, tap or decap here would mean that physical-only cells were left in.
set missing {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $masters $name]} continue
  dict set masters $name 1
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 79 "timing_model: $netlist has cells without Liberty: [lsort $missing]"
}
puts "timing_model: [llength [[ord::get_db_block] getInsts]] instances of [dict size $masters] cells, all with Liberty"

# Annotate the parasitics
# Only a driver without load may go without, such as an unused input port or a dummy
# load of the clock tree.
puts "timing_model: reading $spef"
read_spef $spef
set block [ord::get_db_block]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set bterm [$block findBTerm $name]
  set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[$block findITerm $name] getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 80 "timing_model: $spef leaves the driver $name unannotated"
  }
  incr unloaded
}
puts "timing_model: every loaded driver annotated, $unloaded drivers without load"

# Read the mode constraints without their driving cells
# write_timing_model adds the clock port's driving cell to every arc, so the model is
# made with ideal drivers and the top applies its own.
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
set ::drivers_skipped 0
proc ::set_driving_cell {args} {
  incr ::drivers_skipped
}
puts "timing_model: reading $sdc"
read_sdc $sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "timing_model: skipped $::drivers_skipped set_driving_cell commands"
set_propagated_clock [all_clocks]

# Report the corner's worst slack for reference
puts [format "timing_model: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the model
write_timing_model -library_name tcu_$corner -cell_name tcu $lib_file
if {![file exists $lib_file]} {
  utl::error FLW 81 "timing_model: $lib_file was not written"
}
set stream [open $lib_file]
set text [read $stream]
close $stream
puts [format "timing_model: wrote %s with %d pins, %d setup checks and %d clock-to-output arcs" \
  $lib_file [regexp -all {\n\s*pin\s*\(} $text] [regexp -all {timing_type\s*:\s*setup_rising} $text] \
  [regexp -all {timing_type\s*:\s*rising_edge} $text]]
