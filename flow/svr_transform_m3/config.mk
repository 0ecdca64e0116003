M3_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
M3_BUILD ?= $(M3_ROOT)/build/m3

include $(M3_ROOT)/flow/svr_transform/config.mk

# SOURCES
# Release 1.0's RTL, with the package that flow/m3.mk generates at M = 3.
PARTITION_RTL := $(M3_BUILD)/rtl/svr_pkg.sv $(filter-out $(PROJECT_ROOT)/rtl/svr_pkg.sv,$(PARTITION_RTL))
# Release 1.0's constraints with stepping B's rules read after them, in one file
# that flow/m3.mk writes, so that synthesis, the tree hook, the views and the
# repair round all read the same rules.
export SDC_FILE = $(M3_BUILD)/constraints/svr_transform.sdc

# FLOORPLAN
# 88.344 x 229.50 um die with a one-row margin, derived in the plan
# (Derivative at M = 3, Partition shapes and outline): as tall as both engine
# rows and the spine less a row, as in release 1.0, and its area over 52%.
export DIE_AREA = 0 0 88.344 229.50
export CORE_AREA = 1.08 1.08 87.264 228.42
