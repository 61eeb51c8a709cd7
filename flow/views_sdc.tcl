# Constraints of one mode for hand-off

source [file join [file dirname [info script]] views_setup.tcl]

set odb [setting VIEWS_ODB]
set spef [setting VIEWS_SPEF]
set sdc [setting VIEWS_SDC]
set corner [setting VIEWS_CORNER]
set mode [setting VIEWS_MODE]
set out [setting VIEWS_OUT]

# Resolve the port budgets against this layout's clock arrivals
read_corner_libraries [setting VIEWS_KIT] [setting VIEWS_MACRO_KIT] $corner
read_routed $odb
read_timing $spef $sdc
set_cmd_units -time ps -capacitance fF
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the resolved constraints under a header of their own
set body $out.body
write_sdc -no_timestamp -digits 4 $body
require_file $body "written SDC"
set stream [open $out w]
puts $stream "# Leda-SIC $mode mode, resolved for hand-off"
puts $stream "#"
puts $stream "# Written by flow/views_sdc.tcl (make views) from [file tail $sdc] on"
puts $stream "# the routed database [file tail [file dirname $odb]]/[file tail $odb], with the $corner Liberty and parasitics."
puts $stream "# Each port budget refers to the register clock pin nearest the mean"
puts $stream "# clock arrival at $corner. Times in ps, capacitances in fF."
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
set input [open $body]
puts -nonewline $stream [read $input]
close $input
close $stream
file delete $body
progress "wrote $out"
puts "VIEWS DONE sdc $mode"
