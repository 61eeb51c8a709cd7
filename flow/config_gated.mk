# Leda-SIC settings for the clock tree with the gates above the leaves
# (release 1.2 candidate)

include $(dir $(lastword $(MAKEFILE_LIST)))config_tree.mk

# Clock gates at level 2: each gate and its clones drive a gated subtree of
# buffers (levels 1 and the leaves), so that only the gates, the levels
# above them and the free registers' tree toggle every cycle (doc/plan.rst,
# Clocks and test, Release 1.2 tree)
export LEDA_TREE_GATE_LEVEL = 2
# Grouping one gate's nodes only up to level 2 leaves more nodes at level 3,
# so levels 3 and the root take more loads each
export LEDA_TREE_LEVELS = 5 60 5 120 8 200 16 400
# A gate's estimated load is held to the leaf rule's 30 fF, since ICGx8DC's
# output edge grows quickly above it
export LEDA_TREE_NET_CAP = 40 30 40 25
