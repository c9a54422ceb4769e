# Router and simulator runs of the project checks

CHECK_THREADS ?= 4
CLOCK_DB      ?= $(BUILD)/cts/icic.odb
CLOCK_SPEF    ?=

.PHONY: check-clock-tree

# Measure the core clock tree at the slow corner
check-clock-tree:
	DESIGN_DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) $(PNR) -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	  scripts/check_clock_tree.tcl

# Simulate the reset in four states
CHECKS_DIR      ?= $(BUILD)/checks
RESET_X_NETLIST ?= $(BUILD)/synth/icic.v

.PHONY: reset-x reset-x-netlist

reset-x:
	tools/reset_x.sh $(CHECKS_DIR)/reset_x/rtl rtl $(RTL_FILES)

reset-x-netlist: $(RESET_X_NETLIST)
	tools/reset_x.sh $(CHECKS_DIR)/reset_x/netlist netlist $(RESET_X_NETLIST)
