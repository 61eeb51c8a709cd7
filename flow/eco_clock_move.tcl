# Kit-update ECO: clock buffers whose input edge is slow under the updated rules
#
# The updated extraction rules add wire resistance, and so slew, on the long
# clock nets. On the block of 51d3c9c the input of clk_tree_l3_5_1, 87 um of
# trunk wire from its driver, read 59.0 ps at SS with the installed rules and
# 63.3 ps with the updated ones after the ECO, against the specification's
# 60 ps clock-path limit (Power, clock and test); no other clock pin read
# over 56 ps. A clock buffer whose input reads over the trigger moves onto the
# midpoint between its driver and its own loads' centroid: half of the far
# wire leaves the slow net, which the driver's other loads share, and joins
# the buffer's own net, whose loads are few. The ECO's net signatures then route
# both nets again.

namespace eval leda {}

# Move every buffer on a clock net whose input pin reads over trigger (ps, on
# the session's parasitics) onto the midpoint between its driver and its
# loads' centroid; returns one line per move. A slow clock pin on any other
# cell (a clock gate, a register, an SRAM) fails, since no move is defined
# for it.
proc leda::move_slow_clock_buffers {block trigger} {
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [string map {[ \[ ] \]} [$iterm getName]]]
      if {$pin eq ""} {
        error "leda: the timer has no pin [$iterm getName]"
      }
      set worst [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$worst > $trigger} {
        lappend slow [list $iterm $worst]
      }
    }
  }
  set lines {}
  foreach entry $slow {
    lassign $entry iterm worst
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      error "leda: clock pin [$iterm getName] ($master) reads [format %.1f $worst] ps, and only buffers move"
    }
    set out "NULL"
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set out [$other getNet]
      }
    }
    if {$out eq "NULL"} {
      error "leda: clock buffer [$inst getName] drives no net"
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach load [$out getITerms] {
      if {![$load isInputSignal]} continue
      set box [[$load getInst] getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      error "leda: clock buffer [$inst getName] has no loads"
    }
    set driver [[leda::clock_driver [$iterm getNet]] getInst]
    set dbox [$driver getBBox]
    set tx [expr {(([$dbox xMin] + [$dbox xMax]) / 2.0 + $xs / $count) / 2.0}]
    set ty [expr {(([$dbox yMin] + [$dbox yMax]) / 2.0 + $ys / $count) / 2.0}]
    set box [$inst getBBox]
    set distance [expr {hypot($tx - ([$box xMin] + [$box xMax]) / 2.0, $ty - ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($tx - [$box getDX] / 2.0)}] [expr {round($ty - [$box getDY] / 2.0)}]
    lappend lines [format "%s %s %.1f ps moved %.1f um toward %s" \
      [$inst getName] [[$iterm getMTerm] getName] $worst $distance [$driver getName]]
  }
  return $lines
}
