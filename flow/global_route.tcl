# Before global routing: the limits of the repairs that follow it
#
# The global-route stage repairs slew, fanout, setup and hold with the global
# route's parasitics. Its margins (flow/config.mk) come from the routed efgh
# block, whose slack and slew moved from this estimate to the routed
# parasitics as runs/closure.rst records.

source [file join [file dirname [info script]] repair_limits.tcl]
leda::repair_limits grt
