# Skrymir-ICIC build

BUILD   ?= build
KIT     := $(BUILD)/kit
SDC_DIR ?= constraints
export BUILD KIT SDC_DIR

SHELL := /bin/bash

# Run a step with its log, and show the log's end when it fails
logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

include tools/tools.mk
include tools/flow.mk
include scripts/checks.mk tools/checks.mk tools/equiv/equiv.mk tests/tests.mk scripts/scan.mk scripts/signoff.mk scripts/views.mk scripts/decap.mk scripts/eco.mk \
        scripts/eco2.mk

# RTL in the order of design.json, which the sign-off RTL check reads too
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: kit synth floorplan place timing early check-floorplan check-floorplan-broken picture clean
.PHONY: cts route gds stream-broken route-picture spare-picture power-sources

# Seven-layer kit variant
kit: $(KIT)/asap7_tech_m7.lef

$(KIT)/asap7_tech_m7.lef: flow/setup
	flow/setup $(KIT)

# Synthesis at the slow corner
synth: $(BUILD)/synth/icic.v

$(BUILD)/synth/icic.v: $(RTL_FILES) constraints/flow.sdc tools/synth.tcl | kit
	mkdir -p $(BUILD)/synth
	$(call logged,$(RUN_SYNTH) $(BUILD)/synth constraints/flow.sdc $(RTL_FILES),$(BUILD)/synth/synth.log)
	cat $(BUILD)/synth/area.rpt

# Floorplan, pins and power grid
floorplan: $(BUILD)/pdn/icic.def

$(BUILD)/floorplan/icic.def: $(BUILD)/synth/icic.v flow/floorplan.tcl flow/settings.tcl constraints/flow.sdc
	mkdir -p $(BUILD)/floorplan
	$(call logged,$(RUN_PNR) flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

$(BUILD)/pins/icic.def: $(BUILD)/floorplan/icic.def flow/pins.tcl constraints/icic.pins flow/settings.tcl
	mkdir -p $(BUILD)/pins
	$(call logged,$(RUN_PNR) flow/pins.tcl,$(BUILD)/pins/pins.log)

$(BUILD)/pdn/icic.def: $(BUILD)/pins/icic.def flow/pdn.tcl flow/settings.tcl
	mkdir -p $(BUILD)/pdn
	$(call logged,$(RUN_PNR) flow/pdn.tcl,$(BUILD)/pdn/pdn.log)

# Scan swap and placement
place: $(BUILD)/place/icic.def

$(BUILD)/scan/icic.def: $(BUILD)/pdn/icic.def flow/scan.tcl flow/settings.tcl
	mkdir -p $(BUILD)/scan
	$(call logged,$(RUN_PNR) flow/scan.tcl,$(BUILD)/scan/scan.log)

$(BUILD)/place/icic.def: $(BUILD)/scan/icic.def flow/place.tcl flow/spares.tcl flow/stitch.tcl flow/settings.tcl
	mkdir -p $(BUILD)/place
	$(call logged,$(RUN_PNR) flow/place.tcl,$(BUILD)/place/place.log)

# Functional timing at placement, by unit
timing: $(BUILD)/place/func.rpt

$(BUILD)/place/func.rpt: $(BUILD)/place/icic.def flow/report.tcl constraints/func.sdc
	$(call logged,MODE=func STEP=place $(RUN_PNR) flow/report.tcl,$(BUILD)/place/report.log)
	grep -A100 "setup WNS" $(BUILD)/place/report.log | sed '/^$$/,$$d' | tee $@

# Clock tree and its repair
cts: $(BUILD)/cts/icic.def

$(BUILD)/cts/icic.def: $(BUILD)/place/icic.def flow/cts.tcl flow/align_macros.tcl flow/settings.tcl constraints/flow.sdc
	mkdir -p $(BUILD)/cts
	$(call logged,$(RUN_PNR) flow/cts.tcl,$(BUILD)/cts/cts.log)
	grep -E "^(moved|buffered|padded|cts:)" $(BUILD)/cts/cts.log

# Routing, the routed ECO, and timing on extracted wires in each mode at both corners
route: $(BUILD)/eco/func.rpt $(BUILD)/eco/shift.rpt

$(BUILD)/route/icic.def: $(BUILD)/cts/icic.def flow/route.tcl flow/settings.tcl constraints/func.sdc
	mkdir -p $(BUILD)/route
	$(call logged,$(RUN_PNR) flow/route.tcl,$(BUILD)/route/route.log)
	grep -E "^(global route|repaired global route|detailed route|decap)" $(BUILD)/route/route.log

# Parasitics of a routed step, extracted from its DEF as sign-off extracts them
$(BUILD)/%/icic.spef: $(BUILD)/%/icic.def flow/extract.tcl flow/settings.tcl
	$(call logged,STEP=$* $(RUN_EXTRACT) flow/extract.tcl,$(BUILD)/$*/extract.log)

$(BUILD)/eco/icic.def: $(BUILD)/route/icic.def $(BUILD)/route/icic.spef flow/eco.tcl flow/settings.tcl constraints/func.sdc
	mkdir -p $(BUILD)/eco
	$(call logged,$(RUN_PNR) flow/eco.tcl,$(BUILD)/eco/eco.log)
	grep -E "^(routed|eco)" $(BUILD)/eco/eco.log

$(BUILD)/eco/%.rpt: $(BUILD)/eco/icic.spef flow/timing.tcl constraints/%.sdc
	$(call logged,MODE=$* STEP=eco $(RUN_PNR) flow/timing.tcl,$(BUILD)/eco/$*.log)
	grep -v "^read " $(BUILD)/eco/$*.log > $@
	grep "^eco $*" $@

# Fill, the final layout and its GDS, merged with the cells' layouts
gds: $(BUILD)/final/icic.gds

$(BUILD)/final/icic.def: $(BUILD)/eco/icic.def flow/finish.tcl flow/settings.tcl
	mkdir -p $(BUILD)/final
	$(call logged,$(RUN_PNR) flow/finish.tcl,$(BUILD)/final/finish.log)

$(BUILD)/final/icic.gds: $(BUILD)/final/icic.def flow/stream.py
	$(call logged,$(KLAYOUT) -zz -rd def_=$< -rd kit=$(KIT) -rd out=$@ -r flow/stream.py,$(BUILD)/final/stream.log)
	grep "^stream: " $(BUILD)/final/stream.log

# The stream must fail on a DEF that lost the definition of a via that its nets place
stream-broken: $(BUILD)/final/icic.def flow/stream.py scripts/drop_via.py
	python3 scripts/drop_via.py $< $(BUILD)/final/broken_via.def
	if $(KLAYOUT) -zz -rd def_=$(BUILD)/final/broken_via.def -rd kit=$(KIT) -rd out=$(BUILD)/final/broken_via.gds \
	    -r flow/stream.py > $(BUILD)/final/broken_via.log 2>&1; then \
	  echo "FAIL: the stream passed a DEF without a via definition"; exit 1; fi
	grep "^stream: FAIL" $(BUILD)/final/broken_via.log
	grep -q "^stream: FAIL: .* vias placed in other numbers than in the DEF" $(BUILD)/final/broken_via.log
	rm -f $(BUILD)/final/broken_via.def $(BUILD)/final/broken_via.gds
	echo "PASS: the stream fails on a DEF without a via definition"

# Supply feed points of the IR drop check, from the final layout's M7 straps
power-sources: $(BUILD)/final/icic.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $< --toml signoff/icic.toml --source '$$build/final/icic.def'

# Early sign-off of constraints and taps on the placed design
early: $(BUILD)/place/icic.def
	signoff run signoff/icic.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/early -j 6

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/icic.def \
                  --outline $(BUILD)/floorplan/outline.tcl --kit $(KIT)

check-floorplan: $(BUILD)/place/icic.def
	$(CHECK_FLOORPLAN) --def $<

# The same check must fail on a copy with one north macro turned upright, on one with a plain flop,
# and on one whose floorplan and placement moved to a larger outline
check-floorplan-broken: $(BUILD)/place/icic.def
	sed -e '0,/\(fakeram7_2048x39 + FIXED ( [0-9]* [0-9]* )\) FS ;/s//\1 N ;/' $< > $(BUILD)/place/rotated.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/place/rotated.def > $(BUILD)/place/rotated.log; then \
	  echo "FAIL: the check passed a rotated macro"; exit 1; fi
	grep "FAIL macro orientation" $(BUILD)/place/rotated.log
	sed -e '0,/ SDFHx1_ASAP7_75t_R + PLACED/s// DFFHQNx1_ASAP7_75t_R + PLACED/' $< > $(BUILD)/place/plain.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/place/plain.def > $(BUILD)/place/plain.log; then \
	  echo "FAIL: the check passed a plain flop"; exit 1; fi
	grep "FAIL scan flops" $(BUILD)/place/plain.log
	sed -e 's/^DIEAREA ( 0 0 ) ( 444420 342360 ) ;/DIEAREA ( 0 0 ) ( 446580 344040 ) ;/' $(BUILD)/floorplan/icic.def \
	  > $(BUILD)/place/grown_floorplan.def
	sed -e 's/^DIEAREA ( 0 0 ) ( 444420 342360 ) ;/DIEAREA ( 0 0 ) ( 446580 344040 ) ;/' $< > $(BUILD)/place/grown.def
	if python3 scripts/check_floorplan.py --floorplan $(BUILD)/place/grown_floorplan.def \
	  --outline $(BUILD)/floorplan/outline.tcl --kit $(KIT) --def $(BUILD)/place/grown.def > $(BUILD)/place/grown.log; then \
	  echo "FAIL: the check passed a grown outline"; exit 1; fi
	grep "not the frozen" $(BUILD)/place/grown.log
	@echo "PASS: the floorplan check fails on all three broken copies"

# Placement picture for runs/, drawn large enough to show the cells and then reduced
PICTURE ?= runs/place.png
OPENROAD ?= openroad
KLAYOUT ?= klayout

picture: $(BUILD)/place/icic.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place/icic.def PICTURE_PNG=$(BUILD)/place/icic.png PICTURE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	python3 -c "from PIL import Image; image = Image.open('$(BUILD)/place/icic.png').convert('RGB'); \
	  image.thumbnail((900, 900)); image.quantize(32).save('$(PICTURE)', optimize=True)"

# Routed layout picture for runs/
ROUTE_PICTURE ?= runs/route.png

route-picture: $(BUILD)/final/icic.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/icic.def PICTURE_PNG=$(BUILD)/final/icic.png PICTURE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	python3 -c "from PIL import Image; image = Image.open('$(BUILD)/final/icic.png').convert('RGB'); \
	  image.thumbnail((700, 700)); image.quantize(32).save('$(ROUTE_PICTURE)', optimize=True)"

# Spare clusters and decap of the final layout, for runs/
SPARE_PICTURE ?= runs/spares.png
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram_256x128.lef fakeram_256x64.lef)

spare-picture: $(BUILD)/final/icic.def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --lef $(PICTURE_LEFS) --out $(SPARE_PICTURE)

clean:
	rm -rf $(KIT) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pins $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views
