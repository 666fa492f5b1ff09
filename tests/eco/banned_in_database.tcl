# Banned masters in a database

set shown 3

# Read the banned list
set list_path $::env(BANNED_LIST)
set database_path $::env(BANNED_ODB)
set banned [dict create]
set file [open $list_path]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  dict set banned $name {}
}
close $file
if {[dict size $banned] == 0} {
  puts "database: FAIL $list_path names no master"
  exit 1
}

# Read the database
puts "database: reading $database_path"
if {[catch {read_db $database_path} message]} {
  puts "database: FAIL $database_path could not be read: $message"
  exit 1
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "database: FAIL $database_path holds no block"
  exit 1
}
set total [llength [$block getInsts]]
puts "database: $total instances, [dict size $banned] banned masters listed"
if {$total == 0} {
  puts "database: FAIL $database_path has no instance"
  exit 1
}

# Check the list against the libraries
# A name that no library holds is taken as a fault of the list, because a misspelt
# master would otherwise be reported as absent.
set unknown {}
foreach name [dict keys $banned] {
  if {[$db findMaster $name] eq "NULL"} {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  puts "database: FAIL [llength $unknown] listed masters are in no library of the database, such as [lindex [lsort $unknown] 0]"
  exit 1
}

# Count instances of banned masters
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} continue
  dict lappend found $master [$inst getName]
}

# Report every banned master in use
set hits 0
foreach master [lsort [dict keys $found]] {
  set names [dict get $found $master]
  incr hits [llength $names]
  puts "database: FAIL $master count [llength $names], such as [join [lrange $names 0 [expr {$shown - 1}]] {, }]"
}
if {$hits > 0} {
  puts "database: FAIL $hits banned instances of [dict size $found] masters"
  exit 1
}
puts "database: PASS no banned instance"
