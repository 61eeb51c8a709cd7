# Split the clock nets whose far registers see a slow edge

# Sign-off holds the clock edge at a register to 60 ps at the typical corner.
# The tree builder sizes its nets with the M5 wire model, and the gated groups
# of the grid store, whose registers stand along a macro's pin edge, kept nets
# of up to 140 um that gave their far registers 100 to 140 ps. Each clock net
# whose slowest register edge, with placement parasitics at the slow corner,
# is over LEDA_CLOCK_SLEW_LIMIT gets its registers grouped by place, and each
# group a buffer of its own at the group's centre. The wire's resistance makes
# most of that edge, and the three corners share one set of RC rules, so the
# slow corner's estimate stands for the typical one.

# Group points by place: a few rounds of k-means from spread seeds
# Returns a list of groups, each a list of indices into points.
proc leda::group_points {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $points] / $count)}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      set members [lindex $groups $k]
      if {[llength $members] == 0} {
        lappend moved [lindex $centres $k]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach member $members {
        lassign [lindex $points $member] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend moved [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
    set centres $moved
  }
  return [lmap group $groups {if {[llength $group] == 0} continue; set group}]
}

# The timer's pin for a database pin, its name escaped for pattern matching
proc leda::sta_pin {iterm} {
  return [get_pins [string map {[ \[ ] \]} [$iterm getName]]]
}

# Worst clock-pin slew over a net's register loads
proc leda::register_slew {net} {
  set worst 0.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    set slew [get_property [leda::sta_pin $pin] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set slew_limit [expr {[info exists ::env(LEDA_CLOCK_SLEW_LIMIT)] ? $::env(LEDA_CLOCK_SLEW_LIMIT) : 50.0}]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock nets that drive registers: walk the trees through buffers,
# inverters and clock gates
set register_nets {}
foreach root {clk cfg_clk} {
  foreach net [leda::clock_walk [list [$block findNet $root]] {^(BUF|INV|CKINV|ICG)}] {
    if {[llength [leda::clock_loads $net {^(SDF|DFF)}]] > 0} {
      lappend register_nets $net
    }
  }
}

set split 0
set added 0
set moved_pins {}
set worst_before 0.0
foreach net $register_nets {
  set slew [leda::register_slew $net]
  set worst_before [expr {max($worst_before, $slew)}]
  if {$slew <= $slew_limit} continue
  set loads {}
  set points {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lappend moved_pins $pin
    lassign [[$pin getInst] getLocation] x y
    lappend loads [leda::sta_pin $pin]
    lappend points [list $x $y]
  }
  set count [expr {min([llength $loads], max(2, int(ceil($slew / $slew_limit))))}]
  set driver [[leda::clock_driver $net] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^BUF} $master]} {
    set master BUFx8_ASAP7_75t_L
  }
  foreach group [leda::group_points $points $count] {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach member $group {
      lappend pins [lindex $loads $member]
      lassign [lindex $points $member] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    incr added
    insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [leda::um [expr {$sx / [llength $group]}]] [leda::um [expr {$sy / [llength $group]}]]] \
      -buffer_name clkslew_$added -net_name clkslew_net_$added
  }
  incr split
}
estimate_parasitics -placement
set worst_after 0.0
# The split nets' loads now hang on the new buffers' nets
foreach pin $moved_pins {
  lappend register_nets [$pin getNet]
}
foreach net [lsort -unique $register_nets] {
  set worst_after [expr {max($worst_after, [leda::register_slew $net])}]
}
puts [format "leda: split %d clock nets over %.0f ps with %d buffers; worst register clock slew %.1f ps before, %.1f ps after (placement parasitics)" \
  $split $slew_limit $added $worst_before $worst_after]
global_connect
detailed_placement
