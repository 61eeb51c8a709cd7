# Kit-update ECO: detailed routing of the changed nets
#
# Reads the database that flow/eco_kit_edit.tcl placed and routed globally,
# routes it in detail on the global route's guides (every signal net, or with
# ECO_KIT_ROUTE_INCREMENTAL=1 only the nets without wires), fills the rows
# and writes the routed database with the counts of what changed since the
# frozen block. The route runs with V1 keep-outs over the clock gates' pin
# cuts (flow/via_keepout.tcl).

set started [clock seconds]
source [file join [file dirname [info script]] via_keepout.tcl]

proc progress {text} {
  puts [format "eco_kit_route: %5d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc fail {text} {
  puts "ECO KIT ROUTE FAIL: $text"
  exit 1
}

foreach name {ECO_KIT_OUT ECO_KIT_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set out $::env(ECO_KIT_OUT)
set log $::env(ECO_KIT_LOG)
set threads [expr {[info exists ::env(ECO_KIT_THREADS)] ? $::env(ECO_KIT_THREADS) : 4}]
set memory_needed_gb [expr {[info exists ::env(ECO_KIT_ROUTE_MEMORY_GB)] ? $::env(ECO_KIT_ROUTE_MEMORY_GB) : 22}]
foreach file {eco_placed.odb start_cells.txt edit_slack.txt} {
  if {![file isfile $out/$file]} {
    fail "$out/$file does not exist"
  }
}
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set_thread_count $threads

progress "reading $out/eco_placed.odb"
read_db $out/eco_placed.odb
set block [ord::get_db_block]

# Wait for memory before the detailed route
proc available_gb {} {
  set stream [open /proc/meminfo]
  set text [read $stream]
  close $stream
  if {![regexp {MemAvailable:\s+(\d+) kB} $text -> kb]} {
    fail "cannot read MemAvailable from /proc/meminfo"
  }
  return [expr {$kb / 1048576.0}]
}
proc wait_for_memory {needed} {
  while {[available_gb] < $needed} {
    progress [format "%.1f GB available, waiting for %d GB before detailed routing" [available_gb] $needed]
    after 60000
  }
}

# Pins that the router reported without an access point in this log
proc pins_without_access {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Take the wires off the nets of pins that an earlier attempt found without
# an access point
proc release_pin {block pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
    fail "cannot split $pin into an instance and a pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    fail "$pin is not in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  progress "took the wires off [$net getName] for $pin"
  return 1
}
set release_file $out/release_pins.txt
set handled {}
set incremental [expr {[info exists ::env(ECO_KIT_ROUTE_INCREMENTAL)] && $::env(ECO_KIT_ROUTE_INCREMENTAL) eq "1"}]
# Only an incremental route keeps wires that an earlier attempt's pins need taken off
if {$incremental && [file isfile $release_file]} {
  set stream [open $release_file]
  foreach pin [split [string trim [read $stream]] "\n"] {
    if {$pin ne ""} {
      lappend handled $pin
      release_pin $block $pin
    }
  }
  close $stream
}

# Take the wires off every signal net, keeping the global route's guides
proc release_all {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Route in detail
# By default every signal net is routed again on the incremental global
# route's guides (ECO_KIT_ROUTE_INCREMENTAL unset or 0). On the routed ijkl
# block the incremental detailed route, which routes only the nets without
# wires and keeps the others, stopped three times on DRT-1231, 40 to 45
# minutes in each time, on pins of nets that the ECO had not touched (the
# router rips up such nets near its markers and finds no access point for
# them), and its third attempt ended after 64 iterations with 552 markers,
# 202 of them M2 spacing between old clock wires and the rails, that it
# could not clear (runs/eco-kit-update.rst). Routing every net from the
# guides meets neither. With ECO_KIT_ROUTE_INCREMENTAL=1 the nets keep their
# wires; a stop on DRT-1231 then adds the pin to release_pins.txt and the
# next attempt routes every net.
set keepouts [leda::pin_cut_keepouts $block ICG* 0.024]
set route_started [clock seconds]
set full 0
if {!$incremental} {
  set full [release_all $block]
  progress "took the wires off all $full signal nets that had them, to route every net on the guides"
}
for {set attempt 1} {1} {incr attempt} {
  wait_for_memory $memory_needed_gb
  progress [format "detailed routing, attempt %d, with %.1f GB available" $attempt [available_gb]]
  if {![catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message]} {
    break
  }
  if {![string match "*DRT-1231*" $message] || $full} {
    fail "detailed routing stopped: $message"
  }
  foreach pin [pins_without_access $log] {
    if {$pin in $handled} continue
    lappend handled $pin
    set stream [open $release_file a]
    puts $stream $pin
    close $stream
  }
  set full [release_all $block]
  progress "took the wires off all $full signal nets that had them, to route every net again"
}
set route_minutes [expr {([clock seconds] - $route_started) / 60.0}]
set markers [detailed_route_num_drvs]
progress [format "detailed routing took %.1f minutes in %d attempts, %d router markers" \
  $route_minutes $attempt $markers]
leda::remove_keepouts $keepouts

# Fill the rows again and connect the supplies of the new cells
filler_placement $fill_cells
global_connect
check_placement

# Count what changed since the frozen block, filler and decap cells aside
set before_insts {}
set stream [open $out/start_cells.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  dict set before_insts [lindex $line 0] [lrange $line 1 end]
}
close $stream
set added 0
set removed 0
set resized 0
set moved 0
set fillers 0
set after_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after_insts $name 1
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  if {![dict exists $before_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $before_insts $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
dict for {name entry} $before_insts {
  if {![dict exists $after_insts $name] && [lindex $entry 4] ne "CORE_SPACER"} {
    incr removed
  }
}
set stream [open $out/edit_slack.txt]
set edit_lines [read $stream]
close $stream
set stream [open $out/changes.txt w]
puts $stream "cells_added      $added"
puts $stream "cells_removed    $removed"
puts $stream "cells_resized    $resized"
puts $stream "cells_moved      $moved"
puts $stream "filler_cells     $fillers"
puts -nonewline $stream $edit_lines
puts $stream "route_minutes    [format %.1f $route_minutes]"
puts $stream "route_attempts   $attempt"
puts $stream "nets_routed_all  $full"
puts $stream "router_markers   $markers"
close $stream
progress "cells added $added, removed $removed, resized $resized, moved $moved; $fillers filler and decap cells"

# Write the routed database for extraction and the swaps
write_db $out/5_route.odb
progress "wrote $out/5_route.odb"
if {$markers != 0} {
  fail "$markers router markers remain"
}
puts "ECO KIT ROUTE DONE"
