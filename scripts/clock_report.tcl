# Clock tree report
#
# Measures each clock's tree in one mode at one corner, as the plan defines
# its own targets (Power, clock and test): for clk in func at SS, the skew
# among the register clock pins at most 40 ps and the insertion delay (the
# latest register clock pin) at most 300 ps; the SRAM clock pins are not
# counted as skew, and each SRAM's arrival, less the median register
# arrival, must lie within 20 ps of the designed offset that the
# specification gives (doc/plan.rst, SRAM clock offsets). At every mode and
# corner, each clock pin's slew is held to the SDC's clock-path limit.
#
# CLOCK_ODB, CLOCK_SDC, CLOCK_MODE, CLOCK_CORNER, CLOCK_PARASITICS (a .spef,
# extract, placement or placement_m5), CLOCK_BUILD and CLOCK_TABLE as before;
# CLOCK_OFFSETS names the file holding the offsets (doc/plan.rst unless set),
# and CLOCK_OFFSETS_MARKER the text that marks the table in it.

set odb $::env(CLOCK_ODB)
set sdc_files $::env(CLOCK_SDC)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set build $::env(CLOCK_BUILD)
set table $::env(CLOCK_TABLE)
set skew_target 40.0
set insertion_target 300.0
set offset_tolerance 20.0
set offsets_file [expr {[info exists ::env(CLOCK_OFFSETS)] ? $::env(CLOCK_OFFSETS) : "doc/plan.rst"}]
set offsets_marker [expr {[info exists ::env(CLOCK_OFFSETS_MARKER)] ? $::env(CLOCK_OFFSETS_MARKER) : "sram-clock-offsets:"}]

proc fail {message} {
  puts "FAIL clock_report $::mode $::corner: $message"
  exit 1
}

foreach file [concat $odb $sdc_files $offsets_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}

# Designed SRAM clock offsets: the lines "offset <instance word> <ps>" in the
# literal block after the marker line (CLOCK_OFFSETS_MARKER: release 1.0's
# table unless set)
set designed {}
set file [open $offsets_file]
set inside 0
foreach line [split [read $file] "\n"] {
  if {[string first $offsets_marker $line] >= 0} {
    set inside 1
    continue
  }
  if {!$inside} continue
  set text [string trim $line]
  if {$text eq "" || $text eq "::"} continue
  if {![string match "offset *" $text]} {
    if {[string index $line 0] ne " "} break
    fail "unparsed offset line in $offsets_file: $line"
  }
  if {![regexp {^offset\s+(\S+)\s+(-?[0-9.]+)$} $text -> word value]} {
    fail "unparsed offset line in $offsets_file: $line"
  }
  dict set designed $word $value
}
close $file
if {[dict size $designed] == 0} {
  fail "no SRAM clock offset in $offsets_file"
}

# Read the kit's three Vt flavours at this corner, and the macros' typical views
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $libraries/$macro.lib
}

# Read the layout and the mode's constraints
read_db $odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# Annotate parasitics after the constraints, so that port loads are timed with them
if {[file extension $parasitics] eq ".spef"} {
  read_spef $parasitics
} elseif {$parasitics eq "extract"} {
  set spef $build/extracted.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
} elseif {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "placement_m5"} {
  # The tree stage's own estimate: clock wires on M5, as flow/cts.tcl sets them
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  fail "parasitics must be a .spef file, extract, placement or placement_m5, not '$parasitics'"
}

# Find the clock-path slew limits as the timer holds them
write_sdc $build/$mode.$corner.sdc
set limits {}
set file [open $build/$mode.$corner.sdc]
foreach line [split [read $file] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {^set_max_transition\s.*?([0-9.]+)\s+\[get_clocks \{([^\}]*)\}\]$} $line -> value clocks]} {
    fail "unparsed limit: $line"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
close $file

# Build the timing graph and its arrivals before any pin is queried
report_worst_slack -max
report_worst_slack -min

# Walk a clock from its source pin to the register and macro clock pins
# Returns {pin inverted} for every pin on the tree, and the sinks among them.
proc clock_tree {source} {
  set pins {}
  set sinks {}
  set visited {}
  set port_net [[[ord::get_db_block] findBTerm [get_name $source]] getNet]
  set queue [list [list [get_nets [$port_net getName]] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue end] net inverted
    set queue [lrange $queue 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins [list $pin $inverted]
      if {[get_property $pin direction] ne "input"} continue
      set instance [get_cells -of_objects $pin]
      set cell [get_property $instance ref_name]
      if {[get_property $pin is_register_clock] && ![string match ICG* $cell]} {
        lappend sinks [list $pin $inverted]
        continue
      }
      if {[dict exists $visited [get_full_name $instance]]} continue
      dict set visited [get_full_name $instance] 1
      set flip [expr {[string match INV* $cell] ? !$inverted : $inverted}]
      foreach output [get_pins -of_objects $instance -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend queue [list $next $flip]
        }
      }
    }
  }
  return [list $pins $sinks]
}

# Measure each clock: insertion and skew at the sinks, slew at every pin
set failures {}
set rows {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  lassign [clock_tree [get_property $clock sources]] pins sinks
  if {[llength $sinks] == 0} {
    fail "clock $name reaches no register"
  }

  # Register clock pins and SRAM clock pins apart
  set latencies {}
  set macros {}
  set missing 0
  foreach sink $sinks {
    lassign $sink pin inverted
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      continue
    }
    if {$inverted} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros [list $arrival [get_full_name $pin]]
    } else {
      lappend latencies [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $latencies] == 0} {
    fail "no register clock pin of $name has a clock arrival"
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] insertion latest_pin
  set skew [expr {$insertion - $earliest}]
  set median [lindex $latencies [expr {[llength $latencies] / 2}] 0]
  puts "$name: [llength $latencies] register clock pins: latest [format %.1f $insertion] ps at $latest_pin,\
    earliest [format %.1f $earliest] ps at $earliest_pin, median [format %.1f $median] ps"

  # Each SRAM against its designed offset from the median register arrival
  set offset_failures {}
  foreach entry $macros {
    lassign $entry arrival pin
    set offset [expr {$arrival - $median}]
    set word ""
    dict for {key value} $designed {
      if {[regexp "(^|\[./\])${key}(\[./\])" $pin]} {
        set word $key
      }
    }
    if {$word eq ""} {
      lappend offset_failures "$name: SRAM clock pin $pin has no designed offset"
      puts "$name: SRAM $pin arrival [format %.1f $arrival] ps, offset [format %.1f $offset] ps, none designed"
      continue
    }
    set want [dict get $designed $word]
    puts "$name: SRAM $word arrival [format %.1f $arrival] ps, offset [format %.1f $offset] ps,\
      designed $want ps"
    if {abs($offset - $want) > $offset_tolerance} {
      lappend offset_failures "$name: SRAM $word offset [format %.1f $offset] ps is more than\
        $offset_tolerance ps off its designed $want ps"
    }
  }

  set worst 0.0
  set worst_pin ""
  set over 0
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  foreach entry $pins {
    set pin [lindex $entry 0]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      lappend failures "$name: no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 5} {
        lappend failures "$name: slew [format %.1f $slew] ps at [get_full_name $pin] over the limit of $limit ps"
      }
    }
  }
  if {$over > 5} {
    lappend failures "$name: [expr {$over - 5}] more pins over the slew limit"
  }

  # Hold clk at SS to its skew and insertion targets
  set verdict ok
  if {$name eq "clk" && $corner eq "SS" && $mode eq "func"} {
    if {$missing > 0} {
      lappend failures "$name: $missing sinks have no clock arrival"
    }
    if {$insertion > $insertion_target} {
      lappend failures "$name: register insertion [format %.1f $insertion] ps over the target of $insertion_target ps"
    }
    if {$skew > $skew_target} {
      lappend failures "$name: register skew [format %.1f $skew] ps over the target of $skew_target ps"
    }
    if {[llength $macros] != [dict size $designed]} {
      lappend failures "$name: [llength $macros] SRAM clock pins timed against [dict size $designed] designed offsets"
    }
    lappend failures {*}$offset_failures
  }
  if {[llength [lsearch -all -glob $failures "$name:*"]] > 0} {
    set verdict FAIL
  }

  lappend rows [format "%-6s %-3s %-8s %6d %6d %9.1f %6.1f %7.1f %6s %5d %s" $mode $corner $name \
    [llength $latencies] [llength $pins] $insertion $skew $worst [expr {$limit eq "" ? "none" : $limit}] $missing $verdict]
  puts "$name: worst slew [format %.1f $worst] ps at $worst_pin"
}

# Print and keep the rows
puts [format "%-6s %-3s %-8s %6s %6s %9s %6s %7s %6s %5s %s" mode cor clock regs pins insertion skew slew limit unclk result]
set file [open $table a]
foreach row $rows {
  puts $row
  puts $file $row
}
close $file

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL clock_report $mode $corner: $failure"
  }
  exit 1
}
puts "PASS clock_report $mode $corner"
