# Hang the SRAM clock pins on the register tree

# Worst setup and hold slack over a macro's input pins
# Input pins are the data, address and control pins; the clock pin is left out.
proc leda::macro_input_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} continue
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max] && abs($max) < 1e6 && $max < $setup} {
      set setup $max
    }
    if {[string is double -strict $min] && abs($min) < 1e6 && $min < $hold} {
      set hold $min
    }
  }
  if {$setup == 1e30 || $hold == 1e30} {
    error "leda: no timed input pin on macro [$inst getName]"
  }
  return [list $setup $hold]
}

# The chain of tree nets from a leaf net up to the clock port's net
# Each entry is {net buffer}: the net and the tree buffer that it drives on
# the way down to the leaf, so that a tap on the net can stand beside it.
proc leda::clock_ancestors {leaf root} {
  set chain {}
  set net $leaf
  set below ""
  while {1} {
    if {$below ne ""} {
      lappend chain [list $net $below]
    }
    if {[$net getId] == [$root getId]} break
    set driver [[leda::clock_driver $net] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "leda: clock net [$net getName] is driven by [[$driver getMaster] getName], not a buffer"
    }
    set below $driver
    set net ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      error "leda: tree buffer [$driver getName] has no input net"
    }
  }
  return $chain
}

# Hang each SRAM on the register tree at the level that its hold needs
# The fakeram model asks 50 ps of hold at every corner. Hung at the level of
# the registers around it, a macro is clocked after the registers that feed
# it, and hold repair then strings several buffers into each of its inputs.
# Each macro gets a BUFx12 of its own, beside the tree buffer through which the
# chosen net leads down to the leaf nearest the macro, and a second BUFx12 at
# the macro when that spot is far from its clock pin. The level is raised one
# net at a time, all macros together, from the parent of that leaf towards the
# root, and the first level whose hold slack over the macro's inputs reaches
# the flow's hold margin is kept, unless the setup slack over those inputs
# would fall below LEDA_SRAM_SETUP_KEEP; the macro then keeps the highest
# level that still leaves that much.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set setup_keep [expr {[info exists ::env(LEDA_SRAM_SETUP_KEEP)] ? $::env(LEDA_SRAM_SETUP_KEEP) : 100.0}]
set hold_goal [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set ::leda::far [leda::dbu 40.0]
set_propagated_clock [all_clocks]

set macros {}
foreach entry $::leda::sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  if {$inst eq "NULL" || $root eq "NULL"} {
    error "leda: cannot find macro $name or its clock net $root_name"
  }
  lassign [leda::clock_levels $root] leaves trunk
  if {[llength $leaves] == 0} {
    error "leda: clock net $root_name has no leaf net"
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [[[leda::clock_driver $leaf] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set chain [leda::clock_ancestors $nearest $root]
  set tag [string map {. _} $name]

  # The tap buffer, and the macro's own net
  set tap [odb::dbInst_create $block $buffer_master clkbuf_macro_$tag]
  set net [odb::dbNet_create $block clknet_macro_$tag]
  $net setSigType CLOCK
  set tap_in ""
  foreach terminal [$tap getITerms] {
    if {[$terminal isInputSignal]} {
      set tap_in $terminal
    } elseif {[$terminal isOutputSignal]} {
      $terminal connect $net
    }
  }
  $pin connect $net
  dict set macros $name [dict create inst $inst pin $pin pin_x $pin_x pin_y $pin_y chain $chain \
    tap $tap tap_in $tap_in net $net tag $tag level -1 done 0 near "" results {}]
}

# Move a macro's tap onto a level of its chain
proc leda::hang_macro {macros name level} {
  set block [ord::get_db_block]
  set entry [dict get $macros $name]
  lassign [lindex [dict get $entry chain] $level] parent beside
  set tap [dict get $entry tap]
  set tap_in [dict get $entry tap_in]
  if {[$tap_in getNet] ne "NULL"} {
    $tap_in disconnect
  }
  $tap_in connect $parent
  lassign [$beside getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED

  # A second buffer at the macro when the tap stands far from its pin
  set near [dict get $entry near]
  set pin_x [dict get $entry pin_x]
  set pin_y [dict get $entry pin_y]
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance > $::leda::far && $near eq ""} {
    set near [odb::dbInst_create $block [$tap getMaster] clkbuf_macro_near_[dict get $entry tag]]
    set near_net [odb::dbNet_create $block clknet_macro_near_[dict get $entry tag]]
    $near_net setSigType CLOCK
    [dict get $entry pin] disconnect
    [dict get $entry pin] connect $near_net
    foreach terminal [$near getITerms] {
      if {[$terminal isInputSignal]} {
        $terminal connect [dict get $entry net]
      } elseif {[$terminal isOutputSignal]} {
        $terminal connect $near_net
      }
    }
    $near setLocation [expr {$pin_x - [leda::dbu 3.0]}] $pin_y
    $near setPlacementStatus PLACED
  }
  dict set entry near $near
  dict set entry level $level
  return $entry
}

set chain_depth 0
dict for {name entry} $macros {
  set chain_depth [expr {max($chain_depth, [llength [dict get $entry chain]])}]
}
for {set level 0} {$level < $chain_depth} {incr level} {
  set moved 0
  dict for {name entry} $macros {
    if {[dict get $entry done] || $level >= [llength [dict get $entry chain]]} continue
    dict set macros $name [leda::hang_macro $macros $name $level]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
  dict for {name entry} $macros {
    if {[dict get $entry done] || [dict get $entry level] != $level} continue
    lassign [leda::macro_input_slacks [dict get $entry inst]] setup hold
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    puts [format "leda: %s on %s (level %d): clock %.1f ps, input setup %.1f ps, hold %.1f ps" \
      $name [[lindex [lindex [dict get $entry chain] $level] 0] getName] $level $arrival $setup $hold]
    set results [dict get $macros $name results]
    lappend results [list $level $setup $hold]
    dict set macros $name results $results
    if {$hold >= $hold_goal || $setup < $setup_keep} {
      dict set macros $name done 1
    }
  }
}

# Keep the first level that meets hold, else the highest that keeps the setup slack
set final_moves 0
dict for {name entry} $macros {
  set chosen 0
  foreach result [dict get $entry results] {
    lassign $result level setup hold
    if {$setup < $setup_keep} break
    set chosen $level
    if {$hold >= $hold_goal} break
  }
  if {$chosen != [dict get $entry level]} {
    dict set macros $name [leda::hang_macro $macros $name $chosen]
    incr final_moves
  }
  set entry [dict get $macros $name]
  lassign [lindex [dict get $entry chain] $chosen] parent beside
  puts "leda: clocked $name from [$parent getName] (level $chosen of [llength [dict get $entry chain]]), tap beside [$beside getName][expr {[dict get $entry near] ne "" ? ", with a second buffer at the pin" : ""}]"
}
if {$final_moves > 0} {
  estimate_parasitics -placement
}
dict for {name entry} $macros {
  lassign [leda::macro_input_slacks [dict get $entry inst]] setup hold
  puts [format "leda: %s: clock %.1f ps, input setup %.1f ps, hold %.1f ps" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] $setup $hold]
}
global_connect
detailed_placement

# Hold the macro clock buffers in place with the rest of the tree
dict for {name entry} $macros {
  [dict get $entry tap] setPlacementStatus FIRM
  if {[dict get $entry near] ne ""} {
    [dict get $entry near] setPlacementStatus FIRM
  }
}
