# Leda-SIC clock-path slew limit of the designed clock tree (release 1.1)
#
# The specification (Clocks and test, Clock-path slew limit) limits the slew
# on every pin of both clock trees to 60 ps at every corner: sign-off allows
# 60 ps at a register clock pin at TT, and the tree's cells are 1.27 to 1.48
# times slower at SS, where the tree is built to it. The designed tree's
# checks (scripts/clock_report.tcl) read this file after each mode's
# constraints; it joins both mode files when the designed tree becomes the
# default.
set_max_transition 60 -clock_path [get_clocks {clk cfg_clk}]
