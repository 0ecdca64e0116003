# Include this file after the top flow's variables, since the rules below read
# top_orfs and top_results when they are defined.
ECO_VARIANT := eco
VIEW_SCRIPT ?= flow/common/write_views.tcl

# Stepping B's rules in the SDC's units. The round is the base flow's repair
# round with these rules, and it swaps no pins, so that every change is an
# added or a resized cell.
ECO_SETTINGS = ECO_HOLD_UNCERTAINTY=10 ECO_MAX_TRANSITION=90 \
  REPAIR_TIMING_ARGS='-skip_buffer_removal -skip_pin_swap'

eco_results = $(patsubst %/base,%/$(ECO_VARIANT),$(1))
partition_eco_results = $(call eco_results,$(call partition_results,$(1)))

# The top is placed on the views and GDS of the partitions' own ECO results.
ECO_TOP_VIEWS = $(foreach partition,$(PARTITIONS),$(call partition_eco_results,$(partition))/views/$(partition))
ECO_TOP_INPUTS = $(foreach view,$(ECO_TOP_VIEWS),$(view).lef $(view).gds $(view)_slow.lib $(view)_fast.lib)
# The views are named through the top's configuration, because a list given on
# make's command line would drop the platform's own additions (the R and SL cell
# LEFs, whose cells the GDS merge then left out).
eco_top_orfs = $(top_orfs) \
  ENGINE_VIEWS=$(call partition_eco_results,svr_bin_engine)/views/svr_bin_engine \
  TRANSFORM_VIEWS=$(call partition_eco_results,svr_transform)/views/svr_transform

# The signed-off database is copied into a variant of its own. The round writes
# 6_1_fill there, and ORFS's final report and GDS steps run on it as usual.
# Arguments: level, base results, ORFS call, SDC.
define eco_rules
.PHONY: $(1)-eco $(1)-eco-clean

$(1)-eco:
	@for file in 6_final.odb 6_final.sdc; do \
	  if [ ! -s $(2)/$$$$file ]; then echo "$(1)-eco: no signed-off database ($(2)/$$$$file is missing)"; exit 1; fi; \
	done
	mkdir -p $(call eco_results,$(2))
	cp $(2)/6_final.odb $(call eco_results,$(2))/6_0_routed.odb
	cp $(2)/6_final.sdc $(call eco_results,$(2))/6_0_routed.sdc
	$(call repair_round,$(1),$(call eco_results,$(2)),$(3) FLOW_VARIANT=$(ECO_VARIANT),$(4),6_0_routed,$(ECO_SETTINGS))
	$(3) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	@cat $(subst /results/,/reports/,$(call eco_results,$(2)))/5_4_repaired.rpt
	@! [ -e $(call eco_results,$(2))/5_8_repaired.odb ] || cat $(subst /results/,/reports/,$(call eco_results,$(2)))/5_8_repaired.rpt

$(1)-eco-clean:
	rm -rf $(foreach kind,results logs reports objects,$(subst /results/,/$(kind)/,$(call eco_results,$(2))))
endef

$(foreach partition,$(PARTITIONS),$(eval $(call eco_rules,$(partition),$(call partition_results,$(partition)),$(call partition_orfs,$(partition)),constraints/$(partition).sdc)))
$(eval $(call eco_rules,svr_slice,$(top_results),$(eco_top_orfs),constraints/svr_slice.sdc))

# The top needs the partitions' views of their ECO results.
svr_slice-eco: svr_slice-eco-ready

.PHONY: svr_slice-eco-ready $(addsuffix -eco-views,$(PARTITIONS))

svr_slice-eco-ready:
	@missing=0; for file in $(ECO_TOP_INPUTS); do \
	  if [ ! -s $$file ]; then echo "svr_slice-eco: $$file is missing (make <partition>-eco <partition>-eco-views)"; missing=1; fi; \
	done; exit $$missing

# Each corner is written in a session of its own, as for the base views.
define eco_view_rules
$(1)-eco-views:
	@for corner in $(VIEW_CORNERS); do \
	  lef=0; if [ $$$$corner = $(firstword $(VIEW_CORNERS)) ]; then lef=1; fi; \
	  $(call partition_orfs,$(1)) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=$$$$corner VIEW_LEF=$$$$lef \
	    VIEW_DIR=$(call partition_eco_results,$(1))/views \
	    RUN_SCRIPT=$(abspath $(VIEW_SCRIPT)) RUN_LOG_NAME_STEM=views_$$$$corner run || exit 1; \
	done
	$(KLAYOUT_PYTHON) scripts/gds_unique_vias.py $(call partition_eco_results,$(1))/6_final.gds \
	  $(call partition_eco_results,$(1))/views/$(1).gds --top $(1)
	@ls -l $(call partition_eco_results,$(1))/views
endef

$(foreach partition,$(PARTITIONS),$(eval $(call eco_view_rules,$(partition))))
