# Equivalence of the flow's last netlist with the RTL

EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600
EQUIV_STAGES  := synth/icic.v place/icic.odb cts/icic.odb route/icic.odb eco/icic.odb final/icic.odb
EQUIV_NETLIST ?= $(lastword $(wildcard $(addprefix $(BUILD)/,$(EQUIV_STAGES))))
EQUIV_PLACED  := $(BUILD)/place/icic.odb

.PHONY: equiv

# Prove the placed netlist against the RTL, then the last netlist against the placed one register for
# register, since the tree, the repairs and routing move no register and the RTL proof of the routed
# netlist in one step ends without an answer
equiv: $(BUILD)/synth/icic.v
ifeq ($(filter $(EQUIV_PLACED),$(EQUIV_NETLIST))$(filter %.odb,$(EQUIV_NETLIST)),)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/run_equiv.sh \
	  $(or $(EQUIV_NETLIST),$(BUILD)/synth/icic.v) $(EQUIV_DIR) $(BUILD)/synth/icic.v constraints/flow.sdc $(RTL_FILES)
else
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/run_equiv.sh \
	  $(EQUIV_PLACED) $(EQUIV_DIR)/placed $(BUILD)/synth/icic.v constraints/flow.sdc $(RTL_FILES)
ifneq ($(EQUIV_NETLIST),$(EQUIV_PLACED))
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/run_equiv_pair.sh \
	  $(EQUIV_PLACED) $(EQUIV_NETLIST) $(EQUIV_DIR)/layout
endif
endif

.PHONY: equiv-broken

# See the layout step fail on a copy of the last netlist with one AND gate made an OR gate
equiv-broken:
	test -r $(EQUIV_DIR)/layout/in/candidate.v || { echo "FAIL equiv-broken: run make equiv first"; exit 1; }
	mkdir -p $(EQUIV_DIR)/broken
	sed '0,/^ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' \
	  $(EQUIV_DIR)/layout/in/candidate.v > $(EQUIV_DIR)/broken/candidate.v
	cp $(EQUIV_DIR)/layout/in/golden.v $(EQUIV_DIR)/broken/golden.v
	! cmp -s $(EQUIV_DIR)/layout/in/candidate.v $(EQUIV_DIR)/broken/candidate.v
	if EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=600 tools/equiv/run_equiv_pair.sh \
	  $(EQUIV_DIR)/broken/golden.v $(EQUIV_DIR)/broken/candidate.v $(EQUIV_DIR)/broken/run; then \
	  echo "FAIL equiv-broken: the broken netlist passed"; exit 1; \
	fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_DIR)/broken/run/run.log || \
	  { echo "FAIL equiv-broken: the broken netlist got no answer of not equivalent"; exit 1; }
	echo "PASS equiv-broken: the broken netlist was found not equivalent"

# Surviving mutants of the sign-off draw that no input can bring to an output, proved against the frozen
# RTL. Mutants 29, 94 and 105 are known to the script too, but end without an answer.
MUTANT_DIR ?= $(BUILD)/equiv/mutants
MUTANTS    ?= 20

.PHONY: equiv-mutants equiv-mutants-broken

equiv-mutants:
	for mutant in $(MUTANTS); do \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=600 tools/equiv/mutant.sh $$mutant $(MUTANT_DIR)/$$mutant $(RTL_FILES) \
	    || exit 1; \
	done

# See each proof fail on a mutant of the same logic that changes the carriers
equiv-mutants-broken:
	mkdir -p $(MUTANT_DIR)
	for mutant in $(MUTANTS); do \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=600 tools/equiv/mutant.sh $$mutant-check $(MUTANT_DIR)/$$mutant-check \
	    $(RTL_FILES) > $(MUTANT_DIR)/$$mutant-check.log 2>&1; \
	  grep "^equiv: eqcheck exit" $(MUTANT_DIR)/$$mutant-check.log; \
	  if grep -q "^equiv: eqcheck exit 1 " $(MUTANT_DIR)/$$mutant-check.log; then \
	    echo "PASS equiv-mutants-broken: the proof of $$mutant found the difference of $$mutant-check"; \
	  else \
	    echo "FAIL equiv-mutants-broken: the proof of $$mutant did not find the difference of $$mutant-check"; exit 1; \
	  fi; \
	done

# The metal fix's layout against the synthesis of the patched RTL, with the spares that the fix took read as the RTL
# registers that they hold
.PHONY: fix-equiv fix-equiv-broken

fix-equiv: fix-synth fix
	mkdir -p $(FIX)/equiv_registers
	cat $(FIX_REGISTERS) > $(FIX)/equiv_registers/registers.txt
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/run_equiv_fix.sh \
	  $(FIX)/synth/icic.v $(FIX)/final/icic.odb $(FIX)/equiv $(FIX)/equiv_registers/registers.txt

# See the proof fail when the two spare registers are read the other way round
fix-equiv-broken: fix-synth fix
	mkdir -p $(FIX)/equiv_broken
	cat $(FIX_REGISTERS) | awk '/^#/ { print; next } { spare[++count] = $$1; register[count] = $$2 } \
	  END { print spare[1], register[2]; print spare[2], register[1]; for (i = 3; i <= count; i++) print spare[i], register[i] }' \
	  > $(FIX)/equiv_broken/registers.txt
	if EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=600 tools/equiv/run_equiv_fix.sh \
	  $(FIX)/synth/icic.v $(FIX)/final/icic.odb $(FIX)/equiv_broken/run $(FIX)/equiv_broken/registers.txt \
	  > $(FIX)/equiv_broken/run.log 2>&1; then \
	  echo "FAIL fix-equiv-broken: the swapped registers passed"; exit 1; \
	fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(FIX)/equiv_broken/run/run.log || \
	  { echo "FAIL fix-equiv-broken: the swapped registers got no answer of not equivalent"; exit 1; }
	echo "PASS fix-equiv-broken: the swapped registers were found not equivalent"
