# Attempt B of the release 1.2 tree: the settings of flow/config_gated.mk
# (gates on light loads ICGx5, the spine's edge rule, leaves and level 1 LVT)
include $(dir $(lastword $(MAKEFILE_LIST)))../config_gated.mk
