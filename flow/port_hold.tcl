# Input-port hold behind a clock gate, with sign-off's reading of the fast
# corner (sourced by flow/eco_hold.tcl)
#
# On attempts B, D and E the flow's fast corner and sign-off's FF agree on
# the clock buffers within about 2 ps a stage, but not on every clock gate's
# stage. On E the gate ahead of u_turbo_encoder.writer.y0_low[121],
# writer.gate_low01.icg_clone9, takes 11.8 ps in the flow (its Liberty
# table at that slew and load) and 28.7 ps in sign-off's FF, while the gate
# ahead of sign-off's reference register, packer.storage[11].gate.icg, takes
# 11.0 ps there; the mean register arrival at FF reads 151.3 ps in the flow
# and 162.8 ps in sign-off (D), where at SS the two agree within 0.3 ps
# (runs/clock-tree-1.1.rst). Why sign-off reads some gates slower is not
# traced here. A port's hold budget counts from the reference register, so
# a port path into a register behind such a gate loses the difference: the
# worst, scan_in[7] into y0_low[121]/SI, read +7.5 ps in the flow and -4.9
# ps in sign-off on B (12.4 ps apart), and +4.8 ps against -5.3 ps on E
# (10.1 ps apart). Port paths into the other gated registers read better in
# sign-off than in the flow (dec_data[25]: +2.4 ps in the flow, over 10 ps
# in sign-off on E).
#
# So an input port's hold path into a register whose clock pin a clock gate
# drives must reach the margin plus the port margin below at the flow's fast
# corner. leda::mend_port_hold puts hold buffers ahead of each such endpoint
# (below). The port margin was the larger gap, B's 12.4 ps, rounded up to
# 15 ps. The gap is now traced (runs/ff-gate-trace.rst): the stage read the
# SPEF once in its two-corner session, so its fast corner took no extracted
# wire on most nets, 15 ps of wire into that gate's CLK among them. With the
# SPEF read for each corner (flow/eco_hold.tcl), every gate's stage at FF
# equals sign-off's and every gated port end reads 0.07 ps below it, so the
# port margin is 0 and the stage's own margin (LEDA_ECO_BUFFER_MARGIN, 3 ps)
# covers what the session cannot see: the nets split by its new buffers,
# which have no parasitics until the route that follows.
namespace eval leda {}
set ::leda::port_hold_margin 0.0
set ::leda::port_hold_count 0

# The database instance that owns a timing pin
proc leda::pin_inst {pin} {
  set cell [get_cells -of_objects $pin]
  if {[llength $cell] != 1} {
    error "leda: [get_full_name $pin] belongs to no single instance"
  }
  return [sta::sta_to_db_inst $cell]
}

# Whether a clock gate drives the CLK pin of the register that owns pin
proc leda::gated_capture {pin} {
  set clock [[leda::pin_inst $pin] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$clock getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Input-port hold ends under the margin plus the port margin at the fast
# scene, into gated registers: {pin name slack}, pin the timing pin
proc leda::port_hold_misses {margin scene} {
  set need [expr {$margin + $::leda::port_hold_margin}]
  set ends [find_timing_paths -from [all_inputs] -path_delay min -scenes $scene \
    -slack_max $need -group_path_count 100000 -endpoint_path_count 1]
  set misses {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    if {![leda::gated_capture $pin]} continue
    lappend misses [list $pin [get_full_name $pin] [get_property $end slack]]
  }
  return $misses
}

# Hold buffers ahead of each miss, as many as its shortfall needs at the
# buffer's least delay; returns the number of buffers.
#
# A buffer splits the endpoint's net, and in this session the split nets
# have no extracted parasitics, so a path's slack after the edit is not
# read here: on attempt E the first buffer took scan_in[7] from +4.8 to
# -9.8 ps in the session, with the port's wire gone from the path. The count
# comes from the slack before the edit instead. BUFx2_ASAP7_75t_L's smallest
# delay in the FF Liberty is 10.97 ps (5 ps input edge, 1.44 fF), 10.4 ps
# with the early derate of 0.95, so each buffer adds at least that; the
# buffer sits at the endpoint, so the port's wire stays ahead of it. At SS
# the same buffer takes at most 39.8 ps up to a 40 ps edge and 5.76 fF, 41.8
# ps with the late derate; an endpoint whose setup slack cannot take 45 ps a
# buffer above the setup margin gets fewer, and the log says so.
set ::leda::port_hold_fast_ps 10.4
set ::leda::port_hold_slow_ps 45.0

proc leda::mend_port_hold {margin setup_margin scene cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set need [expr {$margin + $::leda::port_hold_margin}]
  set misses [leda::port_hold_misses $margin $scene]
  puts "leda: port hold: [llength $misses] gated input-port ends under $need ps at $scene"
  set added 0
  set short 0
  foreach miss $misses {
    lassign $miss pin pin_name slack
    set count [expr {int(ceil(($need - $slack) / $::leda::port_hold_fast_ps))}]
    set setup ""
    foreach other [sta::scenes] {
      set other [expr {[llength [info commands $other]] ? [$other name] : $other}]
      foreach end [find_timing_paths -to $pin -path_delay max -scenes $other] {
        set value [get_property $end slack]
        if {$setup eq "" || $value < $setup} {
          set setup $value
        }
      }
    }
    if {$setup eq ""} {
      error "leda: $pin_name has no setup path"
    }
    set room [expr {int(floor(($setup - $setup_margin) / $::leda::port_hold_slow_ps))}]
    set note ""
    if {$count > $room} {
      set note " (setup slack $setup ps takes only [expr {max($room, 0)}]; WARNING: short of the port margin)"
      set count [expr {max($room, 0)}]
      incr short
    }
    puts [format "leda:   %s %.1f ps: %d buffers%s" $pin_name $slack $count $note]
    lassign [[leda::pin_inst $pin] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name leda_port_hold_[incr ::leda::port_hold_count]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
  puts "leda: port hold: $added buffers, $short endpoints short of the port margin for setup"
  return $added
}
