# Layout picture

read_db $::env(PLACED_ODB)
file delete -force $::env(PICTURE_FILE)

# Show cells, macros and pins, about 500 pixels across
# Signal wires are shown only when PICTURE_ROUTING is set.
# save_image writes nothing from a session started with -gui in this build, so the
# view is set up and saved by a script that the GUI runs when it opens.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::fit
}
if {[info exists ::env(PICTURE_ROUTING)]} {
  append view "\ngui::set_display_controls {Shape Types/Routing/*} visible true\n"
}
append view "\nsave_image -resolution [expr {$width / 500.0}] $::env(PICTURE_FILE)\n"
gui::show $view false

# Check the file
# The picture is committed, so it must stay under 300 kB.
if {![file exists $::env(PICTURE_FILE)]} {
  utl::error FLW 40 "picture: $::env(PICTURE_FILE) was not written"
}
if {[file size $::env(PICTURE_FILE)] > 300000} {
  utl::error FLW 41 "picture: $::env(PICTURE_FILE) is [file size $::env(PICTURE_FILE)] bytes, over 300 kB"
}
puts "picture: wrote $::env(PICTURE_FILE), [file size $::env(PICTURE_FILE)] bytes"
