# Leda-SIC flow procedures

namespace eval leda {
  variable macro_row {
    {grid_y0   fakeram7_256x256 MY}
    {grid_h0   fakeram7_256x256 R0}
    {gap}
    {grid_y1   fakeram7_256x256 MY}
    {grid_h1   fakeram7_256x256 R0}
    {rm_buffer fakeram_256x128  MY}
    {cb_nat    fakeram7_256x32  R0}
  }
  variable stacked_below {cb_int fakeram7_256x32 R0 cb_nat}
}

proc leda::um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc leda::dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Find the placement site
proc leda::site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "leda: no site $::env(PLACE_SITE)"
}

# Find the one instance of a master whose name holds a word
proc leda::find_macro {master word} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${word}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "leda: expected one $master named *$word*, found [llength $found]"
  }
  return [lindex $found 0]
}

# Lay out the north macro row across the core
# The three channels and the middle gap share the width that the macros leave,
# so that each macro pair faces a channel of equal width. Returns a dict of
# name -> {inst x y orient} in DBU, plus gap -> {x_low x_high}.
proc leda::macro_row_layout {} {
  variable macro_row
  variable stacked_below
  set core [[ord::get_db_block] getCoreArea]
  set core_lx [$core xMin]
  set core_ux [$core xMax]
  set core_uy [$core yMax]

  set used 0
  foreach entry $macro_row {
    if {[llength $entry] == 1} continue
    lassign $entry name master orient
    set inst [leda::find_macro $master $name]
    dict set insts $name $inst
    incr used [[$inst getMaster] getWidth]
  }
  set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
  set free [expr {$core_ux - $core_lx - $used}]
  set channel [expr {($free / 4 / $pitch) * $pitch}]
  if {[leda::um $channel] < 12.0} {
    error "leda: the core leaves [leda::um $channel] um channels between the macros, below 12 um"
  }

  # The pair rm_buffer and cb_nat faces the last channel, and h1 abuts rm_buffer back to back
  set layout {}
  set x $core_lx
  foreach entry $macro_row {
    if {[llength $entry] == 1} {
      dict set layout gap [list $x [expr {$x + $channel}]]
      incr x $channel
      continue
    }
    lassign $entry name master orient
    if {$name in {grid_h0 grid_h1 cb_nat}} {
      incr x $channel
    }
    set inst [dict get $insts $name]
    set height [[$inst getMaster] getHeight]
    if {$name eq "cb_nat"} {
      set x [expr {$core_ux - [[$inst getMaster] getWidth]}]
    }
    dict set layout $name [list $inst $x [expr {$core_uy - $height}] $orient]
    incr x [[$inst getMaster] getWidth]
  }

  # The stacked macro stands four rows below the one above it. Abutted, the
  # wire to the upper macro's lowest pin on M4 broke the spacing rule against
  # the lower macro's edge.
  lassign $stacked_below name master orient above
  set inst [leda::find_macro $master $name]
  lassign [dict get $layout $above] above_inst above_x above_y
  set stack_gap [expr {4 * [[leda::site] getHeight]}]
  set y [expr {$above_y - $stack_gap - [[$inst getMaster] getHeight]}]
  dict set layout $name [list $inst $above_x $y $orient]
  return $layout
}

# Write a report file under the flow's reports folder
proc leda::report {name text} {
  set path $::env(REPORTS_DIR)/$name
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  puts "leda: wrote $path"
}
