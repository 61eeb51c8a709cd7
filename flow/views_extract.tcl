# Parasitics of the routed block

source [file join [file dirname [info script]] views_setup.tcl]

set odb [setting VIEWS_ODB]
set rules [setting VIEWS_RCX_RULES]
set out [setting VIEWS_OUT]
require_file $rules "extraction rules"

# Extract with the kit's one set of rules
# This session writes SPEF only. OpenRCX re-encodes the wires in the
# database, so a database written from here would fail DRC and LVS.
read_routed $odb
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  fail "extraction with $rules failed: $message"
}
progress "extracted with $rules"
write_spef $out
require_file $out "written SPEF"
progress "wrote $out"
puts "VIEWS DONE extract"
