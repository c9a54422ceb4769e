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

# Spare clusters and decap of the final layout against the specification's figures
.PHONY: check-spares check-spares-broken
CHECK_SPARES = python3 scripts/check_spares.py --outline $(BUILD)/floorplan/outline.tcl

SPARES_DEF ?= $(BUILD)/final/icic.def

check-spares: $(SPARES_DEF)
	$(CHECK_SPARES) --def $<

# The same check must fail on a copy that lost one cluster, and on one whose spare register took another threshold
check-spares-broken: $(BUILD)/final/icic.def
	mkdir -p $(CHECKS_DIR)/spares
	grep -v -- "- spare_band_5_1_" $< | awk '/^COMPONENTS/ { $$2 = $$2 - 30 } { print }' > $(CHECKS_DIR)/spares/lost_cluster.def
	if $(CHECK_SPARES) --def $(CHECKS_DIR)/spares/lost_cluster.def > $(CHECKS_DIR)/spares/lost_cluster.log; then \
	  echo "FAIL: the check passed a layout without one spare cluster"; exit 1; fi
	grep "^FAIL check_spares: 35 clusters, not 36" $(CHECKS_DIR)/spares/lost_cluster.log
	sed -e 's/^\( *- spare_band_5_1_register0 SDFHx1_ASAP7_75t_\)L /\1R /' $< > $(CHECKS_DIR)/spares/register_vt.def
	if $(CHECK_SPARES) --def $(CHECKS_DIR)/spares/register_vt.def > $(CHECKS_DIR)/spares/register_vt.log; then \
	  echo "FAIL: the check passed a spare register of another threshold"; exit 1; fi
	grep "^FAIL check_spares: 1 spares of the wrong threshold" $(CHECKS_DIR)/spares/register_vt.log
	@echo "PASS: the spare check fails on both broken layouts"

# The flow's slack on the ECO's layout against sign-off's, on the 20 worst setup and hold endpoints of each mode
# and corner
.PHONY: timing-correlation timing-correlation-broken
CORRELATION_DIR  ?= $(BUILD)/correlation
CORRELATION_STEP ?= eco

timing-correlation: $(BUILD)/$(CORRELATION_STEP)/icic.spef
	python3 scripts/timing_correlation.py prepare --signoff $(SIGNOFF_DIR) --out $(CORRELATION_DIR)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    STEP=$(CORRELATION_STEP) MODE=$$mode CORNER=$$corner ENDPOINTS=$(CORRELATION_DIR)/$${mode}_$$corner.endpoints \
	      FLOW_SLACKS=$(CORRELATION_DIR)/$${mode}_$$corner.flow.tsv $(RUN_PNR) scripts/timing_correlation.tcl \
	      > $(CORRELATION_DIR)/$${mode}_$$corner.log 2>&1 || { tail -20 $(CORRELATION_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/timing_correlation.py compare --out $(CORRELATION_DIR) > $(CORRELATION_DIR)/table.txt; \
	  status=$$?; cat $(CORRELATION_DIR)/table.txt; exit $$status

# The comparison must fail on a copy whose flow reads one endpoint 10 ps better than it does
timing-correlation-broken: timing-correlation
	rm -rf $(CORRELATION_DIR)_broken
	cp -r $(CORRELATION_DIR) $(CORRELATION_DIR)_broken
	awk -F '\t' -v OFS='\t' 'NR == 1 { $$3 = $$3 + 10 } { print }' $(CORRELATION_DIR)/func_SS.flow.tsv > $(CORRELATION_DIR)_broken/func_SS.flow.tsv
	if python3 scripts/timing_correlation.py compare --out $(CORRELATION_DIR)_broken > $(CORRELATION_DIR)/broken.log; then \
	  echo "FAIL: the comparison passed a flow slack 10 ps off"; exit 1; fi
	grep "^FAIL timing_correlation: func SS setup" $(CORRELATION_DIR)/broken.log
	@echo "PASS: the comparison fails on a flow slack 10 ps off"

# The bound on the fabric-to-core first stages of the core link, in both modes, on a routed layout and its constraints
.PHONY: check-crossing check-crossing-broken
CROSSING_STEP ?= eco
CROSSING_DIR  ?= $(BUILD)/$(CROSSING_STEP)/crossing

check-crossing: $(BUILD)/$(CROSSING_STEP)/icic.spef scripts/check_crossing.tcl
	mkdir -p $(CROSSING_DIR)
	for mode in func shift; do \
	  CROSSING_STEP=$(CROSSING_STEP) CROSSING_SDC=$(SDC_DIR)/$$mode.sdc $(RUN_PNR) scripts/check_crossing.tcl \
	    > $(CROSSING_DIR)/$$mode.log 2>&1 || { grep "crossing" $(CROSSING_DIR)/$$mode.log; exit 1; }; \
	  grep "crossing" $(CROSSING_DIR)/$$mode.log; \
	done

# The check must fail on the same layout with the frozen design's constraints, which bound these paths by a core period
check-crossing-broken: $(BUILD)/$(CROSSING_STEP)/icic.spef scripts/check_crossing.tcl
	mkdir -p $(CROSSING_DIR)
	if CROSSING_STEP=$(CROSSING_STEP) CROSSING_SDC=constraints/func.sdc $(RUN_PNR) scripts/check_crossing.tcl \
	    > $(CROSSING_DIR)/broken.log 2>&1; then \
	  echo "FAIL: the crossing check passed a core period on the fabric-to-core paths"; exit 1; fi
	grep "^FAIL crossing: u_req_sync is required by" $(CROSSING_DIR)/broken.log
	@echo "PASS: the crossing check fails with a core period on the fabric-to-core paths"
