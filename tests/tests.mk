# Project tests: sign-off's function checks, the model, the unit benches and the check scripts

TEST_DIR ?= $(BUILD)/tests

.PHONY: test test-signoff test-model test-cases test-units test-xrandom test-checks duty

test: test-signoff test-fix test-fix2 test-model test-cases test-units test-xrandom test-checks

# Run sign-off's source-only checks: the lock, the design, every bench run, coverage and mutants
test-signoff:
	signoff run signoff/icic.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(TEST_DIR)/signoff -j 8

# Run the model's own tests, require every saturation bound of the transform in the cases, and write
# the unit vectors with their read-back check
test-model:
	python3 tests/test_model.py
	python3 model/saturation.py
	python3 model/unit_vectors.py --out $(TEST_DIR)/vectors

# Regenerate the committed cases and require them unchanged
test-cases:
	rm -rf $(TEST_DIR)/cases
	python3 model/make_cases.py --out $(TEST_DIR)/cases
	diff -r tests/cases $(TEST_DIR)/cases
	@echo "PASS: the committed cases equal the generator's output"

# Run every unit bench on the shared vectors
UNITS := fitter impulse copy fft weight equalizer regen mem

test-units: test-model
	for unit in $(UNITS); do VECTORS=$(abspath $(TEST_DIR))/vectors tests/units/$$unit/run $(TEST_DIR) || exit 1; done
	BUILD_DIR=$(TEST_DIR)/units/regfile tests/units/regfile/run.sh
	tests/units/top/run $(TEST_DIR)
	BUILD_DIR=$(TEST_DIR)/units/tb_selftest tests/units/tb_selftest/run.sh

# Run every bench run again with each explicit X random, so that an idle macro's read data is random
test-xrandom:
	tests/xrandom/run $(TEST_DIR)

# Count each macro's clocked cycles on the workload, in the window that sign-off's power check counts
duty:
	FROM_NS=40035 TO_NS=902304 tests/power/run $(TEST_DIR)

# Run the check scripts and the flow gate on their good and bad inputs, and the four-state reset check on the RTL
test-checks:
	sh tests/checks/run.sh $(TEST_DIR)/checks/inputs
	sh tests/checks/flow_gate_run.sh $(TEST_DIR)/checks/flow_gate
	$(MAKE) reset-x CHECKS_DIR=$(TEST_DIR)/checks
