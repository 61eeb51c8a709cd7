# Scan chain stitching by location

source [file join [file dirname [info script]] setup.tcl]

# The output that drives a net, or NULL
proc leda::driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The one signal input of a buffer or inverter, or NULL for any other cell
proc leda::single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend inputs $iterm
    } else {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Trace a clock pin back through buffers and clock gates to its port
proc leda::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [leda::driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [leda::single_input $inst]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  error "leda: no clock port found for [[$iterm getInst] getName]"
}

# The flop whose D a synchronizer's first stage drives, through buffers or inverters
proc leda::second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      set output NULL
      if {[leda::single_input $load] ne "NULL"} {
        foreach other [$load getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [[$other getMTerm] getIoType] eq "OUTPUT"} {
            set output $other
          }
        }
      }
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "leda: no second stage found after [$inst getName]"
}

# Order units along a path that leaves from the top of their area and returns to it
# Each unit is {x y flops}. The west half is walked down in bands and the east
# half up, so that both ends of a chain lie near the north edge.
proc leda::walk {units} {
  set band [leda::dbu 2.16]
  set sorted [lsort -integer -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach side [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] \
          direction {down up} {
    set bands {}
    foreach unit $side {
      dict lappend bands [expr {[lindex $unit 1] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach unit $row {
        lappend order {*}[lindex $unit 2]
      }
    }
  }
  return $order
}

# Split units into stripes of equal flop counts from west to east
proc leda::stripes {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set stripes {}
  set stripe {}
  set taken 0
  set index 1
  foreach unit [lsort -integer -index 0 $units] {
    lappend stripe $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $count && $taken >= $index * $total / $count} {
      lappend stripes $stripe
      set stripe {}
      incr index
    }
  }
  lappend stripes $stripe
  return $stripes
}

set block [ord::get_db_block]
set chain_count $::env(LEDA_SCAN_CHAINS)

# Pair each synchronizer's first stage with its second
set second_stage {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *stage1* [$inst getName]]} {
    dict set second_stage $inst [leda::second_stage $inst]
  }
}
set seconds [dict values $second_stage]

# Collect the scan flops by clock port
set units [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$inst in $seconds} continue
  set port [leda::clock_port [$inst findITerm CLK]]
  if {![dict exists $units $port]} {
    error "leda: [$inst getName] is clocked from $port"
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  set box [$inst getBBox]
  # The clock gate that drives the flop's clock, or none
  set gate ""
  set clock_driver [leda::driver [[$inst findITerm CLK] getNet]]
  if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
    set gate [[$clock_driver getInst] getName]
  }
  dict lappend units $port [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $members $gate]
}

# Walk a stripe gate by gate
# With the gates above the leaves (LEDA_SCAN_BY_GATE), a shift link between
# two flops of different gates parts from the other's clock path at level 3
# or above, and carries that much more on-chip variation into its hold
# check. The stripe is walked as before, and the flops of each gate are then
# taken together, in the order in which the walk first meets each gate.
proc leda::walk_by_gate {units} {
  set tokens {}
  set index 0
  foreach unit $units {
    lassign $unit x y members gate
    lappend tokens [list $x $y [list $index]]
    incr index
  }
  set groups {}
  foreach index [leda::walk $tokens] {
    set unit [lindex $units $index]
    dict lappend groups [lindex $unit 3] {*}[lindex $unit 2]
  }
  set order {}
  dict for {gate members} $groups {
    lappend order {*}$members
  }
  return $order
}

# Order the clk flops stripe by stripe, then cut them into chains
# Chain sizes differ by one flop at most. Where a cut would end a chain on a
# synchronizer's first stage, the pair of stages moves one place earlier.
set order {}
foreach stripe [leda::stripes [dict get $units clk] [expr {$chain_count - 1}]] {
  if {$::env(LEDA_SCAN_BY_GATE)} {
    lappend order {*}[leda::walk_by_gate $stripe]
  } else {
    lappend order {*}[leda::walk $stripe]
  }
}
set clk_chains [expr {$chain_count - 1}]
set base [expr {[llength $order] / $clk_chains}]
set longer [expr {[llength $order] % $clk_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set size [expr {$chain < $longer ? $base + 1 : $base}]
  set end [expr {$start + $size - 1}]
  if {[dict exists $second_stage [lindex $order $end]]} {
    set moved [lindex $order [expr {$end - 1}]]
    set order [lreplace $order [expr {$end - 1}] [expr {$end + 1}] \
      [lindex $order $end] [lindex $order [expr {$end + 1}]] $moved]
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}
lappend chains [leda::walk [dict get $units cfg_clk]]

# The net that feeds the loads of an input port, past its port buffer
proc leda::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[leda::single_input $buffer] ne "NULL"} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Remove the cells that hold a scan output at zero
proc leda::free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set driver [leda::driver $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [leda::single_input $inst]
    if {$input ne "NULL"} {
      set net [$input getNet]
    } elseif {![string match TIE* [[$inst getMaster] getName]]} {
      error "leda: $name is driven by [$inst getName], not by a tie"
    }
    odb::dbInst_destroy $inst
  }
}

# Put a buffer between a scan port and the chain
# buffer_ports ran before the chains existed, so the scan ports have none of
# their own. The buffer stands at the port, inside the core, and detailed
# placement puts it on a row. Returns the net on the chain's side.
proc leda::scan_port_buffer {name master net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set tag [string map {[ _ ] ""} $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${tag}_buffer"]
  set inner [odb::dbNet_create $block "${tag}_buffered"]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set input $iterm
    } else {
      set output $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    $input connect $net
    $output connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    $input connect $net
    $output connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inner
}

# Stitch each chain from scan_in to scan_out
set enable [leda::port_net scan_en]
set text ""
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [leda::port_net "scan_in\[$chain\]"]
  if {[$previous getId] == [[[$block findBTerm "scan_in\[$chain\]"] getNet] getId]} {
    set previous [leda::scan_port_buffer "scan_in\[$chain\]" BUFx2_ASAP7_75t_L $previous]
    incr port_buffers
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }
  leda::free_output "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  leda::scan_port_buffer "scan_out\[$chain\]" BUFx4_ASAP7_75t_L $previous
  incr port_buffers
  set clock [expr {$chain < $chain_count - 1 ? "clk" : "cfg_clk"}]
  set members [lindex $chains $chain]
  append text "chain $chain clock $clock flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]\n"
}
append text "\n"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains $chain] {
    append text "$chain [$inst getName]\n"
  }
}
puts [join [lrange [split $text "\n"] 0 [expr {$chain_count - 1}]] "\n"]
puts "leda: $port_buffers buffers put between scan ports and their chains"
leda::report scan_chains.rpt $text
