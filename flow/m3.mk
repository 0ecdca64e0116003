# DERIVATIVE AT M = 3
# The derivative builds release 1.0's frozen RTL with the package's M set to 3.
# Its package is generated into its own build folder, so that rtl/ and every
# stage stamp of release 1.0 stay as they are.
M3_BUILD ?= $(PARTITION_BUILD)/m3
M3_PACKAGE := $(M3_BUILD)/rtl/svr_pkg.sv

.PHONY: m3-package

# Written again on every call (the file keeps its date when the content is the
# same), so a change of rtl/svr_pkg.sv can never leave a stale copy.
m3-package:
	@$(PYTHON) scripts/derive_package.py rtl/svr_pkg.sv $(M3_PACKAGE) --set M=3

# CASES AND MODEL TESTS
# The derivative's bench cases come from the same model built for its package,
# into their own folder, which the bench reaches through +case_dir.
M3_CASES := tests/cases_m3

.PHONY: m3-cases m3-model-tests

m3-cases: m3-package
	$(PYTHON) model/make_cases.py --package $(M3_PACKAGE) --out $(M3_CASES)

m3-model-tests: m3-package
	SVR_PACKAGE=$(M3_PACKAGE) SVR_CASES=$(M3_CASES) $(PYTHON) -m pytest -q tests/model

# BENCH, MUTANTS AND COVERAGE
# The derivative's lanes, as release 1.0's ci-bench and ci-coverage run them.
M3_CHECKS_OUT := build/signoff-ci/m3

.PHONY: m3-bench m3-coverage

m3-bench: m3-package
	signoff run signoff/svr_slice_m3.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out $(M3_CHECKS_OUT)/bench

m3-coverage: m3-package
	$(PYTHON) tests/coverage/saturation_bounds.py signoff/svr_bin_engine_m3.coverage.toml \
	  signoff/svr_transform_m3.coverage.toml signoff/svr_slice_m3.coverage.toml
	signoff run signoff/svr_bin_engine_m3.toml -j $(NUM_CORES) --only coverage --out $(M3_CHECKS_OUT)/coverage/svr_bin_engine
	signoff run signoff/svr_transform_m3.toml -j $(NUM_CORES) --only coverage --out $(M3_CHECKS_OUT)/coverage/svr_transform
	signoff run signoff/svr_slice_m3.toml -j $(NUM_CORES) --only coverage --out $(M3_CHECKS_OUT)/coverage/svr_slice
