PARTITIONS := svr_bin_engine svr_transform
PARTITION_BUILD ?= build
NUM_CORES ?= 4
PYTHON ?= python3

# The platform sets its own list, so this one must come from the command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells are placed by the scan swap and the RTL only.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

partition_work = $(abspath $(PARTITION_BUILD)/$(1))
partition_results = $(call partition_work,$(1))/results/asap7/$(1)/base
partition_orfs = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(call partition_work,$(1)) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  NUM_CORES=$(NUM_CORES)

VIEW_CORNERS = slow typical fast
# The view's GDS names its via cells after the partition (scripts/gds_unique_vias.py).
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

IMAGE_STAGE ?= 3_place
IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_32x46.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
IMAGE_SIZE_svr_bin_engine = -rd image_width=1000 -rd image_height=600
IMAGE_SIZE_svr_transform = -rd image_width=700 -rd image_height=1000

# The floorplan check reads the detailed placement, or CHECK_STAGE=3_3_place_gp after global placement.
CHECK_STAGE ?= 3_place

FLOORPLAN_HOOKS = $(addprefix flow/common/, macro_place.tcl pin_place.tcl scan_swap.tcl tapcell.tcl pdn.tcl)
PLACE_HOOKS = flow/common/global_place_post.tcl flow/common/scan_stitch.tcl flow/common/report_placed.tcl
RESIZE_HOOKS = flow/common/supply_connect.tcl
DETAIL_PLACE_HOOKS = flow/common/detail_place_post.tcl flow/common/report_placed.tcl
CTS_HOOKS = $(addprefix flow/common/, cts_pre.tcl cts_post.tcl clock_root.tcl)
ROUTE_HOOKS = flow/common/supply_connect.tcl
REPAIR_HOOKS = $(addprefix flow/common/, route_repair.tcl route_reroute.tcl route_vt_swap.tcl route_snapshot.tcl)

# STAGE STAMPS
# Each stage's stamp hashes its inputs and the stamp of the stage before it.
# Before ORFS runs, a stage whose stamp differs is removed, and the results
# that are kept get new dates in flow order, because ORFS itself goes by dates.
# Synthesis takes the whole RTL folder, since the configurations pick their
# files by pattern, and the ORFS install with the kit.
ORFS_INSTALL = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util $(FLOW_HOME)/platforms/asap7
SYNTH_INPUTS = rtl $(ORFS_INSTALL) 'DONT_USE_CELLS=$(PARTITION_DONT_USE)'
REPAIR_INPUTS = $(REPAIR_HOOKS) 'REPAIR_SETTINGS=$(REPAIR_SETTINGS)'

partition_stages = \
  --stage synth flow/$(1)/config.mk constraints/$(1).sdc $(SYNTH_INPUTS) \
  --stage floorplan $(FLOORPLAN_HOOKS) \
  --stage global_place $(PLACE_HOOKS) \
  --stage resize $(RESIZE_HOOKS) \
  --stage detail_place $(DETAIL_PLACE_HOOKS) \
  --stage cts $(CTS_HOOKS) \
  --stage route $(ROUTE_HOOKS) \
  --stage repair $(REPAIR_INPUTS) \
  --stage final

# Arguments: work folder, level, last stage to be built, stages.
stage_stamp = @$(PYTHON) scripts/stage_stamp.py $(1) $(2) --upto $(3) $(4)
partition_stamp = $(call stage_stamp,$(call partition_work,$(1)),$(1),$(2),$(call partition_stages,$(1)))

# REPAIR ROUND ON THE ROUTED DATABASE
# Last slew, setup and hold misses are mended on the routed database with the
# level's extracted parasitics. The round writes 6_1_fill.odb, which ORFS's
# final report then takes as its own. At most 6% of the instances may change.
REPAIR_CORES ?= 4
REROUTE_CORES ?= 7
# Setup is repaired to 5 ps, the gap seen between the flow's slack and sign-off's.
REPAIR_SETTINGS = ECO_CHANGE_LIMIT=0.06 REPAIR_OUTPUT=5_4_repaired SETUP_SLACK_MARGIN=5 \
  REPAIR_TIMING_ARGS=-skip_buffer_removal

# A wire that the round routes anew can pass the limit where its estimate did
# not: stepping B's first ECO of the engine left one BUFx16f net of 27 loads at
# 92.6 ps at FF, with 82 ps of it from the wire, which no driver size mends. If
# the threshold swaps leave a transition miss, the round runs once more on its
# own routed result, whose extracted wires then show the miss to repair_design.
# Arguments: level, results, ORFS call, SDC, input stem, extra settings.
define repair_round
	rm -f $(2)/5_6_transition_misses $(2)/5_8_repaired.odb
	$(3) NUM_CORES=$(REPAIR_CORES) $(REPAIR_SETTINGS) $(6) REPAIR_SDC=$(abspath $(4)) REPAIR_INPUT=$(5) \
	  RUN_SCRIPT=$(abspath flow/common/route_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair run
	$(3) NUM_CORES=$(REROUTE_CORES) $(REPAIR_SETTINGS) $(6) \
	  RUN_SCRIPT=$(abspath flow/common/route_reroute.tcl) RUN_LOG_NAME_STEM=5_5_reroute run
	$(3) NUM_CORES=$(REPAIR_CORES) $(6) \
	  RUN_SCRIPT=$(abspath flow/common/route_vt_swap.tcl) RUN_LOG_NAME_STEM=5_6_vt_swap run
	@misses=$$$$(cat $(2)/5_6_transition_misses 2>/dev/null); \
	if ! [ "$$$$misses" -ge 0 ] 2>/dev/null; then echo "$(1): the threshold swaps wrote no transition count"; exit 1; fi; \
	if [ "$$$$misses" -eq 0 ]; then echo "$(1): no transition miss after the round"; exit 0; fi; \
	echo "$(1): $$$$misses transition misses after the round, which runs once more"; \
	cp $(2)/6_1_fill.odb $(2)/5_7_rerouted.odb && cp $(2)/6_1_fill.sdc $(2)/5_7_rerouted.sdc && \
	cp $(subst /results/,/reports/,$(2))/5_6_vt_swap.rpt $(subst /results/,/reports/,$(2))/5_6_vt_swap_round1.rpt && \
	$(3) NUM_CORES=$(REPAIR_CORES) $(REPAIR_SETTINGS) REPAIR_OUTPUT=5_8_repaired $(6) REPAIR_SDC=$(abspath $(4)) \
	  REPAIR_INPUT=5_7_rerouted RUN_SCRIPT=$(abspath flow/common/route_repair.tcl) RUN_LOG_NAME_STEM=5_8_repair run && \
	$(3) NUM_CORES=$(REROUTE_CORES) $(REPAIR_SETTINGS) REPAIR_OUTPUT=5_8_repaired $(6) \
	  RUN_SCRIPT=$(abspath flow/common/route_reroute.tcl) RUN_LOG_NAME_STEM=5_9_reroute run && \
	$(3) NUM_CORES=$(REPAIR_CORES) $(6) \
	  RUN_SCRIPT=$(abspath flow/common/route_vt_swap.tcl) RUN_LOG_NAME_STEM=5_10_vt_swap run
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
endef

# The round runs when its results are missing, which the repair stamp sees to.
define repair_needed
[ ! -f $(1)/6_1_fill.odb ] || [ ! -f $(1)/5_4_repaired.odb ]
endef

define partition_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-place $(1)-cts $(1)-route $(1)-repair $(1)-repair-round $(1)-final $(1)-views $(1)-image $(1)-check $(1)-clean

$(1)-synth:
	$(call partition_stamp,$(1),synth)
	$(call partition_orfs,$(1)) synth

$(1)-floorplan:
	$(call partition_stamp,$(1),floorplan)
	$(call partition_orfs,$(1)) floorplan

$(1)-gplace: $(1)-floorplan
	$(call partition_stamp,$(1),global_place)
	$(call partition_orfs,$(1)) $(call partition_results,$(1))/3_3_place_gp.odb

$(1)-place: $(1)-gplace
	$(call partition_stamp,$(1),detail_place)
	$(call partition_orfs,$(1)) place

$(1)-cts: $(1)-place
	$(call partition_stamp,$(1),cts)
	$(call partition_orfs,$(1)) cts

$(1)-route: $(1)-cts
	$(call partition_stamp,$(1),route)
	$(call partition_orfs,$(1)) route

$(1)-repair: $(1)-route
	$(call partition_stamp,$(1),repair)
	@if $(call repair_needed,$(call partition_results,$(1))); then \
	  $(MAKE) --no-print-directory $(1)-repair-round; \
	else echo "$(1): repair round is up to date"; fi

$(1)-repair-round:
	$(call repair_round,$(1),$(call partition_results,$(1)),$(call partition_orfs,$(1)),constraints/$(1).sdc,5_route,)

$(1)-final: $(1)-repair
	$(call partition_stamp,$(1),final)
	$(call partition_orfs,$(1)) finish

# Each corner is written in an openroad session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
$(1)-views:
	@for corner in $(VIEW_CORNERS); do \
	  lef=0; if [ $$$$corner = $(firstword $(VIEW_CORNERS)) ]; then lef=1; fi; \
	  $(call partition_orfs,$(1)) CORNERS=$$$$corner VIEW_LEF=$$$$lef VIEW_DIR=$(call partition_work,$(1))/views \
	    RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$$$corner run || exit 1; \
	done
	$(KLAYOUT_PYTHON) scripts/gds_unique_vias.py $(call partition_results,$(1))/6_final.gds \
	  $(call partition_work,$(1))/views/$(1).gds --top $(1)
	@grep -h "^views:" $(call partition_work,$(1))/logs/asap7/$(1)/base/views_*.log
	@ls -l $(call partition_work,$(1))/views

$(1)-image:
	IMAGE_ODB=$(call partition_results,$(1))/$(IMAGE_STAGE).odb IMAGE_DEF=$(call partition_work,$(1))/$(IMAGE_STAGE).def \
	  openroad -exit -no_init -no_splash flow/common/write_def.tcl
	klayout -zz -rd def_file=$(call partition_work,$(1))/$(IMAGE_STAGE).def -rd lefs="$(IMAGE_LEFS)" \
	  -rd png=$(call partition_work,$(1))/$(1)_$(IMAGE_STAGE).png $(IMAGE_SIZE_$(1)) -r scripts/layout_image.py

$(1)-check:
	CHECK_PLACED=$(call partition_results,$(1))/$(CHECK_STAGE).odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

$(1)-clean:
	rm -rf $(call partition_work,$(1))
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))
