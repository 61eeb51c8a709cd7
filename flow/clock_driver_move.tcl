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
    if {$count == 0} continue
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
    set cx [expr {$xs / $count}]
    set cy [expr {$ys / $count}]
    set distance [expr {hypot($cx - ([$box xMin] + [$box xMax]) / 2.0, $cy - ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($cx - [$box getDX] / 2.0)}] [expr {round($cy - [$box getDY] / 2.0)}]
    lappend moved $inst
    puts [format "leda: %s moved %.1f um onto its %d loads' centroid (worst load slew %.1f ps)" \
      [$inst getName] $distance $count $worst]
  }
  return $moved
}
