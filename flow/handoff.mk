# Include this file after flow/eco.mk, whose variant names the rules below read.
top_makefile := $(firstword $(MAKEFILE_LIST))

# SLICE VIEWS
# The slice's abstract and timing views are written as the partitions' are, one
# corner to a session, from an SDC that leaves out the driving cell.
SLICE_VIEW_SDC ?= constraints/svr_slice.sdc
slice_typical_libs = $(foreach view,$(1),$(view)_typical.lib)
BASE_PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(call partition_work,$(partition))/views/$(partition))

# Arguments: target, ORFS call, views folder, partition views.
define slice_view_rules
.PHONY: $(1)

$(1):
	@grep -q SDC_NO_DRIVING_CELL $(SLICE_VIEW_SDC) || { \
	  echo "$(1): $(SLICE_VIEW_SDC) sets its driving cell whatever SDC_NO_DRIVING_CELL says, and write_timing_model would add it to every arc"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  lef=0; if [ $$$$corner = $(firstword $(VIEW_CORNERS)) ]; then lef=1; fi; \
	  $(2) CORNERS=$$$$corner VIEW_LEF=$$$$lef VIEW_DIR=$(3) PARTITION_SDC=$(abspath $(SLICE_VIEW_SDC)) \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(call slice_typical_libs,$(4))' \
	    RUN_SCRIPT=$(abspath $(VIEW_SCRIPT)) RUN_LOG_NAME_STEM=views_$$$$corner run || exit 1; \
	done
	@ls -l $(3)
endef

$(eval $(call slice_view_rules,svr_slice-views,$(top_orfs),$(top_work)/views,$(BASE_PARTITION_VIEWS)))
$(eval $(call slice_view_rules,svr_slice-eco-views,$(eco_top_orfs) FLOW_VARIANT=$(ECO_VARIANT),$(call eco_results,$(top_results))/views,$(ECO_TOP_VIEWS)))

# HAND-OFF
# Each stepping gets GDS, LEF, Liberty at every corner, the netlist, the SPEF of
# every corner and the SDC of every mode, in VIEW_DIR/stepping_a and stepping_b.
# Parasitics and constraints are those that the level's own sign-off run read and
# extracted, and a run on another database stops the copy. A partition's GDS is
# the copy whose via cells carry its name, which the slice merges.
VIEW_DIR ?= build/views
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_CORNERS := SS TT FF
SIGNOFF_MODES := func shift

# Arguments: stepping, level, results, written views, their target, sign-off name, GDS,
# and the folder under VIEW_DIR, stepping_<stepping> when it is left empty.
define handoff_rules
.PHONY: views-$(1)-$(2)

views-$(1)-$(2):
	@for file in $(3)/6_final.odb $(3)/6_final.v; do \
	  if [ ! -s $$$$file ]; then echo "views-$(1)-$(2): $$$$file is missing"; exit 1; fi; \
	done
	@for file in $(4)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(4)/$(2)_$(corner).lib) $(filter $(4)/%,$(7)); do \
	  if [ ! -s $$$$file ] || [ $(3)/6_final.odb -nt $$$$file ]; then \
	    echo "views-$(1)-$(2): $$$$file is missing or older than the database"; \
	    $$(MAKE) -f $(top_makefile) --no-print-directory $(5) || exit 1; break; \
	  fi; \
	done
	@if [ ! -s $(7) ]; then echo "views-$(1)-$(2): $(7) is missing"; exit 1; fi
	@report=$(SIGNOFF_BUILD)/$(6)/report.json; \
	if [ ! -s $$$$report ]; then echo "views-$(1)-$(2): no sign-off run of $(6) ($$$$report is missing)"; exit 1; fi; \
	hash=$$$$(sha256sum $(3)/6_final.odb | cut -d ' ' -f 1); \
	if ! grep -q $$$$hash $$$$report; then echo "views-$(1)-$(2): $$$$report was made on another database than $(3)/6_final.odb"; exit 1; fi
	rm -rf $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)
	mkdir -p $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)
	cp $(7) $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2).gds
	cp $(4)/$(2).lef $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2).lef
	cp $(4)/$(2)_slow.lib $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2)_SS.lib
	cp $(4)/$(2)_typical.lib $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2)_TT.lib
	cp $(4)/$(2)_fast.lib $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2)_FF.lib
	cp $(3)/6_final.v $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2).v
	for corner in $(SIGNOFF_CORNERS); do \
	  cp $(SIGNOFF_BUILD)/$(6)/parasitics/$$$$corner.spef $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2)_$$$$corner.spef || exit 1; \
	done
	for mode in $(SIGNOFF_MODES); do \
	  cp $(SIGNOFF_BUILD)/$(6)/timing/$$$$mode/SS/effective.sdc $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2)_$$$$mode.sdc || exit 1; \
	done
	cp $(SIGNOFF_BUILD)/$(6)/report.json $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)/$(2)_signoff.json
	@ls -l $(VIEW_DIR)/$(or $(8),stepping_$(1))/$(2)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call handoff_rules,a,$(partition),$(call partition_results,$(partition)),$(call partition_work,$(partition))/views,$(partition)-views,$(partition),$(call partition_work,$(partition))/views/$(partition).gds)))
$(foreach partition,$(PARTITIONS),$(eval $(call handoff_rules,b,$(partition),$(call partition_eco_results,$(partition)),$(call partition_eco_results,$(partition))/views,$(partition)-eco-views,$(partition)_b,$(call partition_eco_results,$(partition))/views/$(partition).gds)))
$(eval $(call handoff_rules,a,svr_slice,$(top_results),$(top_work)/views,svr_slice-views,svr_slice,$(top_results)/6_final.gds))
$(eval $(call handoff_rules,b,svr_slice,$(call eco_results,$(top_results)),$(call eco_results,$(top_results))/views,svr_slice-eco-views,svr_slice_b,$(call eco_results,$(top_results))/6_final.gds))

# The slice's timing views read its partitions' views of the same stepping.
views-a-svr_slice: $(addprefix views-a-,$(PARTITIONS))
views-b-svr_slice: $(addprefix views-b-,$(PARTITIONS))

.PHONY: views views-a views-b

views-a: views-a-svr_slice
views-b: views-b-svr_slice
views: views-a views-b

# PIN ORDERS
# The distributor's and the merge's pin orders, from the slice's final layout.
PIN_ORDER_DB ?= $(TOP_BUILD)/svr_slice/results/asap7/svr_slice/base/6_final.odb
PIN_ORDER_DIR := doc/pins

.PHONY: pin-orders

pin-orders:
	openroad -python -no_splash -exit scripts/pin_order.py $(PIN_ORDER_DB) $(PIN_ORDER_DIR) west east
