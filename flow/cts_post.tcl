# After clock tree synthesis

source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] repair_limits.tcl]

# Split the clock nets that leave their far registers a slow edge
source [file join [file dirname [info script]] clock_slew.tcl]

# Bring the gated groups to the free registers' arrival
source [file join [file dirname [info script]] clock_balance.tcl]

# Hang the SRAM clock pins on the register tree, at the level their hold needs
source [file join [file dirname [info script]] clock_macros.tcl]

# Time the tree and the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(LEDA_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# Leave scan_en free from here on
# Under the functional case analysis the repair takes the enable for a
# constant and never buffers its 10,000 loads. Sign-off's modes still hold it
# at 0 or 1.
unset_case_analysis [get_ports scan_en]
leda::repair_limits cts
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Repair setup and hold with the tree in place
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Put the trunk under double width and double spacing
# The leaves keep the default rule, because their pins sit in the cell rows.
# Global routing reserves the double width, and the detailed router takes
# the layers' own widths, the only legal ones (flow/detail_route.tcl).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [leda::um [expr {2 * [$layer getWidth]}]]
  lappend spacings $layer_name [leda::um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets {}
foreach clock_port {clk cfg_clk} {
  lassign [leda::clock_levels [$block findNet $clock_port]] leaves trunk
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
puts "leda: [llength $trunk_nets] trunk nets under the rule clock_trunk"
