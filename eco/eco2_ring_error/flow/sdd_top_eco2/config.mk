# The top after ECO 2: the released top's settings, under a name of its own
# for its results folder (the GDS merge is the only flow step that it runs)

include $(dir $(lastword $(MAKEFILE_LIST)))../sdd_top/config.mk

export DESIGN_NICKNAME = sdd_top_eco2
