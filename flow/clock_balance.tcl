# Balance the gated groups of the clk tree

# Collect the flop clock pins below a net, and the clock gates on the way
# The walk passes buffers and inverters and stops at a clock gate, so each
# gate's registers form a group of their own.
proc leda::clock_sinks {net} {
  set sinks {}
  set gates {}
  foreach current [leda::clock_walk [list $net] {^(BUF|INV|CKINV)}] {
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  return [list $sinks $gates]
}

# Median clock arrival of a list of pins
proc leda::median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "leda: no clock arrival at [lindex $pins 0] and its group"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Find the free registers and each gate's group
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [leda::clock_sinks [$block findNet clk]] free_sinks gates
set target [leda::median_arrival $free_sinks]
puts "leda: [llength $free_sinks] free clk sinks, median arrival [format %.1f $target] ps, [llength $gates] clock gates"

set groups {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [leda::clock_sinks $gated_net] sinks nested
  if {[llength $sinks] == 0} continue
  dict set groups [$gate getName] $sinks
}

# Delay each early group in front of its gate
# One buffer stage is measured on the earliest group first, and the other
# groups then get as many stages as their distance to the target needs. A
# second pass corrects what the first estimate missed.
set buffer_master BUFx2_ASAP7_75t_L
set step 0.0
set added 0
foreach pass {1 2} {
  foreach name [dict keys $groups] {
    set sinks [dict get $groups $name]
    set early [expr {$target - [leda::median_arrival $sinks]}]
    if {$early < 12.0} continue
    set gate_pin [get_pins $name/CLK]
    set count 1
    if {$step > 0.0} {
      set count [expr {int(round($early / $step))}]
    }
    if {$count == 0} continue
    set before [leda::median_arrival $sinks]
    lassign [[$block findInst $name] getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      incr added
      insert_buffer -buffer_cell $buffer_master -load_pins $gate_pin \
        -location [list [leda::um $x] [leda::um $y]] \
        -buffer_name clkdelay_$added -net_name clkdelay_net_$added
    }
    if {$step == 0.0} {
      estimate_parasitics -placement
      set step [expr {([leda::median_arrival $sinks] - $before) / $count}]
      if {$step < 3.0} {
        error "leda: a delay stage on $name moved its group by [format %.1f $step] ps"
      }
      puts "leda: one $buffer_master stage delays a group by [format %.1f $step] ps"
    }
  }
  estimate_parasitics -placement
}
puts "leda: $added delay buffers in front of the clock gates"

# Report the groups after balancing
set spread {}
foreach name [dict keys $groups] {
  lappend spread [leda::median_arrival [dict get $groups $name]]
}
set spread [lsort -real $spread]
puts "leda: group medians [format %.1f [lindex $spread 0]] to [format %.1f [lindex $spread end]] ps against [format %.1f $target] ps"

# Place the delay buffers on rows
global_connect
detailed_placement
estimate_parasitics -placement

# Hold the clock network in place
# Later legalization around repair buffers would otherwise pull tree buffers
# and gates off their spots and open the skew again.
set held 0
foreach root {clk cfg_clk} {
  foreach net [leda::clock_walk [list [$block findNet $root]] {^(BUF|INV|CKINV|ICG)}] {
    foreach pin [leda::clock_loads $net {^(BUF|INV|CKINV|ICG)}] {
      [$pin getInst] setPlacementStatus FIRM
      incr held
    }
  }
}
puts "leda: $held clock cells held in place"
