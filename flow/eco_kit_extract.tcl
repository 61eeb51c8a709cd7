# Kit-update ECO: extraction and timing
#
# Extracts a routed database with the given rules, writes the SPEF and times
# it in one mode at SS, TT and FF with the given Liberty. With ECO_KIT_RULES
# empty it reads the SPEF already written. This session never writes a
# database, because extraction re-encodes the wires.

set started [clock seconds]

proc progress {text} {
  puts [format "eco_kit_extract: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc fail {text} {
  puts "ECO KIT EXTRACT FAIL: $text"
  exit 1
}

proc require_file {path what} {
  if {![file isfile $path]} {
    fail "$what $path does not exist"
  }
}

foreach name {ECO_KIT_ODB ECO_KIT_LIBERTY ECO_KIT_SPEF ECO_KIT_REPORT ECO_KIT_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set odb $::env(ECO_KIT_ODB)
set rules [expr {[info exists ::env(ECO_KIT_RULES)] ? $::env(ECO_KIT_RULES) : ""}]
set liberty $::env(ECO_KIT_LIBERTY)
set spef $::env(ECO_KIT_SPEF)
set report $::env(ECO_KIT_REPORT)
set mode $::env(ECO_KIT_MODE)
set corners {SS TT FF}
require_file $odb "database"
require_file $project/constraints/leda_sic_$mode.sdc "constraints"
if {$rules ne ""} {
  require_file $rules "extraction rules"
}

# Collect the Liberty of each corner, macros by their typical view
set groups {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz}
set macros {fakeram7_256x256 fakeram_256x128 fakeram7_256x32}
foreach corner $corners {
  set files($corner) {}
  foreach vt {LVT SLVT RVT} {
    foreach group $groups {
      set path $liberty/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
      require_file $path "Liberty"
      lappend files($corner) $path
    }
  }
  foreach macro $macros {
    require_file $platform/lib/NLDM/$macro.lib "macro Liberty"
    lappend files($corner) $platform/lib/NLDM/$macro.lib
  }
}

# Extract the routed wires
progress "reading $odb"
read_db $odb
set block [ord::get_db_block]
if {$rules ne ""} {
  progress "extracting with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  progress "wrote $spef"
}
require_file $spef "SPEF"

# Read the Liberty of every corner
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach path $files($corner) {
    read_liberty -corner $corner $path
  }
}

# Check that every cell with signal pins has a timing view
set unlinked {}
set checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $checked $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    dict set checked $name [expr {$signals && [get_lib_cells -quiet */$name] eq ""}]
  }
  if {[dict get $checked $name]} {
    dict incr unlinked $name
  }
}
if {[dict size $unlinked]} {
  fail "cells without a timing view in $liberty: $unlinked"
}

# Time the mode with the parasitics read back at every corner
set ::clock_tree_built 1
read_sdc $project/constraints/leda_sic_$mode.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
foreach corner $corners {
  progress "reading $spef for $corner"
  read_spef -corner $corner $spef
}
set stream [open $report w]
puts $stream "Database:   $odb"
puts $stream "SPEF:       $spef [expr {$rules ne "" ? "(extracted with $rules)" : ""}]"
puts $stream "Liberty:    $liberty"
puts $stream "Mode:       $mode, propagated clocks, the SPEF read for each corner"
puts $stream "Worst slack in ps, and endpoints below 0"
puts $stream [format "%-6s %-3s %10s %10s %8s %8s" mode corner setup hold "setup<0" "hold<0"]
foreach corner $corners {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set setup_fails [llength [find_timing_paths -scenes $corner -path_delay max -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set hold_fails [llength [find_timing_paths -scenes $corner -path_delay min -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set line [format "%-6s %-3s %10.1f %10.1f %8d %8d" $mode $corner $setup $hold $setup_fails $hold_fails]
  puts $stream $line
  progress $line
}
close $stream

# Write the worst paths of each corner
foreach corner $corners {
  foreach {kind delay} {hold min setup max} {
    set stream [open $report a]
    puts $stream "\n## $mode $corner worst $kind paths"
    close $stream
    report_checks -scenes $corner -path_delay $delay -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}

# Slew, capacitance and fanout against Liberty and the SDC
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
progress "electrical violators written to $report.electrical"
puts "ECO KIT EXTRACT DONE"
