# Keep-outs on V1 around the V1 cuts inside clock-gate pins
#
# The clock gates' CLK and GCLK pins hold V1 cuts under an M2 strap of their
# own. The router does not know the kit's corner-to-corner rule between two
# V1 cuts (23 nm, V1.S.2), and on the routed block of the mended discard
# path it dropped four VIA12s onto the M1 of a gate's CLK pin 18 to 21 nm
# diagonally from the pin's own cuts (runs/release-1.1.1.rst); sign-off's DRC
# found two of them. A keep-out on V1 over each such cut, grown by the rule's
# spacing, sends the router onto the pin's M2 strap there. The keep-outs are
# taken off again once the route is done, so that no database or stream
# carries them.

namespace eval leda {}

# Cut boxes of a master's pins on one layer, as {x0 y0 x1 y1} in the
# master's own frame
proc leda::master_cuts {master layer_name} {
  set cuts {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $cuts
}

# Place the keep-outs over the pin cuts of every instance whose master
# matches pattern, grown by spacing (um); returns the keep-outs made
proc leda::pin_cut_keepouts {block pattern spacing} {
  set layer [[ord::get_db_tech] findLayer V1]
  if {$layer eq "NULL"} {
    error "leda: the kit has no layer V1"
  }
  set grow [expr {round($spacing * [$block getDbUnitsPerMicron])}]
  set made {}
  set cuts_of {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match $pattern $name]} continue
    if {![dict exists $cuts_of $name]} {
      dict set cuts_of $name [leda::master_cuts $master V1]
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach cut [dict get $cuts_of $name] {
      lassign $cut x0 y0 x1 y1
      # The instance's box is its placed outline; mirror the cut into it
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {error "leda: [$inst getName] has orientation $orient"}
      }
      lappend made [odb::dbObstruction_create $block $layer \
        [expr {$x + $x0 - $grow}] [expr {$y + $y0 - $grow}] \
        [expr {$x + $x1 + $grow}] [expr {$y + $y1 + $grow}]]
    }
  }
  puts "leda: [llength $made] V1 keep-outs over the pin cuts of [dict size $cuts_of] masters matching $pattern"
  return $made
}

proc leda::remove_keepouts {keepouts} {
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "leda: [llength $keepouts] V1 keep-outs taken off"
}
