# Hand-off views of the final layout and their checks

VIEWS_DIR ?= $(BUILD)/views
FINAL_DIR ?= $(BUILD)/final
VIEW_STEP ?= final
MODELS = icic_SS.lib icic_FF.lib icic_shift_SS.lib icic_shift_FF.lib
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,icic.gds icic.lef $(MODELS) icic_SS.spef icic_FF.spef \
               icic.v icic_physical.v icic_func.sdc icic_shift.sdc)

.PHONY: views view-files views-update check-views-sdc check-views-sdc-broken check-lef check-lef-broken check-liberty check-liberty-broken

views: view-files

view-files: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Views of one layout step, written where VIEWS_DIR says
RUN_VIEWS_STEP = VIEW_STEP=$(VIEW_STEP) VIEWS_DIR=$(VIEWS_DIR) $(RUN_VIEWS)

# Copy the contract views into views/ after the layout changes, since sign-off compares the committed ones with a rebuild
CONTRACT_VIEWS = $(addprefix $(VIEWS_DIR)/,icic.lef $(MODELS))

views-update: $(CONTRACT_VIEWS)
	cp $(CONTRACT_VIEWS) views/

signoff-command: $(CONTRACT_VIEWS)

# GDS, merged with the cells' layouts when the final layout was streamed
$(VIEWS_DIR)/icic.gds: $(FINAL_DIR)/icic.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract and netlists
$(VIEWS_DIR)/icic_abstract.lef $(VIEWS_DIR)/icic.v $(VIEWS_DIR)/icic_physical.v &: $(FINAL_DIR)/icic.def \
    flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	$(call logged,$(RUN_VIEWS_STEP) flow/views.tcl,$(VIEWS_DIR)/views.log)

$(VIEWS_DIR)/icic.lef: $(VIEWS_DIR)/icic_abstract.lef scripts/views_lef.py $(KIT)/asap7_tech_m7.lef
	python3 scripts/views_lef.py --abstract $< --tech $(KIT)/asap7_tech_m7.lef --out $@

# Parasitics of both corners: the final layout's, extracted as sign-off extracts them, with one set of rules
$(VIEWS_DIR)/icic_SS.spef $(VIEWS_DIR)/icic_FF.spef &: $(FINAL_DIR)/icic.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $(VIEWS_DIR)/icic_SS.spef
	cp $< $(VIEWS_DIR)/icic_FF.spef

# Timing model of each mode and corner on its parasitics, each in a session of its own, then the guard band that
# makes it pessimistic where the writer's ideal clock pin reads better than sign-off. The functional models keep
# their names without the mode.
define timing_model
$(call logged,MODE=$(1) CORNER=$(2) $(RUN_VIEWS_STEP) flow/views_timing.tcl,$(VIEWS_DIR)/timing_$(3).log)
grep "^views" $(VIEWS_DIR)/timing_$(3).log
python3 scripts/views_guard.py --mode $(1) --corner $(2) --model $(VIEWS_DIR)/icic_$(3)_unguarded.lib --out $@
endef

$(VIEWS_DIR)/icic_%.lib: $(VIEWS_DIR)/icic_%.spef $(FINAL_DIR)/icic.def flow/views_timing.tcl flow/settings.tcl \
    $(SDC_DIR)/func.sdc scripts/views_guard.py
	$(call timing_model,func,$*,$*)

$(VIEWS_DIR)/icic_shift_%.lib: $(VIEWS_DIR)/icic_%.spef $(FINAL_DIR)/icic.def flow/views_timing.tcl \
    flow/settings.tcl $(SDC_DIR)/shift.sdc scripts/views_guard.py
	$(call timing_model,shift,$*,shift_$*)

# Constraints of each mode, written flat on the slow corner's parasitics
$(VIEWS_DIR)/icic_func.sdc $(VIEWS_DIR)/icic_shift.sdc: $(VIEWS_DIR)/icic_%.sdc: $(VIEWS_DIR)/icic_SS.spef \
    flow/views_sdc.tcl $(SDC_DIR)/%.sdc
	$(call logged,MODE=$* $(RUN_VIEWS_STEP) flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log)
	python3 scripts/check_sdc_flat.py $@ || { rm -f $@; exit 1; }

# Check that the flat constraints leave nothing to a helper or a variable
check-views-sdc: $(VIEWS_DIR)/icic_func.sdc $(VIEWS_DIR)/icic_shift.sdc
	python3 scripts/check_sdc_flat.py $^

# The same check must fail on a copy that sources a helper and on one that keeps a variable
check-views-sdc-broken: $(VIEWS_DIR)/icic_func.sdc
	mkdir -p $(VIEWS_DIR)/broken
	{ cat $<; echo "source /opt/signoff/sdc.tcl"; } > $(VIEWS_DIR)/broken/sourced.sdc
	sed -e '0,/^set_load -pin_load [0-9.]*/s//set_load -pin_load $$load/' $< > $(VIEWS_DIR)/broken/variable.sdc
	for copy in sourced variable; do \
	  if python3 scripts/check_sdc_flat.py $(VIEWS_DIR)/broken/$$copy.sdc > $(VIEWS_DIR)/broken/$$copy.log; then \
	    echo "FAIL: the check passed the $$copy copy"; exit 1; fi; \
	  grep "^FAIL" $(VIEWS_DIR)/broken/$$copy.log; \
	done
	@echo "PASS: the flat constraint check fails on both broken copies"

# Check the abstract against the final layout
CHECK_LEF = python3 scripts/check_lef.py --def $(FINAL_DIR)/icic.def

check-lef: $(VIEWS_DIR)/icic.lef $(FINAL_DIR)/icic.def
	$(CHECK_LEF) --lef $<

# The same check must fail on a copy with a signal pin on the wrong layer, and on one with a supply pin on M8
check-lef-broken: $(VIEWS_DIR)/icic.lef $(FINAL_DIR)/icic.def
	mkdir -p $(VIEWS_DIR)/broken
	sed -e '0,/LAYER M5 ;/s//LAYER M6 ;/' $< > $(VIEWS_DIR)/broken/moved_pin.lef
	if $(CHECK_LEF) --lef $(VIEWS_DIR)/broken/moved_pin.lef > $(VIEWS_DIR)/broken/moved_pin.log; then \
	  echo "FAIL: the check passed a pin on the wrong layer"; exit 1; fi
	grep "FAIL shapes" $(VIEWS_DIR)/broken/moved_pin.log
	sed -e '0,/LAYER M7 ;/s//LAYER M8 ;/' $< > $(VIEWS_DIR)/broken/supply_m8.lef
	if $(CHECK_LEF) --lef $(VIEWS_DIR)/broken/supply_m8.lef > $(VIEWS_DIR)/broken/supply_m8.log; then \
	  echo "FAIL: the check passed a supply pin on M8"; exit 1; fi
	grep "FAIL layers" $(VIEWS_DIR)/broken/supply_m8.log
	@echo "PASS: the LEF check fails on both broken copies"

# Time the models of each mode in a harness against the flat block at each corner, both modes even when the first
# fails
LIBERTY_VIEWS = $(addprefix $(VIEWS_DIR)/,$(MODELS) icic_SS.spef icic_FF.spef icic.v icic_func.sdc icic_shift.sdc)
CHECK_LIBERTY = python3 scripts/check_liberty.py --signoff $(SIGNOFF_DIR)

check-liberty: $(LIBERTY_VIEWS)
	status=0; \
	for mode in func shift; do \
	  $(CHECK_LIBERTY) --mode $$mode --views $(VIEWS_DIR) --out $(VIEWS_DIR)/harness/$$mode || status=1; \
	done; \
	exit $$status

# The same check must fail in each mode on a copy whose fast models hold the slow corner's arcs, as when both
# corners are loaded. A fast row may still pass where the slow arcs read less than the tolerance below sign-off, as
# the rst_fab_n hold does on the layout of release 1.1.
check-liberty-broken: $(LIBERTY_VIEWS)
	mkdir -p $(VIEWS_DIR)/broken/mixed
	for file in icic_SS.lib icic_shift_SS.lib icic_SS.spef icic_FF.spef icic.v icic_func.sdc icic_shift.sdc; do \
	  ln -sf $(abspath $(VIEWS_DIR))/$$file $(VIEWS_DIR)/broken/mixed/$$file; done
	sed -e 's/^library (icic_SS)/library (icic_FF)/' $(VIEWS_DIR)/icic_SS.lib > $(VIEWS_DIR)/broken/mixed/icic_FF.lib
	sed -e 's/^library (icic_shift_SS)/library (icic_shift_FF)/' $(VIEWS_DIR)/icic_shift_SS.lib \
	  > $(VIEWS_DIR)/broken/mixed/icic_shift_FF.lib
	for mode in func shift; do \
	  if $(CHECK_LIBERTY) --mode $$mode --views $(VIEWS_DIR)/broken/mixed --out $(VIEWS_DIR)/broken/mixed/harness/$$mode \
	      > $(VIEWS_DIR)/broken/mixed_$$mode.log; then \
	    echo "FAIL: the check passed a fast $$mode model with slow arcs"; exit 1; fi; \
	  grep "^FAIL FF" $(VIEWS_DIR)/broken/mixed_$$mode.log || exit 1; \
	  grep "^PASS FF" $(VIEWS_DIR)/broken/mixed_$$mode.log || true; \
	done
	@echo "PASS: the Liberty check fails on the broken copies of both modes"
