# Clock network power at TT

set odb $::env(POWER_ODB)
set sdc $::env(POWER_SDC)
set parasitics $::env(POWER_PARASITICS)
set gate_open [expr {[info exists ::env(POWER_GATE_OPEN)] ? $::env(POWER_GATE_OPEN) : "flow/gate_open.txt"}]
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set report $::env(POWER_REPORT)

proc fail {message} {
  puts "FAIL clock_power: $message"
  exit 1
}

foreach file [list $odb $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Read each gate's open fraction
# The project's table has lines "<gate instance> <open fraction> <registers>".
# Without it, a gate is open for the share of clk's edges that its GCLK pin
# carries in sign-off's activity file.
set open {}
if {[file isfile $gate_open]} {
  set source $gate_open
  set file [open $gate_open]
  foreach line [split [read $file] "\n"] {
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    if {![regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9]+)$} $text -> gate fraction registers]
        || ![string is double $fraction] || $fraction < 0 || $fraction > 1} {
      fail "unparsed line in $gate_open: $line"
    }
    dict set open $gate $fraction
  }
  close $file
} elseif {$activity ne "" && [file isfile $activity]} {
  set source $activity
  set clock_density ""
  set densities {}
  set file [open $activity]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\(clk\)" \{(\S+) \S+\}$} $line -> density]} {
      set clock_density $density
    } elseif {[regexp {^set "::so::activity\((.*)\.GCLK\)" \{(\S+) \S+\}$} $line -> gate density]} {
      set gate [string map {\\[ [ \\] ]} $gate]
      if {![regexp {_clone[0-9]+$} $gate]} {
        dict set densities $gate $density
      }
    }
  }
  close $file
  if {$clock_density eq "" || $clock_density <= 0} {
    fail "no activity of clk in $activity"
  }
  dict for {gate density} $densities {
    dict set open $gate [expr {$density / $clock_density}]
  }
} else {
  fail "neither $gate_open nor a sign-off activity file ('$activity') is there"
}
if {[dict size $open] == 0} {
  fail "no gate open fraction in $source"
}
puts "clock_power: [dict size $open] gate open fractions from $source"

set_thread_count 4

# Read the kit's three Vt flavours at TT, and the macros' typical views
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_[string map [list % ${vt}_TT_nldm] $group]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $libraries/$macro.lib
}

# Read the layout and the functional constraints
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# Annotate the parasitics
if {[file extension $parasitics] eq ".spef"} {
  if {![file isfile $parasitics]} {
    fail "$parasitics is missing"
  }
  read_spef $parasitics
} elseif {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "placement_m5"} {
  # The tree stage's own estimate: clock wires on M5
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  fail "parasitics must be a .spef file, placement or placement_m5, not '$parasitics'"
}

# Look up the open fraction of a gate or of one of its clones
# A clone G_clone<k> or G.icg_clone<k> is open whenever gate G is.
# The layout escapes the brackets of a name, the tables do not.
proc open_fraction {name} {
  set base [regsub {_clone[0-9]+$} [string map {\\ {}} $name] ""]
  foreach candidate [list $base [regsub {\.icg$} $base ""] $base.icg] {
    if {[dict exists $::open $candidate]} {
      return [dict get $::open $candidate]
    }
  }
  fail "no open fraction for clock gate [string map {\\ {}} $name]"
}

# Walk each clock from its port to the register and macro clock pins
# Every tree net gets the product of the open fractions of the gates above
# it, and every tree cell its kind and the gate that it is under.
set block [ord::get_db_block]
set tree_nets {}
set tree_cells {}
proc walk {net fraction clock gate} {
  if {[dict exists $::tree_nets [$net getName]]} {
    fail "net [$net getName] is reached twice from the clock ports"
  }
  dict set ::tree_nets [$net getName] [list $fraction $clock]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
      continue
    }
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        fail "clock net [$net getName] reaches pin [[$iterm getMTerm] getName] of gate [$inst getName]"
      }
      set below [expr {$fraction * [open_fraction [$inst getName]]}]
      set kind gate
      set under [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set below $fraction
      set kind buffer
      set under $gate
    } else {
      fail "cell [$inst getName] ($master) on clock net [$net getName] is neither a buffer, a clock gate nor a register"
    }
    dict set ::tree_cells [$inst getName] [list $kind $clock $fraction $below $under $master]
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      walk [$output getNet] $below $clock $under
    }
  }
}
foreach clock {clk cfg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "the constraints define no clock $clock"
  }
  walk [$port getNet] 1.0 $clock ""
}
set gated_nets 0
dict for {name value} $tree_nets {
  if {[lindex $value 0] < 1.0} {
    incr gated_nets
  }
}
set gate_count 0
dict for {name value} $tree_cells {
  if {[lindex $value 0] eq "gate"} {
    incr gate_count
  }
}
puts "clock_power: [dict size $tree_cells] tree cells, $gate_count of them clock gates, [dict size $tree_nets] tree nets, $gated_nets gated"
if {[dict size $tree_cells] == 0 || $gate_count == 0} {
  fail "no clock tree cells or no clock gates found"
}

# Set the toggle rate and duty of every pin of a gated net, and each gate's
# enable and test enable
# A net under gates whose product of open fractions is f toggles 2 f times a
# period, high for f/2 of the time. The enable is high for the gate's own
# open fraction, and its few toggles are left out. The test enable is held
# low, as in functional operation: the timer's power analysis does not take
# the constraints' case analysis of scan_en, and would otherwise give it the
# default input activity, which weighs the gate's internal power towards its
# open state.
set scene [sta::cmd_scene]
dict for {name value} $tree_nets {
  lassign $value fraction clock
  if {$fraction >= 1.0} continue
  set period [expr {[get_property [get_clocks $clock] period] * 1e-12}]
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    sta::set_power_pin_activity $pin [expr {2.0 * $fraction / $period}] [expr {0.5 * $fraction}]
  }
}
dict for {name value} $tree_cells {
  if {[lindex $value 0] ne "gate"} continue
  set pin [sta::find_pin "$name/ENA"]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no enable pin on gate $name"
  }
  sta::set_power_pin_activity $pin 0.0 [open_fraction $name]
  set pin [sta::find_pin "$name/SE"]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no test enable pin on gate $name"
  }
  sta::set_power_pin_activity $pin 0.0 0.0
}

# Name the part of the tree that a cell belongs to
proc part {name kind clock under} {
  if {$clock eq "cfg_clk"} {
    return "cfg_clk tree"
  }
  if {$kind eq "gate"} {
    return "gates and clones"
  }
  set label ""
  if {[regexp {^clk_tree_l([0-9]+)_} $name -> level]} {
    set label "clk_tree_l${level}*"
  } else {
    foreach pattern {clk_pin_buffer clk_spine* clk_pad_* clk_leaf_* clk_gate_leaf_* clk_sram*} {
      if {[string match $pattern $name]} {
        set label $pattern
        break
      }
    }
  }
  if {$label eq ""} {
    set label other
  }
  if {$under ne ""} {
    return "$label, below the gates"
  }
  if {$label eq "other"} {
    return "other, above the gates"
  }
  return $label
}

# Rank the parts from the clock port down
# A level's rank counts down from the root, and the parts below the gates
# follow those above them.
proc part_rank {label} {
  set ranks {clk_pin_buffer 0 clk_spine* 1 clk_pad_* 30 clk_leaf_* 31 clk_gate_leaf_* 32 other 33
    {gates and clones} 34 clk_sram* 140 {cfg_clk tree} 141}
  set base [regsub {, (above|below) the gates$} $label ""]
  if {[regexp {^clk_tree_l([0-9]+)\*$} $base -> level] && $level < 20} {
    set rank [expr {22 - $level}]
  } elseif {[dict exists $ranks $base]} {
    set rank [dict get $ranks $base]
  } else {
    fail "no place in the report for the part $label"
  }
  if {[string match "*, below the gates" $label]} {
    incr rank 50
  }
  return [format %03d $rank]
}

# Sum the power of each tree cell and the capacitance of the nets it drives
# Sums are kept by part and by side of the gates: cells, internal, switching,
# leakage and total power (W), capacitance and capacitance times the open
# fraction (F).
proc accumulate {sums_name key values} {
  upvar $sums_name sums
  if {![dict exists $sums $key]} {
    dict set sums $key [lrepeat [llength $values] 0.0]
  }
  set new {}
  foreach sum [dict get $sums $key] value $values {
    lappend new [expr {$sum + $value}]
  }
  dict set sums $key $new
}
set parts {}
set sides {}
set cells_file [open [file rootname $report].cells.tsv w]
puts $cells_file "cell\tmaster\tpart\topen\tinternal_w\tswitching_w\tleakage_w\tload_f"
dict for {name value} $tree_cells {
  lassign $value kind clock fraction below under master
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no timing instance $name"
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set capacitance 0.0
  set weighted 0.0
  foreach output [[$block findInst $name] getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    set net [sta::find_net [[$output getNet] getName]]
    set farads [sta::Net_capacitance $net $scene max]
    set capacitance [expr {$capacitance + $farads}]
    set weighted [expr {$weighted + $farads * $below}]
  }
  set label [part $name $kind $clock $under]
  set values [list 1 $internal $switching $leakage $total $capacitance $weighted]
  accumulate parts $label $values
  accumulate sides [expr {$kind eq "gate" || $below < 1.0 ? "gated" : "ungated"}] $values
  puts $cells_file [join [list [string map {\\ {}} $name] $master $label $below $internal $switching $leakage \
    $capacitance] \t]
}
close $cells_file

# Add up the clock port nets, which are driven from outside and belong to
# no tree cell
set port_capacitance 0.0
foreach clock {clk cfg_clk} {
  set net [sta::find_net [[[$block findBTerm $clock] getNet] getName]]
  set port_capacitance [expr {$port_capacitance + [sta::Net_capacitance $net $scene max]}]
}

# Read OpenSTA's own clock group, which sign-off reports as the clock network
set groups [file rootname $report].groups.json
report_power -format json -digits 6 > $groups
set file [open $groups]
set text [read $file]
close $file
if {![regexp {"Clock":\s*\{[^\}]*"total":\s*([0-9.eE+-]+)} $text -> clock_group]} {
  fail "no clock group in OpenSTA's power report $groups"
}

# Write the report
set sums {0 0.0 0.0 0.0 0.0 0.0 0.0}
set out [open $report w]
puts $out "# Clock network power at TT, written by flow/clock_power.tcl"
puts $out "# database $odb"
puts $out "# parasitics $parasitics"
puts $out "# open fractions from $source"
puts $out [format "%-30s %6s %9s %9s %9s %9s %9s %9s" part cells internal switching leakage total \
  "C pF" "fC pF"]
foreach part [lsort -command {apply {{a b} {string compare [part_rank $a] [part_rank $b]}}} [dict keys $parts]] {
  lassign [dict get $parts $part] count internal switching leakage total capacitance weighted
  puts $out [format "%-30s %6.0f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $part $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
    [expr {$capacitance * 1e12}] [expr {$weighted * 1e12}]]
  set new {}
  foreach sum $sums value [dict get $parts $part] {
    lappend new [expr {$sum + $value}]
  }
  set sums $new
}
lassign $sums count internal switching leakage total capacitance weighted
set clock_total $total
puts $out [format "%-30s %6.0f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" total $count \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
  [expr {$capacitance * 1e12}] [expr {$weighted * 1e12}]]
puts $out ""
foreach side {ungated gated} {
  if {![dict exists $sides $side]} {
    dict set sides $side {0 0.0 0.0 0.0 0.0 0.0 0.0}
  }
}
lassign [dict get $sides ungated] count internal switching leakage ungated_power ungated_capacitance
puts $out [format "ungated cells        %6.0f %9.3f mW, %9.3f pF switched every cycle" $count \
  [expr {$ungated_power * 1e3}] [expr {$ungated_capacitance * 1e12}]]
lassign [dict get $sides gated] count internal switching leakage gated_power capacitance weighted
puts $out [format "gates and below      %6.0f %9.3f mW, %9.3f pF, %9.3f pF weighted by open fraction" \
  $count [expr {$gated_power * 1e3}] [expr {$capacitance * 1e12}] [expr {$weighted * 1e12}]]
puts $out [format "clock port nets             %9.3f pF" [expr {$port_capacitance * 1e12}]]
puts $out [format "OpenSTA clock group         %9.3f mW" [expr {$clock_group * 1e3}]]
close $out

set file [open $report]
puts -nonewline [read $file]
close $file

# Check that the tree cells are the cells that OpenSTA counts as the clock network
if {abs($clock_total - $clock_group) > 1e-3 * $clock_group + 1e-9} {
  fail [format "the tree cells give %.3f mW, OpenSTA's clock group %.3f mW" [expr {$clock_total * 1e3}] \
    [expr {$clock_group * 1e3}]]
}
puts [format "PASS clock_power: %.3f mW of clock network power at TT, %.3f mW gated, %.3f pF switched every cycle" \
  [expr {$clock_total * 1e3}] [expr {$gated_power * 1e3}] [expr {$ungated_capacitance * 1e12}]]
