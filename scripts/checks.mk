# Project checks beyond sign-off

CHECKS_DIR  ?= $(BUILD)/checks
SLVT_DESIGN ?= $(firstword $(wildcard $(BUILD)/place/icic.def) $(BUILD)/synth/icic.v)
CHECK_GDS   ?= $(BUILD)/final/icic.gds

.PHONY: check-slvt check-gds-layers check-scripts

# Check the SLVT share of the latest netlist or placement
check-slvt:
	python3 scripts/check_slvt.py $(SLVT_DESIGN)

# Check that nothing in the layout lies above M7
check-gds-layers:
	python3 scripts/check_gds_layers.py $(CHECK_GDS)

# Run the check scripts on their good and bad inputs
check-scripts:
	sh tests/checks/run.sh $(CHECKS_DIR)/inputs
