M3_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
M3_BUILD ?= $(M3_ROOT)/build/m3
# Read by release 1.0's configuration when it is included, to find the partitions' views.
PARTITION_VIEWS ?= $(M3_BUILD)

include $(M3_ROOT)/flow/svr_slice/config.mk

# SOURCES
# Release 1.0's RTL, with the package that flow/m3.mk generates at M = 3.
TOP_RTL := $(M3_BUILD)/rtl/svr_pkg.sv $(filter-out $(PROJECT_ROOT)/rtl/svr_pkg.sv,$(TOP_RTL))
# Release 1.0's constraints with stepping B's rules read after them, in one file
# that flow/m3.mk writes, so that synthesis, the tree hook, the views and the
# repair round all read the same rules.
export SDC_FILE = $(M3_BUILD)/constraints/svr_slice.sdc
