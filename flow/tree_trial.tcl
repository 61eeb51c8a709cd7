# Tree-stage trial of a clock tree's settings
#
# Builds the designed clk tree on the placed database and balances it, as the
# tree stage does (flow/tree_cts.tcl, then flow/tree_post.tcl up to its
# timing repair), and writes the database without repair, so that an
# attempt's structure, insertion, skew and clock-path edges can be judged,
# and its clock power estimated (flow/clock_power.tcl), in minutes instead
# of the stage's half hour. The settings come from the DESIGN_CONFIG of the
# run (flow/trials/<name>.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_thread_count $::env(NUM_CORES)
set here [file dirname [file normalize [info script]]]
source [file join $here tree_cts.tcl]

# The tree stage's own steps, up to the timing that follows the tree
set file [open [file join $here tree_post.tcl]]
set text [read $file]
close $file
set cut [string first "# Time the tree" $text]
if {$cut < 0} {
  error "leda: flow/tree_post.tcl has no line '# Time the tree'"
}
info script [file join $here tree_post.tcl]
eval [string range $text 0 [expr {$cut - 1}]]

# Clock cells by master
set counts {}
foreach inst $::leda::tree_cells {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts "trial: cell $master $count"
}

# Worst edge at the tree cells' inputs and at the register clock pins (SS,
# the tree stage's wire model), against the 60 ps clock-path limit
set worst 0.0
set worst_pin ""
set over 0
foreach inst $::leda::tree_cells {
  set pin [leda::tree_pin [leda::tree_input $inst]]
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "trial: worst tree input edge %.1f ps at %s, %d tree inputs over 60 ps" $worst $worst_pin $over]
set worst 0.0
set over 0
foreach leaf $::leda::tree_leaves {
  foreach iterm [lindex $leaf 3] {
    set slew [get_property [leda::tree_pin $iterm] slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
  }
}
puts [format "trial: worst register clock edge %.1f ps at %s, %d over 60 ps" $worst $worst_pin $over]
write_db $::env(LEDA_TRIAL_ODB)
puts "trial: wrote $::env(LEDA_TRIAL_ODB)"
