# Picture of a routed database: cells and signal routing, the supply nets
# left out, as the flow's final report draws its routing view
# Run as: QT_QPA_PLATFORM=offscreen PICTURE_ODB=X.odb PICTURE_OUT=Y.png \
#   openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl
# The script runs twice: first in the plain session, where it reads the
# database and opens the offscreen viewer with itself as the viewer's script,
# then inside the viewer, where it draws.

if {![info exists ::picture_in_viewer]} {
  foreach name {PICTURE_ODB PICTURE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL picture: $name is not set"
      exit 1
    }
  }
  if {![file exists $::env(PICTURE_ODB)]} {
    puts "FAIL picture: no database $::env(PICTURE_ODB)"
    exit 1
  }
  file delete -force $::env(PICTURE_OUT)
  read_db $::env(PICTURE_ODB)
  set ::picture_in_viewer 1
  gui::show "source [file normalize [info script]]" false
  if {![file exists $::env(PICTURE_OUT)] || [file size $::env(PICTURE_OUT)] == 0} {
    puts "FAIL picture: the viewer wrote no picture"
    exit 1
  }
  puts "PICTURE DONE $::env(PICTURE_OUT)"
} else {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # One pixel for every millimetre of height over a thousand, as the flow's report
  save_image -resolution [expr {$height / 1000}] $::env(PICTURE_OUT)
}
