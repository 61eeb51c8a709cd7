# Limits of the repairs after the clock tree
namespace eval leda {}
# The placement's repair keeps the platform's settings, so that the placed
# database stays the same; the tree and global-route stages call this before
# their repairs. LEDA_MAX_FANOUT bounds every signal net's loads, and
# LEDA_SLEW_MARGIN (percent) makes repair_design hold each slew that far
# under the Liberty limit, with both corners loaded. `stage` picks the stage's
# margins: LEDA_<STAGE>_SETUP_MARGIN and LEDA_<STAGE>_HOLD_MARGIN (ps) take
# the place of SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN where they are set.
proc leda::repair_limits {stage} {
  foreach name {LEDA_MAX_FANOUT LEDA_SLEW_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      error "leda: $name is not set to a number"
    }
  }
  set_max_fanout $::env(LEDA_MAX_FANOUT) [current_design]
  set ::env(SLEW_MARGIN) $::env(LEDA_SLEW_MARGIN)
  set stage [string toupper $stage]
  foreach {own orfs} {SETUP_MARGIN SETUP_SLACK_MARGIN HOLD_MARGIN HOLD_SLACK_MARGIN} {
    if {[info exists ::env(LEDA_${stage}_$own)]} {
      set ::env($orfs) $::env(LEDA_${stage}_$own)
    }
  }
  puts "leda: $stage repairs: fanout at most $::env(LEDA_MAX_FANOUT), slew margin $::env(SLEW_MARGIN)%,\
    setup margin $::env(SETUP_SLACK_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
}
