PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = svr_bin_engine
export DESIGN_NICKNAME = svr_bin_engine

# SOURCES
PARTITION_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  svr_pkg.sv svr_rf_32x46.sv svr_rf_64x64.sv svr_icg.sv svr_ifft_pre.sv) \
  $(wildcard $(PROJECT_ROOT)/rtl/svr_fft*.sv $(PROJECT_ROOT)/rtl/svr_twiddle_*.sv) \
  $(wildcard $(PROJECT_ROOT)/rtl/svr_engine_*.sv) \
  $(PROJECT_ROOT)/rtl/svr_bin_engine.sv
export VERILOG_FILES = $(PARTITION_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/svr_bin_engine.sdc
# ORFS unsets SDC_FILE after synthesis, and the tree hook sources the file again
export PARTITION_SDC = $(SDC_FILE)

# LIBRARIES
# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
ARRAY_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ARRAY_VIEWS)
export CORNER = WC
# The arrays have a typical view only, so it stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ARRAY_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ARRAY_VIEWS)
# Read only by the partition views, one corner to a session.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ARRAY_VIEWS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# With the stock adder map the engine's worst path was 250 ps slower at synthesis.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Modules are mapped one by one, so that cell names keep their module's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Every flop keeps its RTL name, so that sign-off pairs it with the RTL.
export SYNTH_CANONICALIZE_TCL = $(COMMON_FLOW)/synth_arrays.tcl

# FLOORPLAN
# 168.912 x 107.46 um die with a one-row margin, derived in the plan (Floorplan):
# the third stage of the twiddle products needs 166.752 x 105.30 um of core at 50%.
export DIE_AREA ?= 0 0 168.912 107.46
export CORE_AREA ?= 1.08 1.08 167.832 106.38
export MACRO_PLACEMENT_TCL = $(COMMON_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(COMMON_FLOW)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl
export PDN_TCL = $(COMMON_FLOW)/pdn.tcl
# Rows stop 1.08 um beside an array and 0.54 um above and below it.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# PLACEMENT
# Cells may gather to 62% locally, which leaves the rest of the outline for the tree and hold repair.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/global_place_post.tcl
export SCAN_STITCH_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export POST_RESIZE_TCL = $(COMMON_FLOW)/supply_connect.tcl
# Setup is repaired after detailed placement, so that the tree starts from a repaired database.
# Placement, tree and global-route repair keep 15 ps for the detailed route,
# which cost 10 to 30 ps of setup in the first full pass.
export SETUP_SLACK_MARGIN = 15
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/detail_place_post.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/cts_post.tcl
# Timing is repaired in the tree hook, after the SDC is read again for the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/supply_connect.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/supply_connect.tcl
