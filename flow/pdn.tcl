# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump lattice
# The chip's bumps sit at a 50 um pitch for each rail, VSS at the centres of
# the VDD squares. The lattice puts the die centre midway between a VDD and a
# VSS bump, so that both rails get the same number of bump rows. The M8 and M9
# straps of each rail run at a seventh of 50 um, VSS half a pitch from VDD, so
# that every bump lands on a crossing of its own rail's straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {[leda::um [expr {([$die xMin] + [$die xMax]) / 2}]] - 12.5}]
set centre_y [expr {[leda::um [expr {([$die yMin] + [$die yMax]) / 2}]] - 12.5}]
# Round the pitch to an even number of DBU, so that VSS sits exactly half a
# pitch from VDD
set mesh_pitch [expr {2 * [leda::dbu [expr {50.0 / 14}]] / double([leda::dbu 1.0])}]
set mesh_width 1.9
# pdngen puts a strap's centre line at the offset from the core edge, and
# starts with the ground net unless told otherwise.
set offset_x [expr {fmod($centre_x - [leda::um [$core xMin]], $mesh_pitch)}]
set offset_y [expr {fmod($centre_y - [leda::um [$core yMin]], $mesh_pitch)}]

# Core grid
# The budget is 21 mV a rail. At TT the block draws about 135 mW (26 mW in the
# macros, the logic at one transition in ten cycles with every flop clocked),
# 190 mA, or 10 mA for each of the 20 bumps of a rail. Spreading that from a
# bump over its 50 um square dominates the drop. On M8 and M9 at 1.6 um every
# 10 um (2.2 ohm a square each way) it cost I R ln(25 / 1.6) / 2 pi, about 9 mV,
# and up to 24 mV at the die's edges. At 1.9 um every 7.14 um the mesh is 1.4
# ohm a square, and a 16 um pad touches three straps of its rail. The M7, M6
# and M5 straps, the M5 to M2 via stacks and the M1 and M2 rails add about 2 mV
# together at that current density. flow/ir.tcl measures the drop on the
# placed database: 14 mV (2%) at the worst corner before the clock tree, and
# more beside the clock gates, which drive their whole branch until the tree
# is built.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] \
  -pitch $mesh_pitch -offset $offset_x -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $offset_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than pdngen's default, which the DRC deck rejects
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# M5 straps cross each macro's M4 supply pins and join the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.400 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# List the feed points of the bumps
# A 16 um pad on each bump touches three M9 straps of its rail over 16 um, so
# each bump feeds each of them at its centre and 7 um either side, where the
# strap lies on the core.
set text ""
foreach supply {VDD VSS} parity {0 1} {
  set points {}
  for {set a -10} {$a <= 10} {incr a} {
    for {set b -10} {$b <= 10} {incr b} {
      if {($a % 2) != $parity || ($b % 2) != $parity} continue
      set x [expr {$centre_x + 25.0 * $a}]
      set y [expr {$centre_y + 25.0 * $b}]
      if {$x < [leda::um [$core xMin]] || $x > [leda::um [$core xMax]]} continue
      if {$y < [leda::um [$core yMin]] || $y > [leda::um [$core yMax]]} continue
      foreach dx [list -$mesh_pitch 0.0 $mesh_pitch] {
        foreach dy {-7.0 0.0 7.0} {
          # On the centre line of the rail's nearest M9 strap: the rounded
          # pitch leaves the lattice up to 30 nm off the straps at the edges
          set strap_base [expr {[leda::um [$core xMin]] + $offset_x + $parity * $mesh_pitch / 2}]
          set strap [expr {round(($x + $dx - $strap_base) / $mesh_pitch)}]
          set point_x [expr {$strap_base + $strap * $mesh_pitch}]
          set point_y [expr {$y + $dy}]
          if {$point_x < [leda::um [$core xMin]] || $point_x > [leda::um [$core xMax]]} continue
          if {$point_y < [leda::um [$core yMin]] || $point_y > [leda::um [$core yMax]]} continue
          lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
        }
      }
    }
  }
  append text "sources.$supply = \[[join $points {, }]\]\n"
}
puts $text
leda::report power_sources.toml $text
