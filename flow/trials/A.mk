# Attempt A of the release 1.2 tree: gates at level 2, ICGx8DC only, every
# tree cell SLVT, levels 3 and the root at release 1.1's 40 and 25 fF
include $(dir $(lastword $(MAKEFILE_LIST)))../config_gated.mk
export LEDA_TREE_GATE_SMALL = 0
export LEDA_TREE_SPINE_STRICT = 0
export LEDA_TREE_LEAF_MASTER = BUFx12f_ASAP7_75t_SL
export LEDA_TREE_LEVEL_VT = SL SL SL SL
