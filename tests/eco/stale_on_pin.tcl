# Does the stale-contact rule take the net of one pin?
# Reads a database as the kit route reads it after the replacement, computes the
# access points of a new session as the kit route does, applies the rule of
# flow/eco/stale_contacts.tcl and reports whether the net on PIN is among the
# nets that lose their wires. Used on the pin where release 1.0's kit route
# stopped with DRT-1231.
#
# Environment: ODB (database), PIN (instance/pin), REPORT (listing of the
# contacts that the rule finds), TCU_ROOT (project folder).
# Last line: "stale_on_pin: TAKEN <net>", "stale_on_pin: KEPT <net>" or
# "stale_on_pin: FAIL <reason>".

foreach name {ODB PIN REPORT TCU_ROOT} {
  if {![info exists ::env($name)]} {
    puts "stale_on_pin: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "stale_on_pin: FAIL no block in $::env(ODB)"
  exit 1
}
# The database keeps bus brackets of instance names escaped
set iterm [$block findITerm $::env(PIN)]
if {$iterm eq "NULL"} {
  set iterm [$block findITerm [string map {\\ {} [ \\[ ] \\]} $::env(PIN)]]
}
if {$iterm eq "NULL"} {
  puts "stale_on_pin: FAIL no pin $::env(PIN)"
  exit 1
}
set net [$iterm getNet]
if {$net eq "NULL"} {
  puts "stale_on_pin: FAIL pin $::env(PIN) has no net"
  exit 1
}
if {[$net getWire] eq "NULL"} {
  puts "stale_on_pin: FAIL net [$net getName] has no kept wire, so the rule has nothing to judge"
  exit 1
}

source $::env(TCU_ROOT)/flow/eco/stale_contacts.tcl
pin_access
set stale [stale_contact_nets $block $::env(REPORT)]
set names {}
foreach item $stale {
  lappend names [$item getName]
}
puts "stale_on_pin: the rule takes [llength $names] nets: [join $names {, }]"
if {[lsearch -exact $names [$net getName]] >= 0} {
  puts "stale_on_pin: TAKEN [$net getName]"
} else {
  puts "stale_on_pin: KEPT [$net getName]"
}
