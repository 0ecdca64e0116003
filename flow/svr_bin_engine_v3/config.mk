V3_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
V3_BUILD ?= $(V3_ROOT)/build/v3

include $(V3_ROOT)/flow/svr_bin_engine_m3/config.mk
include $(V3_ROOT)/flow/v3/sources.mk

# SOURCES
# Release 2.0's sources with the units of rtl_v3/ in place of their namesakes.
PARTITION_RTL := $(call v3_sources,$(PARTITION_RTL))
# Release 2.0's rules, from the combined file that flow/v3.mk writes.
export SDC_FILE = $(V3_BUILD)/constraints/svr_bin_engine.sdc

# FLOORPLAN
# 163.566 x 101.25 um die with a one-row margin, derived in the run record
# Release 3.0: floorplan and first routed trial of the partitions (Shapes):
# the engine's floorplan area over 50%, 29 rows lower than release 2.0's.
export DIE_AREA = 0 0 163.566 101.25
export CORE_AREA = 1.08 1.08 162.486 100.17
