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

# FLOORPLAN
# 464.40 x 232.20 um, twice as wide as tall, derived as release 1.0's outline
# from the derivative's partitions (plan, Derivative at M = 3). The floorplan
# script keeps release 1.0's channels (9.45 um columns, 11.61 um spine), and
# the strips get 5.022 um.
export DIE_AREA = 0 0 464.40 232.20
export CORE_AREA = 1.08 1.08 463.32 231.12

# SCAN STITCH
# Release 1.0's stitch with each chain's order shortened by 2-opt, so that no
# step crosses the die (flow/m3/slice_scan_stitch.tcl).
export POST_GLOBAL_PLACE_TCL = $(M3_ROOT)/flow/m3/slice_scan_stitch.tcl
