# Kit-update ECO on the frozen routed database
#
# Replaces every instance that the kit update bans, repairs setup and hold at
# SS and FF under the updated Liberty with the routed parasitics of the
# updated extraction rules (ECO_KIT_SPEF, written by flow/eco_kit_extract.tcl
# in a session of its own), legalizes the new cells, takes the wires off the
# changed nets and routes them globally. flow/eco_kit_route.tcl routes them in
# detail. This session never extracts, so the database it writes keeps the
# router's wires as they were.

set started [clock seconds]

proc progress {text} {
  puts [format "eco_kit_edit: %5d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc fail {text} {
  puts "ECO KIT EDIT FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc require_file {path what} {
  if {![file isfile $path]} {
    fail "$what $path does not exist"
  }
}

# Settings
set project [file normalize [file join [file dirname [info script]] ..]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set start_odb [setting ECO_KIT_ODB]
set spef [setting ECO_KIT_SPEF]
set updated [setting ECO_KIT_UPDATED]
set banned_list [setting ECO_KIT_BANNED]
set out [setting ECO_KIT_OUT]
set threads [setting ECO_KIT_THREADS 4]
set hold_margin [setting ECO_KIT_HOLD_MARGIN 8]
set setup_margin [setting ECO_KIT_SETUP_MARGIN 5]
set dont_use [setting ECO_KIT_DONT_USE "*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R DFFHQN* SDFH*_SL"]
require_file $start_odb "start database"
require_file $spef "SPEF of the start database"
require_file $banned_list "banned cell list"
set_thread_count $threads
file mkdir $out

# Read the banned cells
set banned {}
set stream [open $banned_list]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  dict set banned [lindex $line 0] [lindex $line 2]
}
close $stream
if {![dict size $banned]} {
  fail "$banned_list lists no banned cell"
}

# Read the database
progress "reading $start_odb"
read_db $start_odb
set db [ord::get_db]
set block [ord::get_db_block]

# Record what every signal net connects, to find the nets to route again
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [list PORT [$bterm getName]]
  }
  return [lsort $items]
}
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_signature $net]
  }
  return $nets
}
set before_nets [signal_nets $block]
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [[$inst getMaster] getType]]
}
progress "[dict size $before_insts] instances and [dict size $before_nets] signal nets at the start"

# Take the filler out and open incremental global routing
# The router's own callbacks then note every net that the edits touch.
remove_fillers
progress "[expr {[dict size $before_insts] - [llength [$block getInsts]]}] filler and decap cells removed"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# Find the masters of a replacement
proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "the kit has no cell $name"
  }
  return $master
}

# Replace a banned gate by its non-inverting twin and an inverter
# An AOI221x1 takes exactly the width of an AO221x1 and an INVx2, so the pair
# stands in its place and no other cell moves. Other families are legalized
# below with the new cells.
proc split_gate {block inst banned} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(AOI|OAI)(\d+)x[0-9p]+_ASAP7_75t_(SL|L|R)$} $master -> family inputs vt]} {
    fail "$name is $master, a banned cell without a replacement rule"
  }
  set twin_family [expr {$family eq "AOI" ? "AO" : "OA"}]
  set twin ""
  foreach drive {x1 x2} {
    set candidate ${twin_family}${inputs}${drive}_ASAP7_75t_$vt
    if {[[ord::get_db] findMaster $candidate] ne "NULL" && ![dict exists $banned $candidate]} {
      set twin $candidate
      break
    }
  }
  if {$twin eq ""} {
    fail "$name ($master) has no non-inverting twin in the kit"
  }
  set twin_master [master_named $twin]
  set inverter_master [master_named INVx2_ASAP7_75t_$vt]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  set fits [expr {[$twin_master getWidth] + [$inverter_master getWidth] == $width}]

  # Keep each pin's net
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $pins Y]} {
    fail "$name drives no net"
  }
  odb::dbInst_destroy $inst

  # The twin keeps the name and the inputs, the inverter drives the output
  set gate [odb::dbInst_create $block $twin_master $name]
  set inverter [odb::dbInst_create $block $inverter_master ${name}_kit_inv]
  set middle [odb::dbNet_create $block ${name}_kit_net]
  dict for {pin net} $pins {
    if {$pin eq "Y"} continue
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$twin has no pin $pin"
    }
    $iterm connect $net
  }
  [$gate findITerm Y] connect $middle
  [$inverter findITerm A] connect $middle
  [$inverter findITerm Y] connect [dict get $pins Y]

  # Stand the pair in the old cell's place, the twin first
  lassign $location x y
  foreach cell [list $gate $inverter] offset [list 0 [$twin_master getWidth]] {
    $cell setOrient $orient
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
  }
  return [list $name $master $twin [$inverter getName] [expr {$fits ? "in place" : "to legalize"}]]
}

# Give a banned flip-flop the LVT flavour of the same cell, or a larger drive
proc swap_flop {inst banned} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L slower
  set candidates [list $slower]
  regsub {x1_ASAP7_75t_SL$} $master x2_ASAP7_75t_SL stronger
  lappend candidates $stronger
  foreach candidate $candidates {
    set new [[ord::get_db] findMaster $candidate]
    if {$new eq "NULL" || [dict exists $banned $candidate]} continue
    if {[$new getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $new
    return [list [$inst getName] $master $candidate "" "same footprint"]
  }
  fail "[$inst getName] ($master) has no allowed flavour of its footprint"
}

# Replace every banned instance
set replaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} continue
  if {[string match "*flip-flop*" [dict get $banned $master]]} {
    lappend replaced [swap_flop $inst $banned]
  } else {
    lappend replaced [split_gate $block $inst $banned]
  }
}
set stream [open $out/replaced.txt w]
puts $stream "# instance banned_master new_master added_inverter placement"
foreach row $replaced {
  puts $stream [join $row " "]
}
close $stream
progress "[llength $replaced] banned instances replaced (replaced.txt)"
set remaining 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining} {
  fail "$remaining banned instances remain after the replacement"
}

# Read the updated Liberty at SS and FF
set groups {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz}
set macros {fakeram7_256x256 fakeram_256x128 fakeram7_256x32}
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group $groups {
      set path $updated/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
      require_file $path "updated Liberty"
      read_liberty -corner $corner $path
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set_dont_use $dont_use
source $updated/setRC.tcl

# Read the functional constraints and the routed parasitics
# The nets of the replaced cells keep their routed parasitics where their
# pins keep their names, and the new nets have none until they are routed.
set ::clock_tree_built 1
read_sdc $project/constraints/leda_sic_func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
foreach corner {SS FF} {
  progress "reading $spef for $corner"
  read_spef -corner $corner $spef
}

proc slack_line {} {
  set text ""
  foreach corner {SS FF} {
    append text [format " %s setup %.1f hold %.1f;" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  return $text
}
set slack_start [slack_line]
progress "slack after the replacement, before repair:$slack_start"

# Repair setup, then hold, with margins against the routed estimate
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -repair_tns 100 -verbose
progress "slack after setup repair:[slack_line]"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set slack_repaired [slack_line]
progress "slack after hold repair:$slack_repaired"

# Legalize the new and resized cells with every other cell locked
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] &&
      [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend unlocked $name
  }
}
progress "[llength $unlocked] new or resized instances to legalize"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    $inst setPlacementStatus [lindex [dict get $before_insts $name] 3]
  }
}
check_placement -verbose

# Find the nets whose pins changed or moved, and take their wires off
set after_nets [signal_nets $block]
set rerouted {}
dict for {name signature} $after_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $signature} {
    lappend rerouted $name
  }
}
set destroyed 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set stream [open $out/rerouted_nets.txt w]
puts $stream [join [lsort $rerouted] "\n"]
close $stream
progress "[llength $rerouted] nets changed, $destroyed wires taken off (rerouted_nets.txt)"

# Route the changed nets globally
global_route -end_incremental
global_connect
write_db $out/eco_placed.odb
progress "wrote $out/eco_placed.odb, placed and globally routed"

# Write the start's cells and the slack for the routing step's counts
set stream [open $out/start_cells.txt w]
dict for {name entry} $before_insts {
  puts $stream [list $name {*}$entry]
}
close $stream
set stream [open $out/edit_slack.txt w]
puts $stream "slack_replaced  $slack_start"
puts $stream "slack_repaired  $slack_repaired"
puts $stream "nets_rerouted   [llength $rerouted]"
puts $stream "replaced        [llength $replaced]"
close $stream
puts "ECO KIT EDIT DONE"

