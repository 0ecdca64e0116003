PARTITIONS := svr_bin_engine svr_transform
PARTITION_BUILD ?= build
NUM_CORES ?= 4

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

# The floorplan check reads the detailed placement, or CHECK_STAGE=3_3_place_gp after global placement.
CHECK_STAGE ?= 3_place

FLOORPLAN_HOOKS = $(addprefix flow/common/, macro_place.tcl pin_place.tcl scan_swap.tcl tapcell.tcl pdn.tcl)
PLACE_HOOKS = flow/common/global_place_post.tcl flow/common/scan_stitch.tcl

# ORFS follows the RTL, the SDC and the stock scripts. A stage whose hooks or
# settings changed is removed here, so that ORFS runs it and every later stage again.
define drop_if_stale
	@for input in $(2); do \
	  if [ -f $(1) ] && [ $$$$input -nt $(1) ]; then echo "$$$$input changed: rerun from $(notdir $(1))"; rm -f $(1); break; fi; \
	done
endef

define partition_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-place $(1)-check $(1)-clean

$(1)-synth:
	$(call partition_orfs,$(1)) synth

$(1)-floorplan:
	$(call drop_if_stale,$(call partition_results,$(1))/2_1_floorplan.odb,flow/$(1)/config.mk $(FLOORPLAN_HOOKS))
	$(call partition_orfs,$(1)) floorplan

$(1)-gplace: $(1)-floorplan
	$(call drop_if_stale,$(call partition_results,$(1))/3_3_place_gp.odb,$(PLACE_HOOKS))
	$(call partition_orfs,$(1)) $(call partition_results,$(1))/3_3_place_gp.odb

$(1)-place: $(1)-gplace
	$(call partition_orfs,$(1)) place

$(1)-check:
	CHECK_PLACED=$(call partition_results,$(1))/$(CHECK_STAGE).odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

$(1)-clean:
	rm -rf $(call partition_work,$(1))
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))
