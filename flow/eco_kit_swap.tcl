# Kit-update ECO: flavour swaps for slew on the routed result
#
# Reads the routed ECO database with its parasitics from the updated rules
# (written by flow/eco_kit_extract.tcl in a session of its own), gives the
# driver of each net that breaks Liberty's slew or capacitance limit the SLVT
# flavour of its cell, and writes the database. The flavours of a cell share
# one layout, so no wire moves. Hold at every corner must stay met.

set started [clock seconds]

proc progress {text} {
  puts [format "eco_kit_swap: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc fail {text} {
  puts "ECO KIT SWAP FAIL: $text"
  exit 1
}

foreach name {ECO_KIT_ODB ECO_KIT_SPEF ECO_KIT_UPDATED ECO_KIT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name ne "ECO_KIT_OUT" && ![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set updated $::env(ECO_KIT_UPDATED)
set out $::env(ECO_KIT_OUT)
set corners {SS TT FF}

# Read the database, the updated Liberty and the routed parasitics
progress "reading $::env(ECO_KIT_ODB)"
read_db $::env(ECO_KIT_ODB)
set block [ord::get_db_block]
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
set groups {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz}
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    foreach group $groups {
      read_liberty -corner $corner $updated/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set ::clock_tree_built 1
read_sdc $project/constraints/leda_sic_func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_KIT_SPEF)
}

# List the pins that break a slew or capacitance limit
# The report goes to a file, because the command prints and returns nothing.
# The worst pin of each kind is reported first, so that an empty list means
# that the report ran.
proc violating_pins {} {
  set file $::out/limits.rpt
  report_check_types -max_slew -max_capacitance -max_count 1 > $file.worst
  set stream [open $file.worst]
  set worst [read $stream]
  close $stream
  if {![string match "*max slew*" $worst] || ![string match "*max capacitance*" $worst]} {
    fail "the limit report of the worst pins has no slew or capacitance section"
  }
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin +Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      fail "unparsed line in the limit report: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc hold_line {} {
  set text ""
  foreach corner $::corners {
    append text [format " %s hold %.1f setup %.1f;" $corner \
      [sta::worst_slack -corner $corner -min] [sta::worst_slack -corner $corner -max]]
  }
  return $text
}

set before [hold_line]
set pins [violating_pins]
progress "[llength $pins] pins break a slew or capacitance limit; slack:$before"

# Swap each violating net's driver to SLVT
set swaps {}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "the limit report names $name, which is no pin"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "net [get_full_name $net] of $name has no single driving cell pin"
  }
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  if {[dict exists $swaps $cell_name]} continue
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]} {
    fail "$cell_name ($master) drives [get_full_name $net] past its limit and has no SLVT flavour to take"
  }
  set inst [$block findInst $cell_name]
  set new_master [[ord::get_db] findMaster $faster]
  if {$new_master eq "NULL" || [$new_master getWidth] != [[$inst getMaster] getWidth]} {
    fail "$faster is missing or has another footprint than $master"
  }
  replace_cell $cell [lindex [get_lib_cells */$faster] 0]
  dict set swaps $cell_name [list $master $faster [get_full_name $net]]
}

# Check the result
set after [hold_line]
set left [violating_pins]
set stream [open $out/swaps.txt w]
puts $stream "# instance from to net"
dict for {name entry} $swaps {
  puts $stream "$name [join $entry { }]"
}
close $stream
progress "[dict size $swaps] drivers swapped to SLVT (swaps.txt); slack:$after"
if {[llength $left]} {
  fail "[llength $left] pins still break a slew or capacitance limit: [lrange $left 0 4]"
}
foreach corner $corners {
  if {[sta::worst_slack -corner $corner -min] < 0} {
    fail "hold at $corner is [format %.1f [sta::worst_slack -corner $corner -min]] ps after the swaps"
  }
}

# Write the database and the views for the stream and sign-off
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
progress "wrote $out/6_final.odb"
puts "ECO KIT SWAP DONE"
