# Procedures of the designed clock tree

namespace eval leda {
  variable tree_cells
  variable tree_macro_boxes
}
if {![info exists ::leda::tree_cells]} {
  set ::leda::tree_cells {}
}

# A master of the kit, or an error
proc leda::tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "leda: no master $name"
  }
  return $master
}

# The input and output terminals of an instance's clock arc
proc leda::tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "leda: [$inst getName] has no clock input"
}

proc leda::tree_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "leda: [$inst getName] has no clock output"
}

# Centre of an instance's box, in um
proc leda::tree_centre {inst} {
  set box [$inst getBBox]
  return [list [leda::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [leda::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Box of items {key x y ...}: {x_low y_low x_high y_high}
proc leda::tree_box {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Split items {key x y ...} into groups of at most `count` items whose box
# has a half-perimeter of at most `span` um
# Each cut is across the longer side of the box, at the share of items that
# gives both halves groups of equal size.
proc leda::tree_partition {items count span} {
  set total [llength $items]
  lassign [leda::tree_box $items] x_low y_low x_high y_high
  if {$total <= $count && ($x_high - $x_low) + ($y_high - $y_low) <= $span} {
    return [list $items]
  }
  if {$total == 1} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($total) / $count)))}]
  set axis [expr {($x_high - $x_low) >= ($y_high - $y_low) ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set first [expr {int(round($total * double($parts / 2) / $parts))}]
  set first [expr {min($total - 1, max(1, $first))}]
  return [concat \
    [leda::tree_partition [lrange $sorted 0 [expr {$first - 1}]] $count $span] \
    [leda::tree_partition [lrange $sorted $first end] $count $span]]
}

# Boxes of the macros and their halo (um), read once
proc leda::tree_macro_boxes {} {
  if {![info exists ::leda::tree_macro_boxes]} {
    set halo 2.5
    set ::leda::tree_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::leda::tree_macro_boxes [list [expr {[leda::um [$box xMin]] - $halo}] \
        [expr {[leda::um [$box yMin]] - $halo}] [expr {[leda::um [$box xMax]] + $halo}] \
        [expr {[leda::um [$box yMax]] + $halo}]]
    }
  }
  return $::leda::tree_macro_boxes
}

# The region of a point: south of the macro row, or the channel between two
# of its macros (numbered from the west)
proc leda::tree_region {x y} {
  set south 1e30
  foreach box [leda::tree_macro_boxes] {
    set south [expr {min($south, [lindex $box 1])}]
  }
  if {$y < $south} {
    return south
  }
  set channel 0
  foreach box [leda::tree_macro_boxes] {
    if {[lindex $box 2] <= $x} {
      incr channel
    }
  }
  return channel$channel
}

# tree_partition within each region, so that no group spans a macro
proc leda::tree_partition_regions {items count span} {
  set regions {}
  foreach item $items {
    dict lappend regions [leda::tree_region [lindex $item 1] [lindex $item 2]] $item
  }
  set groups {}
  dict for {region members} $regions {
    lappend groups {*}[leda::tree_partition $members $count $span]
  }
  return $groups
}

# A spot for a cell near (x, y) um, outside every macro and its halo
# A spot inside a macro moves to the nearest edge that is clear of the others.
proc leda::tree_free_spot {x y} {
  set boxes [leda::tree_macro_boxes]
  set core [[ord::get_db_block] getCoreArea]
  set core_box [list [leda::um [$core xMin]] [leda::um [$core yMin]] [leda::um [$core xMax]] [leda::um [$core yMax]]]
  set moves {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
    lappend moves [list [expr {$x - $x_low}] [expr {$x_low - 0.1}] $y] [list [expr {$x_high - $x}] [expr {$x_high + 0.1}] $y] \
      [list [expr {$y - $y_low}] $x [expr {$y_low - 0.1}]] [list [expr {$y_high - $y}] $x [expr {$y_high + 0.1}]]
  }
  if {[llength $moves] == 0} {
    return [list $x $y]
  }
  foreach move [lsort -real -index 0 $moves] {
    lassign $move distance mx my
    lassign $core_box cx_low cy_low cx_high cy_high
    if {$mx < $cx_low || $mx > $cx_high || $my < $cy_low || $my > $cy_high} continue
    set clear 1
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      if {$mx >= $x_low && $mx <= $x_high && $my >= $y_low && $my <= $y_high} {
        set clear 0
      }
    }
    if {$clear} {
      return [list $mx $my]
    }
  }
  error "leda: no spot clear of the macros near ($x, $y)"
}

# Place an instance with its centre at (x, y) um
proc leda::tree_place {inst x y} {
  lassign [leda::tree_free_spot $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [leda::dbu [expr {$x - [leda::um [$master getWidth]] / 2.0}]] \
    [leda::dbu [expr {$y - [leda::um [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
}

# A new clock cell with its own output net, placed at (x, y) um
# Returns the instance. Its input is left open.
proc leda::tree_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [leda::tree_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "leda: cannot create $name"
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [leda::tree_output $inst] connect $net
  leda::tree_place $inst $x $y
  lappend ::leda::tree_cells $inst
  return $inst
}

# Move input terminals onto a net
proc leda::tree_connect {net iterms} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# The timer's pin for a database terminal
proc leda::tree_pin {iterm} {
  return [get_pins [string map {[ \[ ] \]} [$iterm getName]]]
}

# Latest clock arrival at a list of database terminals (ps)
proc leda::tree_latest {iterms} {
  set latest -1e30
  foreach iterm $iterms {
    set arrival [get_property [leda::tree_pin $iterm] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest == -1e30} {
    error "leda: no clock arrival at [[lindex $iterms 0] getName] and its group"
  }
  return $latest
}

# Clock arrival at one database terminal (ps)
proc leda::tree_arrival {iterm} {
  set arrival [get_property [leda::tree_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "leda: no clock arrival at [$iterm getName]"
  }
  return $arrival
}

# Percentile of a list of numbers
proc leda::tree_percentile {values percent} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(floor([llength $sorted] * $percent / 100.0)))}]
  return [lindex $sorted $index]
}
