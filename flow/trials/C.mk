# Attempt C of the release 1.2 tree: attempt B, and a gate whose nodes make
# one group at level 1 stands at level 1, so that its node joins the free
# registers' nodes at level 2 and fewer nodes reach level 3
include $(dir $(lastword $(MAKEFILE_LIST)))../config_gated.mk
export LEDA_TREE_GATE_EARLY = 1
