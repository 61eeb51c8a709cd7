# Abstract of the routed block

source [file join [file dirname [info script]] views_setup.tcl]

set odb [setting VIEWS_ODB]
set out [setting VIEWS_OUT]
set die_file [setting VIEWS_DIE]

# Write the abstract with each used layer blocked whole
read_routed $odb
write_abstract_lef -bloat_occupied_layers $out
require_file $out "written LEF"
progress "wrote $out"

# Write the die for the views check
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stream [open $die_file w]
puts $stream [format "die %.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
close $stream
progress "wrote $die_file"
puts "VIEWS DONE abstract"
