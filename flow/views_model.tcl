# Timing model of one corner

source [file join [file dirname [info script]] views_setup.tcl]

set odb [setting VIEWS_ODB]
set spef [setting VIEWS_SPEF]
set sdc [setting VIEWS_SDC]
set corner [setting VIEWS_CORNER]
set out [setting VIEWS_OUT]

# Load this corner alone
# With several corners in one session, every model would get the slow
# corner's clock-to-output and hide hold at the chip level.
read_corner_libraries [setting VIEWS_KIT] [setting VIEWS_MACRO_KIT] $corner
read_routed $odb
read_timing $spef $sdc
set_cmd_units -time ps -capacitance fF

# Report the block's own slack for the log
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
# The constraints carry no driving cell, because the model would count the
# clock port's driver into every arc.
if {[catch {write_timing_model -library_name leda_sic_$corner -cell_name leda_sic $out} message]} {
  fail "write_timing_model failed: $message"
}
require_file $out "written Liberty"
progress "wrote $out"
puts "VIEWS DONE model $corner"
