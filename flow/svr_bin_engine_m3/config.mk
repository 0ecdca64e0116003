M3_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
M3_BUILD ?= $(M3_ROOT)/build/m3

include $(M3_ROOT)/flow/svr_bin_engine/config.mk

# SOURCES
# Release 1.0's RTL, with the package that flow/m3.mk generates at M = 3.
PARTITION_RTL := $(M3_BUILD)/rtl/svr_pkg.sv $(filter-out $(PROJECT_ROOT)/rtl/svr_pkg.sv,$(PARTITION_RTL))
# Release 1.0's constraints with stepping B's rules read after them, in one file
# that flow/m3.mk writes, so that synthesis, the tree hook, the views and the
# repair round all read the same rules.
export SDC_FILE = $(M3_BUILD)/constraints/svr_bin_engine.sdc

# FLOORPLAN
# 173.556 x 109.08 um die with a one-row margin, derived in the plan
# (Derivative at M = 3, Partition shapes and outline): the engine's floorplan
# area at M = 3 over 50%, six rows taller than release 1.0's.
export DIE_AREA = 0 0 173.556 109.08
export CORE_AREA = 1.08 1.08 172.476 108.0
