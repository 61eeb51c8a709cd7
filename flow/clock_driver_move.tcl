# Level 1 tree drivers whose loads see a slow edge move onto their loads'
# centroid, before detailed routing
#
# On the routed block of aae5fca three level 1 drivers gave their clock
# gates' CLK pins 61 to 91 ps of slew at SS against the specification's
# 60 ps: two stood 62 and 63 um from their gates' centroid (the gates in the
# column east of the last SRAM, the drivers in the channel west of it), the
# third 17 um, with gates up to 27 um away (runs/release-1.1.1.rst). Moved in
# the routed hold stage after its hold repair (9ec0baa), they left a shift
# path 1.3 ps short of hold at FF, so the move now comes ahead of detailed
# routing, where every later stage times and repairs the moved tree. On the
# global route's estimate those pins read 69 to 110 ps, and a trigger of
# 50 ps picks the same 8 drivers there as on the routed wires.

namespace eval leda {}
source [file join [file dirname [info script]] clock_procs.tcl]

# The centroid of the cells whose input pins a net drives, in database units;
# returns {x y count}, or an empty list where the net has no load
proc leda::load_centroid {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}] $count]
}

# Move each driver matching pattern whose worst load pin reads over trigger
# (ps, at either corner, on the session's parasitics) onto its loads'
# centroid; returns the moved instances, placed but not legalized
proc leda::move_far_clock_drivers {block pattern trigger} {
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} continue
    set centroid [leda::load_centroid $net]
    if {[llength $centroid] == 0} continue
    lassign $centroid cx cy count
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst <= $trigger} continue
    set box [$inst getBBox]
    set distance [expr {hypot($cx - ([$box xMin] + [$box xMax]) / 2.0, $cy - ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($cx - [$box getDX] / 2.0)}] [expr {round($cy - [$box getDY] / 2.0)}]
    lappend moved $inst
    puts [format "leda: %s moved %.1f um onto its %d loads' centroid (worst load slew %.1f ps)" \
      [$inst getName] $distance $count $worst]
  }
  return $moved
}

# Tree buffers whose own input reads a slow edge move toward their driver
#
# The kit update's extraction rules add about 7% to the slew of the long
# trunk nets. On the block of 51d3c9c, clk_tree_l3_5_1/A, 87 um of trunk from
# clk_tree_l4_0_3 (the five level 4 drivers stand together at the spine's
# tap), read 59.0 ps at SS routed, 63.3 ps under the updated rules after the
# kit ECO, and 74.7 ps on the global route's estimate; the next tree inputs
# read 68.1 ps or less there and 55.8 ps or less under the updated rules. A
# buffer whose input reads over the trigger moves onto the midpoint between
# its driver and its own loads' centroid, so that half of the far wire leaves
# the driver's shared net for the buffer's own, which has few loads. Moved so
# in the kit ECO, that buffer's input read 48.4 ps under the updated rules.
proc leda::move_slow_clock_buffers {block pattern trigger} {
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input "NULL"
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} continue
    set pin [get_pins [$input getName]]
    set worst [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$worst <= $trigger} continue
    set centroid [leda::load_centroid $output]
    if {[llength $centroid] == 0} continue
    lassign $centroid cx cy
    set driver [[leda::clock_driver [$input getNet]] getInst]
    set dbox [$driver getBBox]
    set tx [expr {(([$dbox xMin] + [$dbox xMax]) / 2.0 + $cx) / 2.0}]
    set ty [expr {(([$dbox yMin] + [$dbox yMax]) / 2.0 + $cy) / 2.0}]
    set box [$inst getBBox]
    set distance [expr {hypot($tx - ([$box xMin] + [$box xMax]) / 2.0, $ty - ([$box yMin] + [$box yMax]) / 2.0) / [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($tx - [$box getDX] / 2.0)}] [expr {round($ty - [$box getDY] / 2.0)}]
    lappend moved $inst
    puts [format "leda: %s moved %.1f um toward its driver %s (input slew %.1f ps)" \
      [$inst getName] $distance [$driver getName] $worst]
  }
  return $moved
}
