# Procedures shared by the clock-tree hooks

# Walk a clock net down through the tree's buffers and inverters
# Returns the nets that drive at least one flop, and the nets that drive
# another level of the tree.
proc leda::clock_levels {net} {
  set leaves {}
  set trunk {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    set sinks 0
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend below [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
    if {[llength $below] > 0} {
      lappend trunk $current
    }
    lappend pending {*}$below
  }
  return [list $leaves $trunk]
}

# The output pin that drives a clock net
proc leda::clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "leda: clock net [$net getName] has no driving instance"
}
