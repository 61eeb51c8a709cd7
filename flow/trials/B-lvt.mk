# Attempt B with level 3 and the root LVT as well
include $(dir $(lastword $(MAKEFILE_LIST)))../config_gated.mk
export LEDA_TREE_LEVEL_VT = L SL L L
