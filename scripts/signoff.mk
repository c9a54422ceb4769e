# Full sign-off of the routed block and the project's own checks on it

SIGNOFF_DIR  ?= $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-command signoff-lvs signoff-checks flow-gate

# Run the command and the project's checks on 1.2's layout and on the metal fix of 1.3, each even when another
# fails, and fail if any failed. The two commands run one after the other on SIGNOFF_JOBS threads each, and
# 1.2's own checks run beside the fix's command. Side by side (SIGNOFF_SIDE_BY_SIDE=1, with SIGNOFF_JOBS=4)
# finished no sooner, because each level's DRC windows waited behind the other checks of its run.
SIGNOFF_SIDE_BY_SIDE ?= 0

signoff: $(BUILD)/final/icic.gds
	$(MAKE) --no-print-directory fix-gds fix-synth fix-src BUILD=$(BUILD)
	status=0; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	  $(MAKE) --no-print-directory signoff-level-fix BUILD=$(BUILD) > $(BUILD)/signoff-fix.log 2>&1 & fix=$$!; \
	  $(MAKE) --no-print-directory signoff-level BUILD=$(BUILD) || status=1; \
	  wait $$fix || status=1; \
	  cat $(BUILD)/signoff-fix.log; \
	else \
	  $(MAKE) --no-print-directory signoff-command BUILD=$(BUILD) || status=1; \
	  $(MAKE) --no-print-directory signoff-checks BUILD=$(BUILD) > $(BUILD)/signoff-checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory signoff-fix-command BUILD=$(BUILD) || status=1; \
	  wait $$checks || status=1; \
	  cat $(BUILD)/signoff-checks.log; \
	  $(MAKE) --no-print-directory signoff-fix-checks BUILD=$(BUILD) || status=1; \
	fi; \
	exit $$status

.PHONY: signoff-level signoff-level-fix

# One level: the command and then the project's checks, both even when the other fails
signoff-level:
	status=0; \
	$(MAKE) --no-print-directory signoff-command BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-checks BUILD=$(BUILD) || status=1; \
	exit $$status

signoff-level-fix:
	status=0; \
	$(MAKE) --no-print-directory signoff-fix-command BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-fix-checks BUILD=$(BUILD) || status=1; \
	exit $$status

# Run every check of the sign-off command on the final layout; SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff-command: $(BUILD)/final/icic.gds
	signoff run signoff/icic.toml -D build=$(BUILD) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Run the sign-off LVS alone on the final GDS, in a folder of its own
signoff-lvs: $(BUILD)/final/icic.gds
	signoff run signoff/icic.toml -D build=$(BUILD) --only lvs --out $(BUILD)/signoff/lvs -j $(SIGNOFF_JOBS)

# Run the checks that sign-off does not make, every one even when an earlier one fails
FINAL_CHECKS = check-slvt check-floorplan check-clock-tree check-gds-layers check-spares timing-correlation scan-chains scan-shift \
               reset-x-netlist equiv check-views-sdc check-lef check-liberty

signoff-checks: $(BUILD)/final/icic.gds $(BUILD)/eco/icic.spef
	failed=""; \
	for check in $(FINAL_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) \
	    SLVT_DESIGN=$(BUILD)/final/icic.def CHECK_GDS=$(BUILD)/final/icic.gds \
	    CLOCK_DB=$(BUILD)/final/icic.odb CLOCK_SPEF=$(BUILD)/eco/icic.spef \
	    SCAN_DB=$(BUILD)/final/icic.odb RESET_X_NETLIST=$(BUILD)/final/icic.v \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: own checks:$$failed"; exit 1; fi; \
	echo "PASS: own checks on the final layout"

# Hold the last routed step to the CI gate: constraints, slack, placement, supplies, wires and router markers
GATE_STEP ?= eco
GATE_DIR  ?= $(BUILD)/gate

flow-gate: $(BUILD)/$(GATE_STEP)/icic.spef
	mkdir -p $(GATE_DIR)
	for mode in func shift; do \
	  GATE_STEP=$(GATE_STEP) GATE_MODE=$$mode $(RUN_PNR) scripts/flow_gate.tcl > $(GATE_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(GATE_DIR)/$$mode.log; exit 1; }; \
	done
	python3 scripts/flow_gate.py --log func=$(GATE_DIR)/func.log --log shift=$(GATE_DIR)/shift.log \
	  --drc $(BUILD)/$(GATE_STEP)/drc.rpt
