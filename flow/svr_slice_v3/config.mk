V3_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
V3_BUILD ?= $(V3_ROOT)/build/v3
# Read by release 2.0's configuration when it is included, to find the partitions' views.
PARTITION_VIEWS ?= $(V3_BUILD)

include $(V3_ROOT)/flow/svr_slice_m3/config.mk
include $(V3_ROOT)/flow/v3/sources.mk

# SOURCES
# Release 2.0's sources with the units of rtl_v3/ in place of their namesakes.
TOP_RTL := $(call v3_sources,$(TOP_RTL))
# Release 2.0's rules, from the combined file that flow/v3.mk writes.
export SDC_FILE = $(V3_BUILD)/constraints/svr_slice.sdc
