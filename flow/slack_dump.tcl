# Dump every endpoint's slack and every driver's slew ratio for one stage
#
# LEDA_DUMP_ODB   database to read (in RESULTS_DIR)
# LEDA_DUMP_SDC   constraints to read with it (in RESULTS_DIR)
# LEDA_DUMP_SPEF  routed parasitics to read; without it the global route's
#                 estimate is used, as the global-route repair sees it
# LEDA_DUMP_OUT   output file: one line per endpoint and check,
#                 "end <pin> <corner> <min|max> <slack ps>", and one per
#                 driver pin whose slew reaches 70% of its limit,
#                 "slew <pin> <corner> <slew ps> <limit ps> <fanout>"
# scripts/slack_delta.py compares two dumps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEDA_DUMP_ODB) $::env(LEDA_DUMP_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
if {[info exists ::env(LEDA_DUMP_SPEF)] && $::env(LEDA_DUMP_SPEF) ne ""} {
  read_spef $::env(LEDA_DUMP_SPEF)
} else {
  if {![grt::have_routes]} {
    error "leda: $::env(LEDA_DUMP_ODB) holds no global route"
  }
  estimate_parasitics -global_routing
}

set out [open $::env(LEDA_DUMP_OUT) w]
set count 0
foreach corner {slow fast} {
  foreach kind {min max} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -slack_max 150 \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set slack [get_property $path slack]
      puts $out [format "end %s %s %s %.2f" \
        [get_full_name [get_property $path endpoint]] $corner $kind $slack]
      incr count
    }
  }
}
if {$count == 0} {
  error "leda: no endpoint within 150 ps"
}

# Worst slew on each net of 16 loads or more, over both corners
set nets 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK"} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[$iterm isInputSignal]} {
      lappend loads $name
    }
  }
  if {[llength $loads] < 16 || $driver eq ""} continue
  set worst 0.0
  foreach load $loads {
    set slew [get_property [get_pins $load] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  puts $out [format "slew %s %s %d %.2f" [$net getName] $driver [llength $loads] $worst]
  incr nets
}
close $out
puts "leda: $count endpoint lines, $nets nets of 16 loads or more"
