# SLVT share of the final cells

set limit 28.0

# Read the final database
if {[info exists ::env(FINAL_ODB)]} {
  set path $::env(FINAL_ODB)
} else {
  set path $::env(RESULTS_DIR)/6_final.odb
}
puts "check_vt: reading $path"
if {![file readable $path]} {
  puts "check_vt: FAIL $path cannot be read"
  exit 1
}
read_db $path

# Count standard cells by threshold voltage
# Fill, decap, tap and antenna cells are left out, because they carry no logic and
# the decaps come in every flavour.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} continue
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "check_vt: [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT cells, $physical physical cells left out"

# Verdict
if {[llength $unknown]} {
  puts "check_vt: FAIL [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$total == 0} {
  puts "check_vt: FAIL no standard cells found"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "check_vt: FAIL SLVT share %.2f%% of %d cells is above %.0f%%" $share $total $limit]
  exit 1
}
puts [format "check_vt: SLVT share %.2f%% of %d cells is within %.0f%%" $share $total $limit]
