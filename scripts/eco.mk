# Metal fixes: the patched sources, their synthesis, the fix on a routed database and its sign-off. The variables
# below describe the first fix, release 1.3 on the layout of 1.2, and scripts/eco2.mk sets them for the second.

FIX           ?= $(BUILD)/fix
FIX_STEP      := $(patsubst $(BUILD)/%,%,$(FIX))/final
FIX_SRC       := $(FIX)/src
FIX_PATCHES   ?= $(sort $(wildcard eco/*.patch))
FIX_COPY      := rtl tb tests model tools constraints design.json
FIX_BASE      ?= $(BUILD)/final
FIX_SCRIPT    ?= flow/fix.tcl
FIX_CONFIG    ?= signoff/icic_eco1.toml
FIX_REGISTERS ?= eco/registers.txt
FIX_VIEW_NAME ?= icic_eco1
FIX_NETS      ?= fix_
FIX_EXTRA_CHECKS ?=
FIX_UNITS     ?= regfile

.PHONY: fix-src test-fix

# Copy the frozen sources and apply the fix's patches to the copy
fix-src: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: $(FIX_PATCHES) eco/design.py design.json $(shell find rtl tb tests model tools constraints -type f -not -name '*.pyc')
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(FIX_COPY) $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design.py --design design.json --root $(FIX_SRC) --out $(FIX_SRC)/design.json

# The patched copy's constraints come with it
$(FIX_SRC)/constraints/%.sdc: $(FIX_SRC)/design.json ;

# Sign-off's source checks on the patched copy (the lock, the design and every run of the patched bench), and the
# patched unit benches
test-fix: $(FIX_SRC)/design.json
	signoff run $(FIX_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(FIX)/signoff_test -j 8
	for unit in $(FIX_UNITS); do BUILD_DIR=$(abspath $(FIX))/units/$$unit sh $(FIX_SRC)/tests/units/$$unit/run.sh || exit 1; done

# RTL of the patched copy, in the order of its design description
FIX_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_SRC)/design.json"))["files"]))')

.PHONY: fix-synth fix fix-gds fix-route fix-gate

# Synthesis of the patched RTL, which the fix's final netlist is proved equal to
fix-synth: $(FIX)/synth/icic.v

$(FIX)/synth/icic.v: $(FIX_SRC)/design.json $(SDC_DIR)/flow.sdc tools/synth.tcl | kit
	mkdir -p $(FIX)/synth
	$(call logged,$(RUN_SYNTH) $(FIX)/synth $(SDC_DIR)/flow.sdc $(FIX_RTL),$(FIX)/synth/synth.log)
	cat $(FIX)/synth/area.rpt

# The fix on its base layout: spare cells rewired and the changed nets routed on M2 to M4
fix: $(FIX)/final/icic.def

$(FIX)/final/icic.def: $(FIX_BASE)/icic.def $(FIX_SCRIPT) flow/fix_common.tcl flow/settings.tcl $(SDC_DIR)/func.sdc \
                       tools/layout_hooks.tcl
	mkdir -p $(FIX)/final
	$(call logged,$(RUN_PNR) $(FIX_SCRIPT),$(FIX)/final/fix.log)
	grep -E "^fix( route)?: [0-9]" $(FIX)/final/fix.log

# The fix's GDS, merged with the cells' layouts
fix-gds: $(FIX)/final/icic.gds

$(FIX)/final/icic.gds: $(FIX)/final/icic.def flow/stream.py
	$(call logged,$(KLAYOUT) -zz -rd def_=$< -rd kit=$(KIT) -rd out=$@ -r flow/stream.py,$(FIX)/final/stream.log)
	grep "^stream: " $(FIX)/final/stream.log

# Timing of the fix on its extracted wires, in each mode at both corners
fix-route: $(FIX)/final/func.rpt $(FIX)/final/shift.rpt

$(FIX)/final/%.rpt: $(FIX)/final/icic.spef flow/timing.tcl $(SDC_DIR)/%.sdc
	$(call logged,MODE=$* STEP=$(FIX_STEP) $(RUN_PNR) flow/timing.tcl,$(FIX)/final/$*.log)
	grep -v "^read " $(FIX)/final/$*.log > $@
	grep "^$(FIX_STEP) $*" $@

# The layout gate on the fix: constraints, slack, placement, supplies, wires and router markers
fix-gate: $(FIX)/final/icic.spef
	$(MAKE) --no-print-directory flow-gate GATE_STEP=$(FIX_STEP) GATE_DIR=$(FIX)/gate

.PHONY: fix-paths fix-masks fix-masks-broken fix-spares fix-views fix-views-update

# Slack of every path through the fix's new nets, at SS and FF in the functional mode
fix-paths: $(FIX)/final/icic.spef scripts/fix_paths.tcl
	$(call logged,MODE=func FIX_STEP=$(FIX_STEP) FIX_NETS=$(FIX_NETS) $(RUN_PNR) scripts/fix_paths.tcl,$(FIX)/final/paths_func.log)
	grep "^fix_paths" $(FIX)/final/paths_func.log | tee $(FIX)/final/paths_func.rpt

# The masks of the base layout and the fix compared layer by layer; M5 to M7 and V4 to V6 must not change
FIX_HELD = M5 M6 M7 V4 V5 V6

fix-masks: $(FIX_BASE)/icic.gds $(FIX)/final/icic.gds scripts/compare_masks.py
	python3 scripts/compare_masks.py --old $(FIX_BASE)/icic.gds --new $(FIX)/final/icic.gds \
	  --held $(FIX_HELD) | tee $(FIX)/final/masks.rpt; exit $${PIPESTATUS[0]}

# The comparison must fail on a copy of the fix's GDS with one more M5 shape
fix-masks-broken: $(FIX)/final/icic.gds scripts/compare_masks.py
	mkdir -p $(FIX)/broken
	python3 -c "import klayout.db as k; l = k.Layout(); l.read('$(FIX)/final/icic.gds'); \
	  l.top_cell().shapes(l.layer(50, 0)).insert(k.Box(20000, 20000, 20100, 21000)); l.write('$(FIX)/broken/m5.gds')"
	if python3 scripts/compare_masks.py --old $(FIX)/final/icic.gds --new $(FIX)/broken/m5.gds \
	    --held $(FIX_HELD) > $(FIX)/broken/m5.log; then \
	  echo "FAIL: the comparison passed a changed M5"; exit 1; fi
	grep "^FAIL\|held layers changed" $(FIX)/broken/m5.log
	@echo "PASS: the mask comparison fails on a changed M5"

# Spares used and left by cluster on the fix's layout
fix-spares: $(FIX)/final/icic.def scripts/spare_use.py
	python3 scripts/spare_use.py --def $(FIX)/final/icic.def | tee $(FIX)/final/spares.rpt

# Views of the fix, beside those of 1.2
FIX_VIEW_VARS = VIEWS_DIR=$(FIX)/views FINAL_DIR=$(FIX)/final VIEW_STEP=$(FIX_STEP)

fix-views:
	$(MAKE) --no-print-directory view-files $(FIX_VIEW_VARS)

views: fix-views

FIX_CONTRACT_VIEWS = $(addprefix $(FIX)/views/,icic.lef $(MODELS))

.PHONY: fix-contract-views

fix-contract-views: $(FIX)/final/icic.def
	$(MAKE) --no-print-directory $(FIX_CONTRACT_VIEWS) $(FIX_VIEW_VARS)

fix-views-update: fix-contract-views
	for view in icic.lef $(MODELS); do cp $(FIX)/views/$$view views/$${view/icic/$(FIX_VIEW_NAME)}; done

# Sign-off of the fix and the project's checks on its layout
FIX_SIGNOFF_DIR ?= $(BUILD)/signoff/$(notdir $(FIX))

.PHONY: signoff-fix-command signoff-fix-checks

signoff-fix-command: $(FIX)/final/icic.gds $(FIX)/synth/icic.v fix-contract-views
	signoff run $(FIX_CONFIG) -D build=$(BUILD) --out $(FIX_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

FIX_CHECKS = check-slvt check-clock-tree check-gds-layers check-spares fix-spares fix-paths fix-masks timing-correlation \
             scan-chains scan-shift reset-x-netlist fix-equiv check-views-sdc check-lef check-liberty $(FIX_EXTRA_CHECKS)
FIX_CHECK_VARS = SLVT_DESIGN=$(FIX)/final/icic.def CHECK_GDS=$(FIX)/final/icic.gds SPARES_DEF=$(FIX)/final/icic.def \
                 CLOCK_DB=$(FIX)/final/icic.odb CLOCK_SPEF=$(FIX)/final/icic.spef SCAN_DB=$(FIX)/final/icic.odb \
                 SCAN_DIR=$(FIX)/scan_test RESET_X_NETLIST=$(FIX)/final/icic.v CHECKS_DIR=$(FIX)/checks \
                 CORRELATION_STEP=$(FIX_STEP) CORRELATION_DIR=$(FIX)/correlation SIGNOFF_DIR=$(FIX_SIGNOFF_DIR) \
                 CROSSING_STEP=$(FIX_STEP) \
                 $(FIX_VIEW_VARS)

signoff-fix-checks: $(FIX)/final/icic.gds $(FIX)/final/icic.spef
	failed=""; \
	for check in $(FIX_CHECKS); do \
	  echo "=== $$check (fix)"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) $(FIX_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: own checks on the fix:$$failed"; exit 1; fi; \
	echo "PASS: own checks on the fix's layout"

# Picture of the fix for runs/: the spares it takes and its new wires over the units that it changes
FIX_PICTURE ?= runs/fix.png
FIX_PICTURE_ARGS ?=

.PHONY: fix-picture

fix-picture: $(FIX)/final/icic.def $(FIX_BASE)/icic.def scripts/fix_picture.py
	python3 scripts/fix_picture.py --def $(FIX)/final/icic.def --old $(FIX_BASE)/icic.def --lef $(PICTURE_LEFS) \
	  --out $(FIX_PICTURE) $(FIX_PICTURE_ARGS)

# Sign-off's DRC judges a draw of the die's windows: list those that hold the fix's new wires and whether the
# release run, or a run of another draw, judged them
FIX_DRC_RUNS ?= $(FIX_SIGNOFF_DIR) $(wildcard $(FIX)/signoff_drc_*)

.PHONY: fix-drc-seed fix-drc-windows

fix-drc-seed: $(FIX)/final/icic.gds
	signoff run $(FIX_CONFIG) -D build=$(BUILD) --only drc --seed $(SEED) --out $(FIX)/signoff_drc_$(SEED) \
	  -j $(SIGNOFF_JOBS)

fix-drc-windows: $(FIX)/final/icic.def $(FIX_BASE)/icic.def scripts/drc_windows.py
	python3 scripts/drc_windows.py --old $(FIX_BASE)/icic.def --new $(FIX)/final/icic.def --signoff $(FIX_DRC_RUNS)
