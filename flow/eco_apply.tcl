# Apply the ECO's swaps to the routed database
#
# Reads the database as the detailed router and the filler left it, swaps
# each cell in the list of flow/eco.tcl to its new master (the flavours of a
# cell share one layout, so no wire moves), and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "leda: the ECO names $name, which the database does not hold"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "leda: $name is [[$inst getMaster] getName], not $from"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "leda: $to is missing or has another footprint than $from"
  }
  $inst swapMaster $master
  incr count
}
close $list
puts "leda: swapped $count cells"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
