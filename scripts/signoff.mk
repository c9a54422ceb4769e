# Full sign-off of the routed block and the project's own checks on it

SIGNOFF_DIR  ?= $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-command signoff-lvs signoff-checks flow-gate

# Run the command and the project's checks on each level in turn: 1.2's layout, the metal fix of 1.3 and that of
# 1.4, each even when another fails, and fail if any failed. The commands run one after the other on SIGNOFF_JOBS
# threads each, and each level's own checks run beside the next level's command. Two commands side by side
# finished no sooner, because each level's DRC windows waited behind the other checks of its run.
SIGNOFF_LEVELS ?= icic icic_eco1 icic_eco2

signoff: $(BUILD)/final/icic.gds
	$(MAKE) --no-print-directory fix-gds fix-synth fix-src fix2-gds fix2-synth fix2-src BUILD=$(BUILD)
	status=0; checks=""; previous=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  case $$level in \
	    icic) part="" ;; \
	    icic_eco1) part=-fix ;; \
	    icic_eco2) part=-fix2 ;; \
	    *) echo "FAIL: no level $$level"; exit 1 ;; \
	  esac; \
	  $(MAKE) --no-print-directory signoff$$part-command BUILD=$(BUILD) || status=1; \
	  if [ -n "$$checks" ]; then wait $$checks || status=1; cat $(BUILD)/signoff-checks$$previous.log; fi; \
	  $(MAKE) --no-print-directory signoff$$part-checks BUILD=$(BUILD) > $(BUILD)/signoff-checks$$part.log 2>&1 & \
	  checks=$$!; previous=$$part; \
	done; \
	wait $$checks || status=1; cat $(BUILD)/signoff-checks$$previous.log; \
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
