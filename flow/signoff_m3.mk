# DERIVATIVE SIGN-OFF
# The derivative at M = 3 is built and judged as make signoff does it for
# release 1.0: both partitions to GDS and views side by side, then the top on
# their views, a whole signoff run --record of each level, the own checks and
# the hand-off views. There is no ECO. The steps' logs are in
# build/signoff-steps-m3, so that release 1.0's stay. Include this file after
# flow/handoff.mk and flow/m3.mk, whose rules it calls.
M3_STEP_LOG := $(PARTITION_BUILD)/signoff-steps-m3
M3_SIGNOFF_STEPS := build-m3-svr_bin_engine build-m3-svr_transform build-m3-svr_slice \
  run-svr_bin_engine_m3 run-svr_transform_m3 run-svr_slice_m3 own-m3 handoff-m3

# The tool preflight (make check-tools) runs first wherever scripts/check_tools.sh exists.
M3_PREFLIGHT := $(if $(wildcard scripts/check_tools.sh),check-tools)

.PHONY: m3-signoff m3-signoff-graph $(M3_SIGNOFF_STEPS)

m3-signoff: $(M3_PREFLIGHT)
	@rm -rf $(M3_STEP_LOG); mkdir -p $(M3_STEP_LOG); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) m3-signoff-graph; \
	failed=""; for step in $(M3_SIGNOFF_STEPS); do \
	  if [ -e $(M3_STEP_LOG)/$$step.passed ]; then result=passed; \
	  elif [ -e $(M3_STEP_LOG)/$$step.failed ]; then result=FAILED; failed="$$failed $$step"; \
	  else result="not run (an earlier step failed)"; failed="$$failed $$step"; fi; \
	  printf "m3-signoff: %-24s %s\n" $$step "$$result"; \
	done; \
	echo "m3-signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "m3-signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "m3-signoff: every step passed"

# The steps write their logs where the summary above reads them.
$(M3_SIGNOFF_STEPS): STEP_LOG := $(M3_STEP_LOG)

m3-signoff-graph: own-m3 handoff-m3

# Both partition builds read the generated package, which is written here once
# before they start, so that neither sees it half written by the other.
$(addprefix build-m3-,$(PARTITIONS)): build-m3-%: m3-package
	$(call run_step,build-m3-$*,$(step_make) m3-$*-final && $(step_make) m3-$*-views)

build-m3-svr_slice: build-m3-svr_bin_engine build-m3-svr_transform
	$(call run_step,build-m3-svr_slice,$(step_make) m3-svr_slice-final)

$(addprefix run-,$(addsuffix _m3,$(PARTITIONS))): run-%_m3: build-m3-%
	$(call run_judged,run-$*_m3,signoff run signoff/$*_m3.toml --record -j $(NUM_CORES))

# The top's levels check reads the partitions' runs.
run-svr_slice_m3: build-m3-svr_slice run-svr_bin_engine_m3 run-svr_transform_m3
	$(call run_judged,run-svr_slice_m3,signoff run signoff/svr_slice_m3.toml --record -j $(NUM_CORES))

own-m3: run-svr_slice_m3
	$(call run_step,own-m3,$(step_make) m3-own)

handoff-m3: run-svr_slice_m3
	$(call run_step,handoff-m3,$(step_make) m3-views)

# RELEASE
# The derivative's configurations with the release bars, RELEASE_JOBS at a time,
# each into its own folder under build/signoff-release.
M3_RELEASE_CONFIGS := svr_bin_engine_m3 svr_transform_m3 svr_slice_m3

.PHONY: m3-release $(addprefix release-,$(M3_RELEASE_CONFIGS))

m3-release: $(M3_PREFLIGHT)
	$(call release_all,m3-release,$(M3_RELEASE_CONFIGS))

$(addprefix release-,$(M3_RELEASE_CONFIGS)): release-%:
	signoff run signoff/$*.toml --release -j $(NUM_CORES) --out $(PARTITION_BUILD)/signoff-release/$* \
	  | tee $(PARTITION_BUILD)/signoff-release-$*.log
	@grep -q "^SIGNOFF PASS" $(PARTITION_BUILD)/signoff-release-$*.log

# HAND-OFF
# Release 2.0's views, copied as each stepping's are from the level's own
# sign-off run, into build/views/release_2_0.
M3_HANDOFF_FOLDER := release_2_0

$(foreach partition,$(PARTITIONS),$(eval $(call handoff_rules,m3,$(partition),$(call m3_results,$(partition)),$(call m3_work,$(partition))/views,m3-$(partition)-views,$(partition)_m3,$(call m3_work,$(partition))/views/$(partition).gds,$(M3_HANDOFF_FOLDER))))
$(eval $(call handoff_rules,m3,svr_slice,$(call m3_results,svr_slice),$(call m3_work,svr_slice)/views,m3-svr_slice-views,svr_slice_m3,$(call m3_results,svr_slice)/6_final.gds,$(M3_HANDOFF_FOLDER)))

views-m3-svr_slice: $(addprefix views-m3-,$(PARTITIONS))

.PHONY: m3-views

m3-views: views-m3-svr_slice

# PIN ORDERS
# The distributor's and the merge's pin orders of the derivative, beside
# release 1.0's in doc/pins.
M3_PIN_ORDER_DB := $(M3_BUILD)/svr_slice/results/asap7/svr_slice/base/6_final.odb
M3_PIN_ORDER_DIR := doc/pins/m3

.PHONY: m3-pin-orders

m3-pin-orders:
	@[ -s $(M3_PIN_ORDER_DB) ] || { echo "m3-pin-orders: no database $(M3_PIN_ORDER_DB) (make m3-svr_slice-final)"; exit 1; }
	mkdir -p $(M3_PIN_ORDER_DIR)
	openroad -python -no_splash -exit scripts/pin_order.py $(M3_PIN_ORDER_DB) $(M3_PIN_ORDER_DIR) west east --target m3-pin-orders
