# Release 1.1's tree (flow/config_tree.mk), as the baseline of the trials
include $(dir $(lastword $(MAKEFILE_LIST)))../config_tree.mk
