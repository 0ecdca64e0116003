SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/partitions.mk

LEVELS := svr_bin_engine svr_transform svr_slice
PYTHON ?= python3

# TOP FLOW
# The top places the partitions from their abstracts, so its floorplan waits for their views.
TOP_BUILD ?= $(PARTITION_BUILD)
TOP_CORES ?= 3
top_work := $(abspath $(TOP_BUILD)/svr_slice)
top_results := $(top_work)/results/asap7/svr_slice/base
top_orfs = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/svr_slice/config.mk) \
  WORK_HOME=$(top_work) \
  PARTITION_VIEWS=$(abspath $(PARTITION_BUILD)) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  NUM_CORES=$(TOP_CORES)

TOP_FLOORPLAN_HOOKS := $(addprefix flow/svr_slice/, floorplan.tcl pins.tcl pdn.tcl) \
  flow/common/scan_swap.tcl flow/common/tapcell.tcl
TOP_CTS_HOOKS := $(addprefix flow/svr_slice/, cts_pre.tcl cts_post.tcl) flow/common/clock_root.tcl flow/common/port_hold.tcl
PARTITION_VIEW_FILES := $(foreach level,svr_bin_engine svr_transform,\
  $(PARTITION_BUILD)/$(level)/views/$(level).lef \
  $(PARTITION_BUILD)/$(level)/views/$(level).gds \
  $(foreach corner,slow typical fast,$(PARTITION_BUILD)/$(level)/views/$(level)_$(corner).lib))

TOP_STAGES = \
  --stage synth flow/svr_slice/config.mk constraints/svr_slice.sdc flow/svr_slice/synth_blackbox.tcl $(SYNTH_INPUTS) \
  --stage floorplan $(TOP_FLOORPLAN_HOOKS) $(PARTITION_VIEW_FILES) \
  --stage global_place flow/svr_slice/scan_stitch.tcl \
  --stage resize flow/svr_slice/resize_post.tcl \
  --stage detail_place \
  --stage cts $(TOP_CTS_HOOKS) \
  --stage route \
  --stage repair $(REPAIR_INPUTS) \
  --stage final flow/svr_slice/final_pre.tcl
top_stamp = $(call stage_stamp,$(top_work),svr_slice,$(1),$(TOP_STAGES))

.PHONY: svr_slice-synth svr_slice-views-ready svr_slice-floorplan svr_slice-place svr_slice-cts \
  svr_slice-route svr_slice-repair svr_slice-repair-round svr_slice-final svr_slice-clean

svr_slice-synth:
	$(call top_stamp,synth)
	$(top_orfs) $(top_results)/1_2_yosys.v

svr_slice-views-ready:
	@missing=0; for view in $(PARTITION_VIEW_FILES); do \
	  if [ ! -s $$view ]; then echo "svr_slice: partition view $$view is missing (make <partition>-views)"; missing=1; fi; \
	done; exit $$missing

svr_slice-floorplan: svr_slice-views-ready
	$(call top_stamp,floorplan)
	$(top_orfs) floorplan

svr_slice-place: svr_slice-floorplan
	$(call top_stamp,detail_place)
	$(top_orfs) place

svr_slice-cts: svr_slice-place
	$(call top_stamp,cts)
	$(top_orfs) cts

svr_slice-route: svr_slice-cts
	$(call top_stamp,route)
	$(top_orfs) route

svr_slice-repair: svr_slice-route
	$(call top_stamp,repair)
	@if $(call repair_needed,$(top_results)); then \
	  $(MAKE) --no-print-directory svr_slice-repair-round; \
	else echo "svr_slice: repair round is up to date"; fi

# Written through eval, as the partitions' rule is, so that the round's shell
# lines are expanded the same number of times.
define top_repair_round_rule
svr_slice-repair-round:
	$(call repair_round,svr_slice,$(top_results),$(top_orfs),constraints/svr_slice.sdc,5_route,)
endef
$(eval $(top_repair_round_rule))

svr_slice-final: svr_slice-repair
	$(call top_stamp,final)
	$(top_orfs) finish

svr_slice-clean:
	rm -rf $(top_work)

# ROUTED PICTURES
# ORFS draws each level's routing in its final report; these are reduced copies for runs/.
.PHONY: route-images

route-images:
	@for level in $(LEVELS); do \
	  image=$(PARTITION_BUILD)/$$level/reports/asap7/$$level/base/final_routing.webp.png; \
	  if [ ! -s $$image ]; then echo "route-images: $$image is missing"; exit 1; fi; \
	  convert $$image -resize 1200x -quality 80 runs/$${level}_route.jpg || exit 1; \
	done

# SIGN-OFF
# Every level is built to GDS and judged whole by the sign-off command, then
# stepping B's ECO starts from each base's final database and is judged the same
# way; the own checks follow each revision's runs. The steps form a graph that
# make runs SIGNOFF_JOBS at a time (the partitions side by side, then the top's
# build beside the partitions' runs and ECOs), each step's sub-make serially.
# A step that fails stops only the steps that need its results, and the summary
# lists every step with its result. Each step's log is in build/signoff-steps.
SIGNOFF_JOBS ?= 3
STEP_LOG := $(PARTITION_BUILD)/signoff-steps
step_make = $(MAKE) -j1 --no-print-directory
# Arguments: step name, command. The command's output goes to the step's log,
# and its exit status decides the step.
define run_step
	@echo "signoff: $(1) started $$(date +%H:%M:%S)"
	@mkdir -p $(STEP_LOG); rm -f $(STEP_LOG)/$(1).passed $(STEP_LOG)/$(1).failed
	@if ( $(2) ) > $(STEP_LOG)/$(1).log 2>&1; then \
	  touch $(STEP_LOG)/$(1).passed; echo "signoff: $(1) passed $$(date +%H:%M:%S)"; \
	else touch $(STEP_LOG)/$(1).failed; echo "signoff: $(1) FAILED $$(date +%H:%M:%S), log $(STEP_LOG)/$(1).log"; exit 1; fi
endef
# Each run writes its figures to runs/signoff.csv, which CI's early runs and the
# release compare with. A run passes only with SIGNOFF PASS, since an open run
# exits 0 too.
# The steps after it need only its reports, so it never stops them.
define run_judged
	@echo "signoff: $(1) started $$(date +%H:%M:%S)"
	@mkdir -p $(STEP_LOG); rm -f $(STEP_LOG)/$(1).passed $(STEP_LOG)/$(1).failed
	@( $(2) ) > $(STEP_LOG)/$(1).log 2>&1; \
	verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" $(STEP_LOG)/$(1).log | tail -n 1); \
	if [ "$${verdict%% *}" = SIGNOFF ] && [ "$$(echo $$verdict | cut -d ' ' -f 2)" = PASS ]; then \
	  touch $(STEP_LOG)/$(1).passed; echo "signoff: $(1) passed $$(date +%H:%M:%S): $$verdict"; \
	else touch $(STEP_LOG)/$(1).failed; \
	  echo "signoff: $(1) FAILED $$(date +%H:%M:%S): $${verdict:-no verdict}, log $(STEP_LOG)/$(1).log"; fi
endef

SIGNOFF_STEPS := build-svr_bin_engine build-svr_transform build-svr_slice \
  run-svr_bin_engine run-svr_transform run-svr_slice own-a \
  eco-svr_bin_engine eco-svr_transform eco-svr_slice \
  run-svr_bin_engine_b run-svr_transform_b run-svr_slice_b own-b handoff-a handoff-b

# TOOLS
# Both long runs look for every tool they use before their first step, so that a
# missing one stops them in the first minute rather than hours in.
.PHONY: check-tools

check-tools:
	@PYTHON=$(PYTHON) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) bash scripts/check_tools.sh

.PHONY: signoff signoff-graph $(SIGNOFF_STEPS)

signoff: check-tools
	@rm -rf $(STEP_LOG); mkdir -p $(STEP_LOG); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-graph; \
	failed=""; for step in $(SIGNOFF_STEPS); do \
	  if [ -e $(STEP_LOG)/$$step.passed ]; then result=passed; \
	  elif [ -e $(STEP_LOG)/$$step.failed ]; then result=FAILED; failed="$$failed $$step"; \
	  else result="not run (an earlier step failed)"; failed="$$failed $$step"; fi; \
	  printf "signoff: %-24s %s\n" $$step "$$result"; \
	done; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-graph: own-a own-b handoff-a handoff-b

$(addprefix build-,$(PARTITIONS)): build-%:
	$(call run_step,build-$*,$(step_make) $*-final && $(step_make) $*-views)

build-svr_slice: build-svr_bin_engine build-svr_transform
	$(call run_step,build-svr_slice,$(step_make) svr_slice-final)

$(addprefix run-,$(PARTITIONS)): run-%: build-%
	$(call run_judged,run-$*,signoff run signoff/$*.toml --record -j $(NUM_CORES))

# The top's levels check reads the partitions' runs.
run-svr_slice: build-svr_slice run-svr_bin_engine run-svr_transform
	$(call run_judged,run-svr_slice,signoff run signoff/svr_slice.toml --record -j $(NUM_CORES))

own-a: run-svr_slice
	$(call run_step,own-a,$(step_make) signoff-own)

# Stepping B starts from each base's final database.
$(addprefix eco-,$(PARTITIONS)): eco-%: build-%
	$(call run_step,eco-$*,$(step_make) $*-eco && $(step_make) $*-eco-views)

eco-svr_slice: build-svr_slice eco-svr_bin_engine eco-svr_transform
	$(call run_step,eco-svr_slice,$(step_make) svr_slice-eco)

$(addprefix run-,$(addsuffix _b,$(PARTITIONS))): run-%_b: eco-%
	$(call run_judged,run-$*_b,signoff run signoff/$*_b.toml --record -j $(NUM_CORES))

run-svr_slice_b: eco-svr_slice run-svr_bin_engine_b run-svr_transform_b
	$(call run_judged,run-svr_slice_b,signoff run signoff/svr_slice_b.toml --record -j $(NUM_CORES))

own-b: run-svr_slice_b
	$(call run_step,own-b,$(step_make) signoff-own-b)

# The hand-off views copy each run's parasitics and constraints.
handoff-a: run-svr_slice
	$(call run_step,handoff-a,$(step_make) views-a)

handoff-b: run-svr_slice_b
	$(call run_step,handoff-b,$(step_make) views-b)

# RELEASE
# After make signoff, each configuration is run again with the release bars,
# under which nothing may stay open, and its figures are compared with the
# record that make signoff wrote to runs/signoff.csv.
# The top's levels check reads the partitions' whole runs under build/signoff,
# which no release run writes, so RELEASE_JOBS configurations may run side by
# side, each at NUM_CORES threads (one at a time by default, in the order below).
RELEASE_CONFIGS := svr_bin_engine svr_transform svr_bin_engine_b svr_transform_b svr_slice svr_slice_b
RELEASE_JOBS ?= 1

.PHONY: release $(addprefix release-,$(RELEASE_CONFIGS))

# Arguments: name, configurations.
define release_all
	@for config in $(2); do rm -f $(PARTITION_BUILD)/signoff-release-$$config.log; done
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) $(addprefix release-,$(2)); \
	failed=""; \
	for config in $(2); do \
	  if grep -q "^SIGNOFF PASS" $(PARTITION_BUILD)/signoff-release-$$config.log 2>/dev/null; then result=passed; \
	  else result=FAILED; failed="$$failed $$config"; fi; \
	  printf "$(1): %-20s %s\n" $$config $$result; \
	done; \
	echo "$(1): $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "$(1): not released:$$failed"; exit 1; fi; \
	echo "$(1): every configuration passed the release bars"
endef

release: check-tools
	$(call release_all,release,$(RELEASE_CONFIGS))

$(addprefix release-,$(RELEASE_CONFIGS)): release-%:
	signoff run signoff/$*.toml --release -j $(NUM_CORES) --out $(PARTITION_BUILD)/signoff-release/$* \
	  | tee $(PARTITION_BUILD)/signoff-release-$*.log
	@grep -q "^SIGNOFF PASS" $(PARTITION_BUILD)/signoff-release-$*.log

# OWN CHECKS
# What the sign-off command does not measure: the scan flush of every chain, the
# four-state reset simulation, flat timing, the clock tree's insertion, skew and
# slew, and the physical targets of each level. The unit benches and the model's
# tests run here too, because CI leaves them out.
OWN_CHECKS := scan-shift reset-x own-physical flat-timing clock-tree unit-benches model-tests

.PHONY: $(OWN_CHECKS)

signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

scan-shift:
	@status=0; \
	for level in $(LEVELS); do $(PYTHON) scripts/scan_shift.py $$level || status=1; done; \
	exit $$status

reset-x:
	bash scripts/reset_x.sh

own-physical:
	@status=0; \
	for level in $(LEVELS); do sh scripts/own_checks.sh $$level || status=1; done; \
	exit $$status

flat-timing:
	bash scripts/flat_timing.sh

clock-tree:
	@status=0; \
	bash scripts/clock_tree.sh || status=1; \
	for level in svr_bin_engine svr_transform; do bash scripts/clock_tree.sh --level $$level || status=1; done; \
	exit $$status

unit-benches:
	@scripts=(tests/unit/run_*.sh); \
	if [ ! -e "$${scripts[0]}" ]; then echo "unit-benches: no unit bench script under tests/unit"; exit 1; fi; \
	status=0; \
	for script in "$${scripts[@]}"; do \
	  echo "--- $$script"; \
	  if bash $$script; then echo "--- $$script passed"; else echo "--- $$script FAILED"; status=1; fi; \
	done; \
	exit $$status

model-tests:
	$(PYTHON) -m pytest -q tests/model

include flow/eco.mk
include flow/handoff.mk
include flow/own_b.mk
include flow/m3.mk
include flow/v3.mk
include flow/own_m3.mk
include flow/signoff_m3.mk

# CI
# The steps run in three lanes side by side, which share NUM_CORES: the engine's
# flow and floorplan check, the bench with mutants and coverage, and the other
# two levels' synthesis with the early runs. The engine's early run waits in the
# last lane until the first has placed the engine. Each step runs even when an
# earlier one fails, its output is printed whole when it ends, and the summary
# lists every failed and every skipped step.
CI_OUT := build/signoff-ci
# The derivative's steps (flow/m3.mk) follow release 1.0's in each lane.
CI_FLOW_STEPS := ci-flow ci-floorplan ci-m3-flow ci-m3-floorplan
CI_BENCH_STEPS := ci-bench ci-mutants ci-coverage ci-m3-bench ci-m3-coverage
CI_SYNTH_STEPS := ci-synth ci-early-svr_transform ci-early-svr_slice ci-m3-synth ci-m3-early-svr_transform \
  ci-m3-early-svr_slice ci-early-svr_bin_engine ci-m3-early-svr_bin_engine
CI_STEPS := $(CI_FLOW_STEPS) $(CI_BENCH_STEPS) $(CI_SYNTH_STEPS)
# Of NUM_CORES, the flow gets three eighths, synthesis one and the bench the rest.
CI_FLOW_CORES = $(shell cores=$$(( $(NUM_CORES) * 3 / 8 )); echo $$(( cores > 0 ? cores : 1 )))
CI_SYNTH_CORES = 1
CI_BENCH_CORES = $(shell cores=$$(( $(NUM_CORES) - $(CI_FLOW_CORES) - $(CI_SYNTH_CORES) )); echo $$(( cores > 0 ? cores : 1 )))

.PHONY: ci $(CI_STEPS) ci-early ci-unit ci-reset ci-model

ci:
	@steps=$(CI_OUT)/steps; rm -rf $$steps; mkdir -p $$steps; \
	$(MAKE) --no-print-directory ci-gates CI_GATE_DIR=$$steps; \
	lane() { \
	  cores=$$1; shift; \
	  for step in "$$@"; do \
	    if [ $$step = ci-early-svr_bin_engine ] && [ -n "$(filter ci-flow,$(CI_FLOW_STEPS))" ]; then \
	      until [ -e $$steps/ci-flow.done ]; do sleep 10; done; \
	    fi; \
	    if [ $$step = ci-m3-early-svr_bin_engine ] && [ -n "$(filter ci-m3-flow,$(CI_FLOW_STEPS))" ]; then \
	      until [ -e $$steps/ci-m3-flow.done ]; do sleep 10; done; \
	    fi; \
	    if [ -e $$steps/$$step.skip ]; then \
	      touch $$steps/$$step.done; \
	      echo "=== $$step $$(cat $$steps/$$step.skip)" | flock $$steps/.print cat; \
	      continue; \
	    fi; \
	    start=$$(date +%s); result=passed; \
	    if $(MAKE) --no-print-directory NUM_CORES=$$cores $$step > $$steps/$$step.log 2>&1; then touch $$steps/$$step.passed; \
	    else result=FAILED; touch $$steps/$$step.failed; fi; \
	    touch $$steps/$$step.done; \
	    { echo "=== $$step"; cat $$steps/$$step.log; echo "=== $$step $$result after $$(( $$(date +%s) - start )) s"; } \
	      | flock $$steps/.print cat; \
	  done; \
	}; \
	lane $(CI_FLOW_CORES) $(CI_FLOW_STEPS) & \
	lane $(CI_BENCH_CORES) $(CI_BENCH_STEPS) & \
	lane $(CI_SYNTH_CORES) $(CI_SYNTH_STEPS) & \
	wait; \
	passed=0; failures=""; skips=""; \
	for step in $(CI_STEPS); do \
	  if [ -e $$steps/$$step.skip ]; then skips="$$skips $$step"; \
	  elif [ -e $$steps/$$step.passed ]; then passed=$$(( passed + 1 )); \
	  else failures="$$failures $$step"; fi; \
	done; \
	for step in $$skips; do echo "ci: $$step $$(cat $$steps/$$step.skip)"; done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$(echo $$failures | wc -w) failed, $$(echo $$skips | wc -w) skipped"; \
	[ -z "$$failures" ]

ci-bench:
	signoff run signoff/svr_slice.toml -j $(NUM_CORES) --only lock,design,bench --out $(CI_OUT)/bench

ci-mutants:
	signoff run signoff/svr_slice.toml -j $(NUM_CORES) --only mutants --out $(CI_OUT)/mutants

# Coverage of every level; the bounds script proves each exclusion first.
ci-coverage:
	$(PYTHON) tests/coverage/saturation_bounds.py
	signoff run signoff/svr_bin_engine.toml -j $(NUM_CORES) --only coverage --out $(CI_OUT)/coverage/svr_bin_engine
	signoff run signoff/svr_transform.toml -j $(NUM_CORES) --only coverage --out $(CI_OUT)/coverage/svr_transform
	signoff run signoff/svr_slice.toml -j $(NUM_CORES) --only coverage --out $(CI_OUT)/coverage/svr_slice

ci-flow: svr_bin_engine-gplace
	GATE_ODB=3_3_place_gp.odb $(call partition_orfs,svr_bin_engine) run \
	  RUN_SCRIPT=$(abspath scripts/flow_gate.tcl) RUN_LOG_NAME_STEM=flow_gate

ci-synth: svr_transform-synth svr_slice-synth

# The engine is judged on its global placement, the other levels on their
# synthesized netlists. The transform's scan outputs are tied low until the flow
# stitches the chains after global placement, so its exception on scan_out
# matches no path in the netlist, and signoff/pending holds that item open for
# early runs.
EARLY_INPUT_svr_bin_engine = $(call partition_results,svr_bin_engine)/3_3_place_gp.odb
EARLY_INPUT_svr_transform = $(call partition_results,svr_transform)/1_2_yosys.v
EARLY_INPUT_svr_slice = $(top_results)/1_2_yosys.v

ci-early:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory ci-early-$$level || status=1; done; \
	exit $$status

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	signoff run signoff/$*.toml -j $(NUM_CORES) --early $(EARLY_INPUT_$*) --out $(CI_OUT)/early_$*

# The halo and keep-out rules hold only for a legal placement, so the check reads
# the detailed placement rather than the global one.
ci-floorplan: svr_bin_engine-place
	CHECK_PLACED=$(call partition_results,svr_bin_engine)/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Outside CI, in the own checks of make signoff.
ci-unit: unit-benches
ci-reset: reset-x
ci-model: model-tests

# CI GATES
# Release 1.0's lock, design and bench run at every landing. Its other steps
# fall in three gates, and a gate's steps are skipped when the content of every
# input that they read equals that of the gate's pass in .ci/recorded_inputs.
# The engine's early run reads the placement that the flow gate builds, so it
# goes with that gate. CI cannot commit, so after a change of an input the
# gate's steps run at every landing until make ci-record is run and its record
# committed.
CI_RECORD := .ci/recorded_inputs
CI_GATE_DIR := $(CI_OUT)/steps
CI_GATES := flow coverage synthesis
CI_GATE_flow := ci-flow ci-floorplan ci-early-svr_bin_engine
CI_GATE_coverage := ci-mutants ci-coverage
CI_GATE_synthesis := ci-synth ci-early-svr_transform ci-early-svr_slice

# Inputs besides the stage stamps
# Each sign-off configuration is hashed with its includes, its design file and
# every project file that they name. The partitions' synthesis reads
# flow/common/synth_arrays.tcl, which their synthesis stamps do not hash. Of
# the make files, only the commands that the gate's steps would run count, as
# make -n prints them, so that other rules may change without a rerun.
CI_TOOLS := --tool 'signoff --version' --tool 'yosys -V' --tool 'openroad -version' --tool 'sta -version' \
  --tool 'verilator --version'
ci_configs = --config $(foreach level,$(1),signoff/$(level).toml)
ci_comma := ,
ci_space := $(subst ,, )
ci_gate_steps = $(foreach gate,$(CI_GATES),$(gate)=$(subst $(ci_space),$(ci_comma),$(CI_GATE_$(gate))))
ci_stage_digest = $(PYTHON) scripts/stage_stamp.py $(1) $(2) --digest --upto $(3) $(4)
ci_gate = $(PYTHON) scripts/ci_gate.py check $(1) --record $(CI_RECORD) --save $(CI_GATE_DIR)/$(1).digest \
  $(if $(CI_FORCE),--force) --commands $(CI_GATE_$(1)) $(CI_TOOLS)

.PHONY: ci-gates ci-record $(addprefix ci-gate-,$(CI_GATES))

# The engine through detailed placement, which the floorplan check reads.
ci-gate-flow:
	@engine=$$($(call ci_stage_digest,$(call partition_work,svr_bin_engine),svr_bin_engine,detail_place,\
	  $(call partition_stages,svr_bin_engine))); \
	$(call ci_gate,flow) --pending 'early/svr_bin_engine:*' --inputs svr_bin_engine/detail_place=$$engine \
	  flow/common/synth_arrays.tcl scripts/flow_gate.tcl scripts/check_floorplan.tcl \
	  $(call ci_configs,svr_bin_engine)

# The bounds script reads the model's numerics beside the RTL.
ci-gate-coverage:
	@$(call ci_gate,coverage) --pending svr_slice:mutants $(addsuffix :coverage,$(LEVELS)) \
	  --inputs rtl tb tests/cases tests/coverage model/svr_numerics.py $(call ci_configs,$(LEVELS))

ci-gate-synthesis:
	@transform=$$($(call ci_stage_digest,$(call partition_work,svr_transform),svr_transform,synth,\
	  $(call partition_stages,svr_transform))); \
	slice=$$($(call ci_stage_digest,$(top_work),svr_slice,synth,$(TOP_STAGES))); \
	$(call ci_gate,synthesis) --pending 'early/svr_transform:*' 'early/svr_slice:*' --inputs \
	  svr_transform/synth=$$transform svr_slice/synth=$$slice flow/common/synth_arrays.tcl \
	  $(call ci_configs,svr_transform svr_slice)

# Each gate's line is printed, and its steps get a skip file when it may be skipped.
ci-gates:
	@mkdir -p $(CI_GATE_DIR); rm -f $(CI_GATE_DIR)/*.skip
	@$(foreach gate,$(CI_GATES),\
	  if $(MAKE) --no-print-directory -s ci-gate-$(gate) > $(CI_GATE_DIR)/$(gate).gate 2>&1; then \
	    for step in $(CI_GATE_$(gate)); do \
	      sed 's/^$(gate) gate: skipped, /skipped by the $(gate) gate, /' $(CI_GATE_DIR)/$(gate).gate > $(CI_GATE_DIR)/$$step.skip; \
	    done; \
	  fi; \
	  grep -v '^make.*: \*\*\* .*ci-gate-$(gate)\]' $(CI_GATE_DIR)/$(gate).gate | sed 's/^/ci: /';)

# Every step runs, and each gate's digest is written only when every step has
# passed and the inputs hash as they did before the run.
ci-record:
	@if git status --porcelain | grep -v " $(CI_RECORD)$$" | grep -q .; then \
	  echo "ci-record: the checkout has changes that are not committed, so no commit would name the pass"; exit 1; fi
	@commit=$$(git rev-parse HEAD) || exit 1; \
	$(MAKE) --no-print-directory ci CI_FORCE=1 || { echo "ci-record: a step failed, so nothing is recorded"; exit 1; }; \
	if [ "$$(git rev-parse HEAD)" != $$commit ]; then echo "ci-record: HEAD moved during the run, so nothing is recorded"; exit 1; fi; \
	$(MAKE) --no-print-directory ci-gates CI_FORCE=1 CI_GATE_DIR=$(CI_OUT)/recheck; \
	$(PYTHON) scripts/ci_gate.py record $(CI_RECORD) --commit $$commit --before $(CI_OUT)/steps \
	  --after $(CI_OUT)/recheck $(ci_gate_steps)
