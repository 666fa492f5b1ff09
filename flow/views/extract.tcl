# Parasitic extraction

set odb_file $::env(VIEWS_ODB)
set spef [file normalize $::env(VIEWS_SPEF)]
if {![file exists $odb_file]} {
  utl::error FLW 82 "extract: $odb_file is missing"
}
puts "extract: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count the routed nets
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  utl::error FLW 83 "extract: $odb_file has no routed net to extract"
}
puts "extract: $routed routed nets"

# Extract with the kit's rules
# The rules hold one process corner, so one SPEF serves every timing corner. OpenRCX
# leaves a capacitance summary in the working folder, so it works beside the SPEF.
cd [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete -force [$block getName].totCap
puts "extract: wrote $spef, [file size $spef] bytes"
