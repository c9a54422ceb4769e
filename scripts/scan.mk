# Scan chain list and shift simulation

SCAN_DB      ?= $(BUILD)/place/icic.odb
SCAN_STAGE   ?= $(notdir $(patsubst %/,%,$(dir $(SCAN_DB))))
SCAN_DIR     ?= $(BUILD)/scan_test/$(SCAN_STAGE)
SCAN_CHAINS  ?= $(SCAN_DIR)/chains.txt
SCAN_NETLIST ?= $(SCAN_DIR)/icic.v
SCAN_SIM_DIR ?= $(SCAN_DIR)/shift
SCAN_THREADS ?= 4

.PHONY: scan-chains scan-shift scan-shift-broken

# List the chains of a placed or routed database, check them and write its netlist
scan-chains: $(SCAN_DIR)/chains.txt

$(SCAN_DIR)/chains.txt $(SCAN_DIR)/icic.v &: $(SCAN_DB) scripts/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_DIR)/chains.txt SCAN_NETLIST=$(SCAN_DIR)/icic.v \
	  $(PNR) -exit -no_init -no_splash -threads $(SCAN_THREADS) scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1; \
	  status=$$?; grep -E "^(scan_chains:|chain |  *[0-9]+  scan_in|PASS|FAIL)" $(SCAN_DIR)/chains.log; \
	  if [ $$status -ne 0 ]; then rm -f $(SCAN_DIR)/icic.v; exit 1; fi

# Shift a pattern through every chain of the netlist and every flop on it
scan-shift: $(SCAN_CHAINS) $(SCAN_NETLIST)
	tools/scan_sim.sh $(SCAN_SIM_DIR) $(SCAN_CHAINS) $(SCAN_NETLIST)

# The shift must fail on a chain list with two flops swapped, and on a netlist with one scan input moved
SCAN_BROKEN = $(SCAN_DIR)/broken

scan-shift-broken: $(SCAN_CHAINS) $(SCAN_NETLIST)
	mkdir -p $(SCAN_BROKEN)
	python3 tests/scan/break_inputs.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_BROKEN)
	if tools/scan_sim.sh $(SCAN_BROKEN)/swapped $(SCAN_BROKEN)/swapped.txt $(SCAN_NETLIST) > $(SCAN_BROKEN)/swapped.log; then \
	  echo "FAIL: the shift passed a chain list with two flops swapped"; exit 1; fi
	grep "chain 5 failed" $(SCAN_BROKEN)/swapped.log
	if tools/scan_sim.sh $(SCAN_BROKEN)/rewired $(SCAN_CHAINS) $(SCAN_BROKEN)/rewired.v > $(SCAN_BROKEN)/rewired.log; then \
	  echo "FAIL: the shift passed a netlist with a scan input moved"; exit 1; fi
	grep "chain 8 failed" $(SCAN_BROKEN)/rewired.log
	@echo "PASS: the shift fails on both broken inputs"
