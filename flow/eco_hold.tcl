# Routed hold ECO of a designed-tree variant: hold buffers on the routed database
#
# The designed tree's global-route stage repairs hold to the tree stage's
# 10 ps (flow/config_tree.mk), where release 1.0 repaired to 20 ps. The
# routed wires of attempt B took the fast-corner hold slack of its endpoints
# down by up to 18 ps from the global route's estimate, and by more than
# 10 ps on about 1% of those with 20 to 30 ps (runs/clock-tree-1.1.rst), so
# a few endpoints can end under 0 once routed. flow/eco.tcl swaps the
# flavour of a data cell where it can; a shift path from a flop's output
# straight to the next flop's scan input has no cell to swap.
#
# This stage reads the routed database with those swaps (5_route.odb), the
# parasitics that flow/eco.tcl extracted and the project's constraints, and where an endpoint's hold
# slack at either corner is under the margin (LEDA_ECO_BUFFER_MARGIN, ps),
# inserts hold buffers with repair_timing; an input port's path into a
# gated register gets more at the fast corner (flow/port_hold.tcl). Only the
# new cells are legalized,
# with every other cell locked; the nets whose pins changed are routed
# globally, every signal net is routed again in detail on the guides, the
# rows are filled again, and the
# database is written to 5_6_eco_hold.odb. The route runs with V1 keep-outs
# over the clock gates' pin cuts (flow/via_keepout.tcl), also when no
# endpoint is under the margin, so that every designed-tree block ends on a
# route that has them. The stage fails if the router leaves a marker or a
# net unrouted.

source $::env(SCRIPTS_DIR)/load.tcl
namespace eval leda {}
source [file join [file dirname [info script]] port_hold.tcl]
source [file join [file dirname [info script]] via_keepout.tcl]
foreach name {LEDA_ECO_BUFFER_MARGIN LEDA_ECO_BUFFER_SETUP_MARGIN} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "leda: $name is not set to a number"
  }
}
set margin $::env(LEDA_ECO_BUFFER_MARGIN)
set setup_margin $::env(LEDA_ECO_BUFFER_SETUP_MARGIN)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file isfile $spef]} {
  error "leda: $spef is missing; flow/eco.tcl writes it"
}

# The routed database with the parasitics of flow/eco.tcl, and the
# project's constraints read after them, as sign-off reads them: the port
# budgets count from the register nearest the mean clock arrival, which the
# SDC finds on the timing it is read with. The stage's own 5_1_grt.sdc keeps
# the register that the global route's estimate gave, and on attempt B's
# routed block that put the hold of scan_in[7] at +7.5 ps at FF where
# sign-off read -4.9 ps (runs/clock-tree-1.1.rst).
if {![info exists ::env(LEDA_SDC_FILE)] || ![file isfile $::env(LEDA_SDC_FILE)]} {
  error "leda: LEDA_SDC_FILE does not name the project's constraints"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
# The SPEF is read for each corner: read once with no corner named, the
# fast corner of this two-corner session took no extracted wire on most
# nets, and sign-off read the clock gates up to 20 ps slower at FF than this
# stage did (runs/ff-gate-trace.rst)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEDA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# The flow's cells kept out of the netlist (Makefile, LAYOUT_DONT_USE). The
# session reads the database without the flow's load_design, which is where
# the stock stages set them, and without this the repair of attempt E chose
# HB4xp67_ASAP7_75t_R for all 9 of its hold buffers: an RVT cell that the
# kit-update ECO has no filler for (DPL-0050 "No fillers found for RVTN").
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  error "leda: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)

proc leda::slack_line {} {
  set text ""
  foreach scene [sta::scenes] {
    set name [expr {[llength [info commands $scene]] ? [$scene name] : $scene}]
    append text [format " %s setup %.1f hold %.1f;" $name \
      [sta::worst_slack -corner $name -max] [sta::worst_slack -corner $name -min]]
  }
  return $text
}

# Endpoints under the margin, and their names
proc leda::hold_ends {margin} {
  set ends [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set names {}
  foreach end $ends {
    lappend names [format "%s %.1f" [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
  return $names
}

set before [leda::slack_line]
puts "leda: routed slack before the hold buffers:$before"
set under [leda::hold_ends $margin]
puts "leda: [llength $under] endpoints under the routed hold margin of $margin ps"
foreach line [lrange $under 0 19] {
  puts "leda:   $line"
}
set fast_scene ""
foreach scene [sta::scenes] {
  set name [expr {[llength [info commands $scene]] ? [$scene name] : $scene}]
  if {$name eq "fast"} {
    set fast_scene $name
  }
}
if {$fast_scene eq ""} {
  error "leda: the session has no fast corner"
}
set port_misses [leda::port_hold_misses $margin $fast_scene]
puts "leda: [llength $port_misses] gated input-port endpoints under\
  [expr {$margin + $::leda::port_hold_margin}] ps at $fast_scene"

# The nets' pins and the cells' places before the edit
proc leda::net_signatures {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
remove_fillers
set before_nets [leda::net_signatures $block]
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Hold buffers where an endpoint is under the margin, then ahead of the
# gated input-port endpoints (flow/port_hold.tcl)
if {[llength $under] > 0} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
}
set port_buffers [leda::mend_port_hold $margin $setup_margin $fast_scene BUFx2_ASAP7_75t_L]
puts "leda: $port_buffers port hold buffers"
set inserted 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    incr inserted
  }
}
puts "leda: routed hold ECO inserted $inserted cells"

# Legalize the new and resized cells with every other cell locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] &&
      [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    $inst setPlacementStatus [lindex [dict get $before_insts $name] 1]
  }
}
check_placement -verbose

# Count the nets whose pins changed and take their wires off before the
# incremental global route, as flow/eco_kit_edit.tcl does; every other
# net's wires come off after it, below
set after_nets [leda::net_signatures $block]
set changed 0
dict for {name pins} $after_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
global_route -end_incremental

# Route every signal net again in detail on the global route's guides
# Routing only the changed nets, with the other wires kept, left 385 router
# markers after the first pass on attempt D's block, 376 of them M2 spacing,
# and 377 after the second (runs/clock-tree-1.1.rst); the kit-update ECO met
# the same between old clock wires and the rails (runs/eco-kit-update.rst).
# Routed from the guides, every net starts clean, as in the flow's own stage.
set released 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "leda: $changed nets changed; all $released routed signal nets are routed again on the guides"
set keepouts [leda::pin_cut_keepouts $block ICG* 0.024]
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
leda::remove_keepouts $keepouts
if {$markers > 0} {
  error "leda: the routed hold ECO left $markers router markers"
}
if {![design_is_routed]} {
  error "leda: the routed hold ECO left nets unrouted"
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "leda: routed hold ECO: $inserted hold buffers for [llength $under] endpoints and\
  [llength $port_misses] gated input-port endpoints ($port_buffers port hold buffers), $changed nets changed, 0 markers"
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_hold.odb
