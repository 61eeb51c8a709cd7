# Scan enable arrival report

set odb $::env(SCAN_EN_ODB)
set spef $::env(SCAN_EN_SPEF)
set sdc $::env(SCAN_EN_SDC)
set corner $::env(SCAN_EN_CORNER)
set build $::env(SCAN_EN_BUILD)
set label [expr {[info exists ::env(SCAN_EN_LABEL)] ? $::env(SCAN_EN_LABEL) : [file tail [file dirname $odb]]}]
set kit [expr {[info exists ::env(SCAN_EN_KIT)] && $::env(SCAN_EN_KIT) ne "" ? $::env(SCAN_EN_KIT) : "$::env(FLOW_HOME)/platforms/asap7"}]
set macro_kit $::env(FLOW_HOME)/platforms/asap7
set budget [expr {[info exists ::env(SCAN_EN_BUDGET)] ? $::env(SCAN_EN_BUDGET) : ""}]
set cut [expr {[info exists ::env(SCAN_EN_CUT)] ? $::env(SCAN_EN_CUT) : ""}]
set started [clock seconds]

proc step {text} {
  puts [format "scan_en_report: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc fail {message} {
  puts "FAIL scan_en_report $::label $::corner: $message"
  exit 1
}

foreach file [list $odb $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
if {$budget ne "" && ![string is double -strict $budget]} {
  fail "budget '$budget' is not a number of ps"
}
file mkdir $build

# Copy the shift constraints with scan_en as a shift input instead of a constant
# The copy drops the case analysis on scan_en and adds scan_en to the clk
# domain's inputs, so that it gets the tester's input delay and the port
# driver of every other shift input.
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set case_line {set_case_analysis 1 [leda_ports scan_en]}
set found [lsearch -all -exact $lines $case_line]
if {[llength $found] != 1} {
  fail "$sdc holds [llength $found] lines '$case_line', not one"
}
set lines [lreplace $lines [lindex $found 0] [lindex $found 0]]
set prefix "set core_inputs \[leda_ports \{"
set found {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[string equal -length [string length $prefix] $prefix [lindex $lines $index]]} {
    lappend found $index
  }
}
if {[llength $found] != 1} {
  fail "$sdc defines core_inputs [llength $found] times, not once"
}
set index [lindex $found 0]
set rest [string range [lindex $lines $index] [string length $prefix] end]
set lines [lreplace $lines $index $index "${prefix}scan_en $rest"]
set text [join $lines "\n"]
set timed_sdc $build/shift_scan_en.$corner.sdc
set stream [open $timed_sdc w]
puts -nonewline $stream $text
close $stream
step "wrote $timed_sdc without the case analysis on scan_en"

# Read the kit's three Vt flavours at this corner, and the macros' typical views
source $macro_kit/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    set path $kit/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
    if {![file isfile $path]} {
      fail "Liberty $path is missing"
    }
    read_liberty $path
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $macro_kit/lib/NLDM/$macro.lib
}
step "read the Liberty at $corner from $kit"

# Read the routed block
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "leda_sic"} {
  fail "$odb holds no leda_sic block"
}
step "read $odb ([llength [$block getInsts]] instances)"

# Disconnect one SE pin when asked, to show the check failing
if {$cut ne ""} {
  set victim ""
  foreach inst [$block getInsts] {
    if {![string match $cut [[$inst getMaster] getName]] || [$inst findITerm SE] eq "NULL"} continue
    if {$victim eq "" || [string compare [$inst getName] [$victim getName]] < 0} {
      set victim $inst
    }
  }
  if {$victim eq ""} {
    fail "no instance of $cut has an SE pin to disconnect"
  }
  [$victim findITerm SE] disconnect
  step "disconnected [$victim getName]/SE ([[$victim getMaster] getName])"
}

# Read the parasitics and the constraints
# The parasitics are read again once the port budgets are placed, because the
# timer keeps each net's reduced model from the first arrival asked for.
suppress_message STA 1212
read_spef $spef
set ::clock_tree_built 1
read_sdc $timed_sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
set_cmd_units -time ps -capacitance fF
step "read $spef and the shift constraints"

# Find the input delays that the constraints give scan_en
write_sdc $build/written.$corner.sdc
set delays {}
set stream [open $build/written.$corner.sdc]
foreach line [split [read $stream] "\n"] {
  if {![string match "set_input_delay*scan_en*" $line]} continue
  if {![regexp {^set_input_delay\s+(-?[0-9.]+)\s.*\[get_ports \{([^\}]*)\}\]$} $line -> value ports]} {
    fail "unparsed input delay: $line"
  }
  if {"scan_en" ni $ports} continue
  set sides {}
  foreach side {min max} {
    if {[regexp -- "-$side\\M" $line]} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {min max}
  }
  foreach side $sides {
    dict set delays $side $value
  }
}
close $stream
if {![dict exists $delays max] || ![dict exists $delays min]} {
  fail "the constraints give scan_en no maximum and minimum input delay"
}
set period [get_property [get_clocks clk] period]
if {$budget eq ""} {
  set budget [expr {$period - [dict get $delays max]}]
  set budget_source [format "the shift period of %.0f ps less the input delay of %.0f ps" $period [dict get $delays max]]
} else {
  set budget_source "given"
}

# Count the SE pins of the netlist by cell
set netlist {}
set families {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} continue
  set master [[$inst getMaster] getName]
  set family [expr {[string match SDFH* $master] ? "SDFH" : [string match ICG* $master] ? "ICG" : $master}]
  dict incr families $family
  dict set netlist [$iterm getId] [list $inst $family]
}
if {[dict size $netlist] == 0} {
  fail "the netlist has no SE pin"
}
step "netlist SE pins: [dict size $netlist] ([join [lmap {family count} $families {list $family $count}] {, }])"

# Trace scan_en through its buffers and inverters to every load
set port_net [[$block findBTerm scan_en] getNet]
if {$port_net eq "NULL"} {
  fail "the scan_en port has no net"
}
set reached {}
set others {}
set inverted 0
set buffers 0
set visited {}
set queue [list [list [get_nets [$port_net getName]] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue end] net flip
  set queue [lrange $queue 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    if {[get_property $pin lib_pin_name] eq "SE"} {
      dict set reached [[sta::sta_to_db_pin $pin] getId] $pin
      if {$flip} {
        incr inverted
      }
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      lappend others "[get_full_name $pin] ($cell)"
      continue
    }
    if {[dict exists $visited [get_full_name $instance]]} continue
    dict set visited [get_full_name $instance] 1
    incr buffers
    set next_flip [expr {[string match INV* $cell] ? !$flip : $flip}]
    foreach output [get_pins -of_objects $instance -filter "direction==output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ni {"" NULL}} {
        lappend queue [list $next $next_flip]
      }
    }
  }
}
set missing {}
foreach id [dict keys $netlist] {
  if {![dict exists $reached $id]} {
    lappend missing $id
  }
}
step "scan_en reaches [dict size $reached] SE pins through $buffers buffers and inverters"

# Time every SE pin that scan_en reaches
# Update the whole graph first, because the first arrival asked of a pin
# before that reads as -INF.
report_worst_slack -max
report_worst_slack -min
set worst_arrival ""
set earliest ""
set worst_slew ""
set setup ""
set hold ""
set untimed 0
dict for {id pin} $reached {
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set slew [get_property $pin slew_max]
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  set ok 1
  foreach value [list $late $early $slew $setup_slack $hold_slack] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set ok 0
    }
  }
  if {!$ok} {
    incr untimed
    if {$untimed <= 5} {
      puts "  no timing at [get_full_name $pin]: arrival $late / $early, slew $slew, slack $setup_slack / $hold_slack"
    }
    continue
  }
  set name [get_full_name $pin]
  if {$worst_arrival eq "" || $late > [lindex $worst_arrival 0]} {
    set worst_arrival [list $late $name $pin]
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early $name $pin]
  }
  if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $name]
  }
  if {$setup eq "" || $setup_slack < [lindex $setup 0]} {
    set setup [list $setup_slack $name]
  }
  if {$hold eq "" || $hold_slack < [lindex $hold 0]} {
    set hold [list $hold_slack $name]
  }
}

# Count each arrival from the moment the tester drives scan_en
# The input delay refers to a register's clock arrival, so the path's start
# point, after the input delay and before the port driver, gives that moment.
proc tester_drive {pin side} {
  set ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $side -group_path_count 1]
  if {[llength $ends] != 1} {
    fail "no $side path from scan_en to [get_full_name $pin]"
  }
  set end [lindex $ends 0]
  set start [[$end path] start_path]
  if {$start in {"" NULL} || [get_full_name [$start pin]] ne "scan_en"} {
    fail "the $side path to [get_full_name $pin] does not start at scan_en"
  }
  return [list [sta::time_sta_ui [$start arrival]] [sta::time_sta_ui [$end data_arrival_time]]]
}

if {[dict size $reached] == 0} {
  fail "scan_en reaches no SE pin"
}
if {$worst_arrival eq ""} {
  fail "no SE pin has timing from scan_en"
}
set failures {}
lassign [tester_drive [lindex $worst_arrival 2] max] late_start path_arrival
if {abs($path_arrival - [lindex $worst_arrival 0]) > 0.05} {
  fail "the latest path to [lindex $worst_arrival 1] arrives at $path_arrival ps, the pin at [lindex $worst_arrival 0] ps"
}
set delay [expr {[lindex $worst_arrival 0] - $late_start}]
lassign [tester_drive [lindex $earliest 2] min] early_start path_arrival
if {abs($path_arrival - [lindex $earliest 0]) > 0.05} {
  fail "the earliest path to [lindex $earliest 1] arrives at $path_arrival ps, the pin at [lindex $earliest 0] ps"
}
set early_delay [expr {[lindex $earliest 0] - $early_start}]

puts [format "latest arrival: %.1f ps at %s, %.1f ps after the tester drives scan_en at %.1f ps (input delay %s ps)" \
  [lindex $worst_arrival 0] [lindex $worst_arrival 1] $delay $late_start [dict get $delays max]]
puts [format "earliest arrival: %.1f ps at %s, %.1f ps after the tester drives scan_en at %.1f ps (input delay %s ps)" \
  [lindex $earliest 0] [lindex $earliest 1] $early_delay $early_start [dict get $delays min]]
puts [format "worst transition: %.1f ps at %s" {*}$worst_slew]
puts [format "worst setup slack: %.1f ps at %s" {*}$setup]
puts [format "worst hold slack: %.1f ps at %s" {*}$hold]
puts [format "budget: %.1f ps (%s), %.1f ps left" $budget $budget_source [expr {$budget - $delay}]]
report_checks -from [get_ports scan_en] -to [lindex $worst_arrival 2] -path_delay max -fields {slew cap fanout} -digits 1

if {$delay > $budget} {
  lappend failures [format "scan_en settles %.1f ps after the tester drives it, over the budget of %.1f ps" $delay $budget]
}

# Judge the pins
foreach {family count} $families {
  puts "  $family SE pins in the netlist: $count"
}
if {[llength $missing] > 0} {
  foreach id [lrange $missing 0 4] {
    lassign [dict get $netlist $id] inst family
    puts "  not reached from scan_en: [$inst getName]/SE ([[$inst getMaster] getName])"
  }
  lappend failures "[llength $missing] of the netlist's [dict size $netlist] SE pins are not reached from scan_en"
}
if {[dict size $reached] != [dict size $netlist]} {
  lappend failures "scan_en reaches [dict size $reached] SE pins, the netlist has [dict size $netlist]"
}
if {$inverted > 0} {
  lappend failures "$inverted SE pins are reached through an odd number of inverters"
}
if {$untimed > 0} {
  lappend failures "$untimed SE pins have no timing from scan_en"
}
foreach other [lrange $others 0 4] {
  puts "  other load of scan_en: $other"
}
puts "scan_en: [llength $others] loads other than SE pins and the buffers between"

# Print and keep the row
set verdict [expr {[llength $failures] ? "FAIL" : "ok"}]
set header [format "%-12s %-3s %6s %6s %8s %8s %7s %8s %7s %8s %8s %s" block cor flops gates latest earliest slew setup hold budget left result]
set row [format "%-12s %-3s %6d %6d %8.1f %8.1f %7.1f %8.1f %7.1f %8.1f %8.1f %s" $label $corner \
  [expr {[dict exists $families SDFH] ? [dict get $families SDFH] : 0}] \
  [expr {[dict exists $families ICG] ? [dict get $families ICG] : 0}] \
  $delay $early_delay [lindex $worst_slew 0] [lindex $setup 0] [lindex $hold 0] $budget [expr {$budget - $delay}] $verdict]
puts $header
puts $row
if {[info exists ::env(SCAN_EN_TABLE)] && $::env(SCAN_EN_TABLE) ne ""} {
  set stream [open $::env(SCAN_EN_TABLE) a]
  puts $stream $row
  close $stream
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL scan_en_report $label $corner: $failure"
  }
  exit 1
}
puts "PASS scan_en_report $label $corner"
