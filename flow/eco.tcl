# ECO on the routed database: hold by threshold-voltage swaps
#
# Reads the routed and filled database and extracts it as the final report
# does (OpenRCX, the platform's rules; on the abcd block this gave sign-off's
# hold slack to the picosecond). Each path whose hold slack at either corner
# is under the margin (LEDA_ECO_HOLD_MARGIN, 3 ps unless set) gets one cell of
# its data path swapped from SLVT to LVT, the flavour of the rest of the
# logic, the one nearest the endpoint whose setup slack keeps
# LEDA_ECO_SETUP_KEEP (100 ps unless set). The flavours of a cell share one
# layout, so the wires stay as they are and the database needs no routing.
# RVT is not used: a trial with LVT to RVT swaps on the abcd block read -558 ps
# of setup at SS afterwards, as the kit's RVT views at FF and SS differ in
# their timing arcs (STA-1111 on loading).
# A path into an SRAM whose data path has no cell left to swap gets the
# macro's own clock taps swapped from LVT to SLVT instead
# (leda::speed_macro_taps): on the routed ijkl block the tap wire of
# grid_h0 came out 31 ps slower than on efgh, and its inputs missed hold at
# FF by up to 3.9 ps with every data cell already LVT.
# Rounds repeat until no path is under the margin or no swap is left.
# Writes the list of swaps; flow/eco_apply.tcl applies it and writes
# 5_route.odb, which the final report and the stream read.

source $::env(SCRIPTS_DIR)/load.tcl
namespace eval leda {}
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
set hold_margin [expr {[info exists ::env(LEDA_ECO_HOLD_MARGIN)] ? $::env(LEDA_ECO_HOLD_MARGIN) : 3.0}]
set setup_keep [expr {[info exists ::env(LEDA_ECO_SETUP_KEEP)] ? $::env(LEDA_ECO_SETUP_KEEP) : 100.0}]

# Routed parasitics; one set of RC rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
# Read for each corner, so that the fast corner takes the extracted wires
# too (runs/ff-gate-trace.rst)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Worst slack of each kind at each corner
proc leda::eco_slacks {} {
  set text ""
  foreach scene [sta::scenes] {
    # The scenes come as objects or as names, with the OpenSTA version
    set name [expr {[llength [info commands $scene]] ? [$scene name] : $scene}]
    append text [format " %s setup %.1f hold %.1f;" $name \
      [sta::worst_slack -corner $name -max] [sta::worst_slack -corner $name -min]]
  }
  return $text
}

# The flavour of a cell with suffix `to` in place of `from`, if the kit has
# it, or "" for a cell of another flavour
proc leda::flavour {master from to} {
  if {![string match *$from $master]} {
    return ""
  }
  set other [string range $master 0 end-[string length $from]]$to
  return [expr {[[ord::get_db] findMaster $other] ne "NULL" ? $other : ""}]
}

# Speed up an SRAM's own clock taps for a hold miss at its inputs
# A path into an SRAM whose data path has no cell left to swap is held by
# the macro's clock arriving late. flow/clock_macros.tcl gives each SRAM a
# tap buffer on the register tree and, where the macro stands far from it,
# a second buffer at the macro (clkbuf_macro_*); they drive that macro's
# clock pin and nothing else. Their LVT cells are swapped to the SLVT
# flavour of the same footprint, which brings that one macro's clock
# earlier without moving a wire. Returns the first cell swapped, or "".
proc leda::speed_macro_taps {endpoint touched_var cells_var} {
  upvar $touched_var touched
  upvar $cells_var cells
  set macro [get_cells -of_objects $endpoint]
  if {![string match fakeram* [get_property $macro ref_name]]} {
    return ""
  }
  set first ""
  set pin [get_pins -quiet [get_full_name $macro]/clk]
  while {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    # Only a tap that drives this one load, so no other clock pin moves
    if {![string match clkbuf_macro_* $name] || [llength [get_pins -of_objects $net]] != 2} break
    if {![dict exists $touched $name]} {
      set faster [leda::flavour [get_property $cell ref_name] _ASAP7_75t_L _ASAP7_75t_SL]
      if {$faster ne ""} {
        dict set touched $name $faster
        dict set cells $name $cell
        if {$first eq ""} {
          set first $name
        }
      }
    } elseif {$first eq ""} {
      set first $name
    }
    set pin [get_pins -quiet [get_full_name $cell]/A]
  }
  return $first
}

set before [leda::eco_slacks]
puts "leda: routed slack before the ECO:$before"
set swaps {}
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  # Take each path's driver pins first: a timing query can free the paths
  set paths {}
  foreach end $ends {
    set drivers {}
    set first 1
    foreach pin [[$end path] pins] {
      if {$first} {
        set first 0
        continue
      }
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    lappend paths [list $drivers [get_property $end endpoint]]
  }
  set path_count [llength $ends]
  unset ends
  set touched {}
  set cells {}
  set stuck 0
  foreach entry $paths {
    lassign $entry drivers endpoint
    set chosen ""
    foreach pin $drivers {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $touched $name]} {
        set chosen $name
        break
      }
      # Flops and clock gates keep their flavour
      if {[regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} continue
      set slower [leda::flavour [get_property $cell ref_name] _ASAP7_75t_SL _ASAP7_75t_L]
      if {$slower eq ""} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_keep} continue
      set chosen $name
      dict set touched $name $slower
      dict set cells $name $cell
      break
    }
    if {$chosen eq ""} {
      set chosen [leda::speed_macro_taps $endpoint touched cells]
    }
    if {$chosen eq ""} {
      incr stuck
    }
  }
  if {[dict size $touched] == 0} {
    puts "leda: round $round: $path_count paths under the margin, none with a cell left to swap"
    break
  }
  dict for {name slower} $touched {
    set inst [[ord::get_db_block] findInst $name]
    lappend swaps [list $name [[$inst getMaster] getName] $slower]
    replace_cell [dict get $cells $name] [lindex [get_lib_cells */$slower] 0]
  }
  puts "leda: round $round: $path_count paths under the margin, [dict size $touched] cells swapped, $stuck paths with none to swap"
}

# The swaps go to a list that flow/eco_apply.tcl applies to the database as
# the detailed router left it. This session's database is not written:
# extraction re-encodes the wires, and the efgh block written after it broke
# 33,591 V1 enclosures and about 7,000 corner spacings at sign-off, and lost
# ten wires in the stream, where the abcd block, written without it, passed.
set text ""
foreach swap $swaps {
  append text "[join $swap { }]\n"
}
set list [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
puts -nonewline $list $text
close $list
file copy -force $::env(RESULTS_DIR)/5_4_eco_swaps.txt $::env(REPORTS_DIR)/eco_swaps.rpt
puts "leda: [llength $swaps] cells to swap to another flavour (reports/eco_swaps.rpt)"
puts "leda: routed slack before the ECO:$before"
puts "leda: routed slack after the ECO: [leda::eco_slacks]"
