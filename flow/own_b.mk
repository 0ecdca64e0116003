# STEPPING B OWN CHECKS
# The own checks on stepping B's databases and sign-off outputs, with the base's
# limits and stepping B's constraint overlay. Results go to build/phys_b,
# build/scan_b and build/sta_b. The reset simulation, the unit benches and the
# model's tests read the RTL, which the ECO leaves as it is, so they run once in
# signoff-own.
OWN_CHECKS_B := own-physical-b scan-shift-b flat-timing-b clock-tree-b

.PHONY: signoff-own-b $(OWN_CHECKS_B)

signoff-own-b:
	@failed=""; \
	for check in $(OWN_CHECKS_B); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "stepping B own checks failed:$$failed"; exit 1; fi

own-physical-b:
	@status=0; \
	for level in $(LEVELS); do sh scripts/own_checks.sh --revision b $$level || status=1; done; \
	exit $$status

scan-shift-b:
	@status=0; \
	for level in $(LEVELS); do $(PYTHON) scripts/scan_shift.py --revision b $$level || status=1; done; \
	exit $$status

flat-timing-b:
	bash scripts/flat_timing.sh --revision b

clock-tree-b:
	@status=0; \
	bash scripts/clock_tree.sh --revision b || status=1; \
	for level in svr_bin_engine svr_transform; do bash scripts/clock_tree.sh --revision b --level $$level || status=1; done; \
	exit $$status
