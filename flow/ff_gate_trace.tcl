# Clock-gate stage at the fast corner
#
# One session of three, by FF_TRACE_SIDE: "flow" loads the corners as the
# routed hold stage does (flow/eco_hold.tcl), both in one session with one
# read_spef; "proposed" reads the SPEF once for each corner instead; and
# "signoff" reads the Liberty files, database and SPEF that sign-off's FF
# session names in its sta.tcl, one corner alone. The flow's sides run under
# the ORFS run target, which sets the corners' Liberty lists.

set started [clock seconds]

proc progress {text} {
  puts [format "ff_gate_trace: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc fail {text} {
  puts "FF GATE TRACE FAIL: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what $path does not exist or is not readable"
  }
}

# Read the settings
set side [setting FF_TRACE_SIDE]
if {$side ni {flow proposed signoff}} {
  fail "FF_TRACE_SIDE must be flow, proposed or signoff, not '$side'"
}
set sdc [setting FF_TRACE_SDC]
set out [setting FF_TRACE_OUT]
require_file $sdc "constraints"
set threads [expr {[info exists ::env(FF_TRACE_THREADS)] ? $::env(FF_TRACE_THREADS) : 4}]
set_thread_count $threads
file mkdir [file dirname $out]

# Find a Liberty file's library name in its header
proc library_name {path} {
  set stream [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      break
    }
  }
  close $stream
  if {$name eq ""} {
    fail "no library header in $path"
  }
  return $name
}

# List the fast corner's Liberty files in the order read
if {$side eq "signoff"} {
  set sta_tcl [setting FF_TRACE_SIGNOFF_STA]
  require_file $sta_tcl "sign-off's FF session script"
  set stream [open $sta_tcl r]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> listed]} {
    fail "$sta_tcl names no Liberty list (set ::so::libs)"
  }
  set fast_files [lmap word $listed { string trim $word \" }]
  if {[llength $fast_files] == 0} {
    fail "$sta_tcl lists no Liberty file"
  }
  if {![regexp -line {^set ::so::spef "(.*)"$} $text -> spef_named]} {
    fail "$sta_tcl names no parasitics (set ::so::spef)"
  }
  if {![regexp -line {^set ::so::odb "(.*)"$} $text -> odb_named]} {
    fail "$sta_tcl names no database (set ::so::odb)"
  }
  set spef [expr {[info exists ::env(FF_TRACE_SPEF)] && $::env(FF_TRACE_SPEF) ne "" ? $::env(FF_TRACE_SPEF) : $spef_named}]
  set odb [expr {[info exists ::env(FF_TRACE_ODB)] && $::env(FF_TRACE_ODB) ne "" ? $::env(FF_TRACE_ODB) : $odb_named}]
} else {
  foreach name {CORNERS SCRIPTS_DIR PLATFORM_DIR} {
    setting $name
  }
  if {"fast" ni $::env(CORNERS)} {
    fail "the flow's CORNERS ($::env(CORNERS)) hold no fast corner"
  }
  set fast_files [setting FAST_LIB_FILES]
  set spef [setting FF_TRACE_SPEF]
  set odb [setting FF_TRACE_ODB]
}
require_file $odb "database"
foreach file $fast_files {
  require_file $file "Liberty file"
}
require_file $spef "parasitics"
set library_file {}
foreach file $fast_files {
  dict set library_file [library_name $file] $file
}

# Read the Liberty files
progress "$side: reading Liberty"
if {$side eq "signoff"} {
  suppress_message STA 1212
  foreach file $fast_files {
    read_liberty $file
  }
} else {
  # The routed hold stage reads them through ORFS's own scripts
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

# Read the database, the parasitics and the constraints
# The routed hold stage reads its SPEF once, with no corner named, before
# the SDC; the proposed side reads it once for each corner.
progress "$side: reading $odb"
read_db $odb
progress "$side: reading $spef"
if {$side eq "proposed"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc
if {$side ne "signoff"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# Time the fast scene
if {$side eq "signoff"} {
  set scenes [sta::scenes]
  if {[llength $scenes] != 1} {
    fail "the sign-off session has [llength $scenes] scenes, not one"
  }
  set scene [lindex $scenes 0]
  set scene_option {}
} else {
  set scene fast
  set scene_option [list -corner $scene]
}
progress "$side: timing, scene $scene"
set worst_hold [sta::worst_slack {*}$scene_option -min]

# Find the latest rise arrival of a pin's clock at the scene (ps), or ""
proc arrival {pin} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $::scene} continue
      set value [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $value > $found} {
        set found $value
      }
    }
    $paths finish
  }
  return $found
}

# Read the CLK ^ -> GCLK ^ arc of the latest edge from the delay calculator
proc arc_terms {gate} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] {*}$::scene_option -max -digits 4
  set text [sta::redirect_string_end]
  set start [string first "CLK ^ -> GCLK ^" $text]
  if {$start < 0} {
    fail "no CLK ^ -> GCLK ^ arc in the delay report of $gate"
  }
  set text [string range $text $start end]
  # A net without parasitics at the scene has no pi model
  set terms {}
  set match [regexp -inline {Pi model C2=([-0-9.e]+) Rpi=([-0-9.e]+) C1=([-0-9.e]+), Ceff=([-0-9.e]+)} $text]
  dict set terms pi [expr {$match eq "" ? "none" : [lrange $match 1 end]}]
  foreach {key pattern} {
    slew {input_net_transition = ([-0-9.e]+)}
    load {total_output_net_capacitance = ([-0-9.e]+)}
    table {Table value = ([-0-9.e]+)}
    delay {Delay = ([-0-9.e]+)}
  } {
    set match [regexp -inline $pattern $text]
    if {$match eq ""} {
      fail "unparsed delay report of $gate: no '$key'"
    }
    dict set terms $key [lrange $match 1 end]
  }

  # Keep the table's index rows (slew) and columns (load) around the point
  set lines [split $text "\n"]
  set header [lsearch -regexp $lines {^\|\s+[0-9]}]
  if {$header < 0} {
    fail "unparsed delay report of $gate: no table header"
  }
  set columns [string trim [string range [lindex $lines $header] 1 end]]
  set rows {}
  foreach line [lrange $lines [expr {$header + 2}] [expr {$header + 3}]] {
    if {![regexp {^\s*([0-9.]+)\s*\|} $line -> row]} {
      fail "unparsed delay report of $gate: table row '$line'"
    }
    lappend rows $row
  }
  dict set terms columns $columns
  dict set terms rows $rows
  return $terms
}

# Find a cell's Liberty library at the scene: the first library of the
# corner's list that holds the cell, as the timer maps a corner's cells
proc scene_library {cell_name} {
  dict for {name file} $::library_file {
    set library [sta::find_liberty $name]
    if {$library ne "NULL" && $library ne "" && [$library find_liberty_cell $cell_name] ne "NULL"} {
      return [list $name $file]
    }
  }
  fail "no Liberty file of the fast corner holds $cell_name"
}

# Give a net's pin and wire capacitance at the scene (fF)
proc net_caps {net} {
  return [list [expr {[$net pin_capacitance $::scene max] * 1e15}] \
            [expr {[$net wire_capacitance $::scene max] * 1e15}]]
}

# Time every clock gate's stage
set gates {}
foreach inst [get_cells *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend gates [get_full_name $inst]
  }
}
if {[llength $gates] == 0} {
  fail "the database holds no clock gate"
}
progress "$side: [llength $gates] clock gates"
set stream [open $out w]
puts $stream "# Generated by flow/ff_gate_trace.tcl, side $side; do not edit"
puts $stream "side\t$side\tscene $scene\todb $odb\tspef $spef\tsdc $sdc"
puts $stream "worst_hold\t[format %.2f $worst_hold]"
foreach file $fast_files {
  puts $stream "liberty\t$file"
}

# Note the register that the SDC's port budgets count from here
if {![info exists ::core] || [lsearch $::core -reference_pin] < 0} {
  fail "the SDC set no reference register for clk (core)"
}
puts $stream "reference\tclk\t[get_full_name [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]]"
if {$side ne "signoff"} {
  puts $stream "slow_setup\t[format %.2f [sta::worst_slack -corner slow -max]]"
}
set done 0
foreach gate $gates {
  set clock_pin [get_pins $gate/CLK]
  set gated_pin [get_pins $gate/GCLK]
  set clock_net [get_nets -of_objects $clock_pin]
  set gated_net [get_nets -of_objects $gated_pin]
  set driver ""
  foreach pin [get_pins -of_objects $clock_net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    foreach port [get_ports -quiet -of_objects $clock_net] {
      set driver $port
    }
  }
  if {$driver eq ""} {
    fail "the CLK net of $gate has no driver"
  }
  set at_driver [arrival $driver]
  set at_clock [arrival $clock_pin]
  set at_gated [arrival $gated_pin]
  if {$at_driver eq "" || $at_clock eq "" || $at_gated eq ""} {
    # A gate whose clock is stopped by case analysis has no arrival
    puts $stream "unclocked\t$gate"
    continue
  }
  set cell [get_property [get_cells $gate] ref_name]
  lassign [scene_library $cell] library file
  set terms [arc_terms $gate]
  lassign [net_caps $clock_net] clock_pins clock_wire
  lassign [net_caps $gated_net] gated_pins gated_wire
  set loads [expr {[llength [get_pins -of_objects $gated_net]] - 1}]
  puts $stream [join [list gate $gate $cell $library $file [get_full_name $driver] \
    [format %.3f $at_driver] [format %.3f $at_clock] [format %.3f $at_gated] \
    [format %.3f $clock_pins] [format %.3f $clock_wire] \
    [format %.3f $gated_pins] [format %.3f $gated_wire] $loads \
    [dict get $terms slew] [dict get $terms load] [join [dict get $terms pi] " "] \
    [dict get $terms rows] [dict get $terms columns] \
    [dict get $terms table] [dict get $terms delay]] "\t"]
  incr done
}
if {$done == 0} {
  fail "no clock gate has a clock arrival at $scene"
}

# List the hold slack of input-port paths into gated registers
source [file join [file dirname [info script]] port_hold.tcl]
set ends [find_timing_paths -from [all_inputs] -path_delay min {*}[expr {$side eq "signoff" ? "" : "-scenes $scene"}] \
  -slack_max 60 -group_path_count 100000 -endpoint_path_count 1]
set ports 0
foreach end $ends {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} continue
  if {![leda::gated_capture $pin]} continue
  puts $stream [join [list port [get_full_name $pin] [get_full_name [get_property $end startpoint]] \
    [format %.3f [get_property $end slack]]] "\t"]
  incr ports
}
if {$ports == 0} {
  fail "no input-port path into a gated register within 60 ps of hold slack"
}

# Report one port path in full, clock paths expanded
if {[info exists ::env(FF_TRACE_END)] && $::env(FF_TRACE_END) ne ""} {
  set end_pin [get_pins -quiet $::env(FF_TRACE_END)]
  if {[llength $end_pin] != 1} {
    fail "FF_TRACE_END $::env(FF_TRACE_END) names no single pin"
  }
  report_checks -path_delay min -to $end_pin {*}$scene_option -format full_clock_expanded \
    -fields {slew cap} -digits 2 > [file rootname $out].path.txt
}

# Count the nets whose fast-corner wire differs from the slow corner's,
# both read from the same SPEF
if {$side ne "signoff"} {
  set differ 0
  set missing 0
  set nets 0
  foreach net [get_nets *] {
    incr nets
    set slow [$net wire_capacitance slow max]
    set fast [$net wire_capacitance fast max]
    if {abs($slow - $fast) > 1e-17} {
      incr differ
      if {$fast == 0.0 && $slow > 0.0} {
        incr missing
      }
    }
  }
  puts $stream "nets\t$nets\t$differ\t$missing"
}
close $stream
progress "$side: $done clock gates, $ports gated port ends, written to $out"
puts "FF GATE TRACE DONE $side"
