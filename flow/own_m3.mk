# DERIVATIVE OWN CHECKS
# The own checks on the derivative's databases in build/m3 and its sign-off
# outputs in build/signoff/<level>_m3, with release 1.0's limits and
# constraints/stepping_b.sdc read after each level's own constraints, as its
# sign-off reads them. Results go to build/phys_m3, build/scan_m3, build/sta_m3
# and build/resetx_m3. Include this file after flow/m3.mk.
OWN_CHECKS_M3 := m3-scan-shift m3-reset-x m3-own-physical m3-flat-timing m3-clock-tree m3-model-tests

.PHONY: m3-own m3-constraints $(OWN_CHECKS_M3)

m3-own:
	@failed=""; \
	for check in $(OWN_CHECKS_M3); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "derivative own checks failed:$$failed"; exit 1; fi

# CONSTRAINTS
# Flat timing and the clock-tree check read this file in the slice's shift
# mode after constraints/svr_slice.sdc and before stepping B's. It times
# scan_en from its pin, which sign-off's shift mode holds at 1 by case
# analysis, so sign-off reads every mode without it.
M3_SHIFT_SDC := constraints/svr_slice_shift.sdc

# The timing checks stop when a sign-off configuration reads other files in a
# mode than its level's constraints and stepping B's, because they would then
# judge other constraints.
m3-constraints:
	@status=0; \
	for level in $(M3_LEVELS); do for mode in func shift; do \
	  expected=$$(echo constraints/$$level.sdc constraints/stepping_b.sdc); \
	  listed=$$($(PYTHON) scripts/mode_sdc.py signoff/$${level}_m3.toml $$mode) || { status=1; continue; }; \
	  if [ "$$listed" != "$$expected" ]; then \
	    echo "m3-constraints: signoff/$${level}_m3.toml reads '$$listed' in $$mode, the own checks '$$expected'"; \
	    status=1; \
	  fi; \
	done; done; \
	[ $$status != 0 ] || echo "m3-constraints: every mode reads the files that its sign-off configuration lists"; \
	exit $$status

# CHECKS
m3-scan-shift:
	@status=0; \
	for level in $(M3_LEVELS); do $(PYTHON) scripts/scan_shift.py --revision m3 $$level || status=1; done; \
	exit $$status

m3-reset-x: m3-package
	bash scripts/reset_x.sh --revision m3

m3-own-physical:
	@status=0; \
	for level in $(M3_LEVELS); do sh scripts/own_checks.sh --revision m3 $$level || status=1; done; \
	exit $$status

m3-flat-timing: m3-constraints
	bash scripts/flat_timing.sh --revision m3 $(addprefix --shift-sdc ,$(M3_SHIFT_SDC))

m3-clock-tree: m3-constraints
	@status=0; \
	bash scripts/clock_tree.sh --revision m3 $(addprefix --shift-sdc ,$(M3_SHIFT_SDC)) || status=1; \
	for level in $(PARTITIONS); do bash scripts/clock_tree.sh --revision m3 --level $$level || status=1; done; \
	exit $$status
