# Count the capture's cells that stand within the halo of a ruled clock cell
# Usage: RULED_HALO_ODB=<database> openroad -no_splash -exit tests/capture/ruled_halo.tcl
# The capture's cells are those of u_regs.u_fault_capture and its clock buffer.
# The check fails when one of them overlaps the halo that flow/capture/ruled_halo.tcl
# draws around every other cell with a pin on a net with a non-default rule.

if {![info exists ::env(RULED_HALO_ODB)] || ![file exists $::env(RULED_HALO_ODB)]} {
  puts "ruled_halo: FAIL, no database given in RULED_HALO_ODB"
  exit 1
}
read_db $::env(RULED_HALO_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow capture ruled_halo.tcl]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regs.u_fault_capture.* $name] || $name eq "clkbuf_capture"} {
    dict set cells $name 1
  }
}
if {[dict size $cells] == 0} {
  puts "ruled_halo: FAIL, the database holds no capture cell"
  exit 1
}
set boxes [capture_ruled_boxes $block $cells]
if {[llength $boxes] == 0} {
  puts "ruled_halo: FAIL, the database holds no cell on a ruled net"
  exit 1
}
set inside [capture_in_boxes $block $cells $boxes]
puts "ruled_halo: [dict size $cells] capture cells, [llength $boxes] ruled cells, $inside capture cells within the halo"
if {$inside > 0} {
  puts "ruled_halo: FAIL"
  exit 1
}
puts "ruled_halo: PASS"
