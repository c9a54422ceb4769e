# Equivalence of the flow's last netlist with the RTL

EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600
EQUIV_STAGES  := synth/icic.v place/icic.odb cts/icic.odb route/icic.odb eco/icic.odb final/icic.odb
EQUIV_NETLIST ?= $(lastword $(wildcard $(addprefix $(BUILD)/,$(EQUIV_STAGES))))

.PHONY: equiv

equiv: $(BUILD)/synth/icic.v
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/run_equiv.sh \
	  $(or $(EQUIV_NETLIST),$(BUILD)/synth/icic.v) $(EQUIV_DIR) $(BUILD)/synth/icic.v constraints/flow.sdc $(RTL_FILES)
