# Before detailed routing

# Route the clock trunk at each layer's own width
# ASAP7's width tables admit no double width (M4 takes 0.024 or 0.120 um), so
# trunk wires at twice the width broke the RECTONLY and width-table rules on
# M4 and M5, and the router still held 200 to 300 markers after 20
# iterations. The rule keeps its double spacing, and global routing has
# already reserved room for the double width.
set tech [ord::get_db_tech]
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    $layer_rule setWidth [$layer getWidth]
  }
  puts "leda: rule [$rule getName] routes at the layers' own widths"
}

# Level 1 tree drivers whose loads read a slow edge on the global route's
# estimate move onto their loads' centroid, and higher tree buffers whose
# input reads one move toward their driver (flow/clock_driver_move.tcl); the
# moved cells are legalized with every other cell locked and their nets
# routed globally again, so that detailed routing takes the new guides
source [file join [file dirname [info script]] clock_driver_move.tcl]
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
estimate_parasitics -global_routing
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set moved [leda::move_far_clock_drivers [ord::get_db_block] clk_tree_l1_* 50.0]
set moved [concat $moved [leda::move_slow_clock_buffers [ord::get_db_block] clk_tree_l\[2-9\]* 70.0]]
if {[llength $moved] > 0} {
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $moved || ![$inst isPlaced]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  check_placement -verbose
}
global_route -end_incremental
puts "leda: [llength $moved] tree buffers moved before detailed routing"
