# Procedures shared by the clock-tree hooks

# Walk clock trees down from their root nets
# The walk passes every cell whose master matches the pattern `through` and
# visits each net once, in breadth-first order. Returns the nets.
proc leda::clock_walk {roots through} {
  set nets {}
  set seen {}
  set pending $roots
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    lappend nets $current
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {![regexp $through [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}

# The input pins on a net whose cells' masters match a pattern
proc leda::clock_loads {net pattern} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp $pattern [[[$pin getInst] getMaster] getName]]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Walk a clock net down through the tree's buffers and inverters
# Returns the nets that drive at least one flop, and the nets that drive
# another level of the tree.
proc leda::clock_levels {net} {
  set leaves {}
  set trunk {}
  foreach current [leda::clock_walk [list $net] {^(BUF|INV|CKINV)}] {
    if {[llength [leda::clock_loads $current {^(SDF|DFF)}]] > 0} {
      lappend leaves $current
    }
    # Dummy loads (an inverter with its output open) drive no level
    foreach pin [leda::clock_loads $current {^(BUF|INV|CKINV)}] {
      set drives 0
      foreach out [[$pin getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {$drives} {
        lappend trunk $current
        break
      }
    }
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
