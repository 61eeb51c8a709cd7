# After global routing: hold once more on the stage's final parasitics
#
# The stage's repair reaches its hold margin on the parasitics that it
# estimates as it goes. The detailed placement and the incremental global
# route after it move cells and wires, clock nets among them: on the ijkl
# block the stage's repair ended at +20.0 ps and the written database read
# +10.7 ps at FF on dec_data[42] to u_sequencer.cb_beat_data[42], which the
# routed wires then took to -0.9 ps at sign-off (runs/closure.rst). This
# pass times the stage's final parasitics, repairs hold again where an
# endpoint is under the margin, legalizes, routes the changed nets and writes
# the guides again, so that the database that detailed routing reads holds
# the margin. It repeats until no endpoint is under the margin, three
# rounds at most, and says how many are left.

namespace eval leda {}

# Endpoints under the hold margin at either corner, and the worst hold slack
proc leda::hold_under {margin} {
  set ends [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set count [llength $ends]
  set names {}
  foreach end [lrange $ends 0 4] {
    lappend names [format "%s %.1f" [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
  return [list $count [sta::worst_slack -min] $names]
}

proc leda::hold_after_grt {} {
  foreach name {HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      error "leda: $name is not set to a number"
    }
  }
  set margin $::env(HOLD_SLACK_MARGIN)
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set_cmd_units -time ps
  estimate_parasitics -global_routing
  for {set round 1} {1} {incr round} {
    lassign [leda::hold_under $margin] count worst names
    puts [format "leda: hold after global routing, round %d: %d endpoints under %s ps, worst %.1f ps" \
      $round $count $margin $worst]
    foreach line $names {
      puts "leda:   $line"
    }
    if {$count == 0 || $round > 3} {
      break
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
    estimate_parasitics -global_routing
  }
  # The stage wrote the guides before this hook
  write_guides $::env(RESULTS_DIR)/route.guide
  if {$count > 0} {
    puts "leda: $count endpoints left under the hold margin after global routing"
  }
}

leda::hold_after_grt
