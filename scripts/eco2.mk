# Second metal fix, release 1.4: the rules of scripts/eco.mk with the variables of the second fix, on the layout of 1.3

FIX2 ?= $(BUILD)/fix2
FIX2_VARS = BUILD=$(BUILD) FIX=$(FIX2) FIX_BASE=$(FIX)/final FIX_SCRIPT=flow/fix2.tcl FIX_CONFIG=signoff/icic_eco2.toml \
            FIX_PATCHES="$(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/fix2/*.patch))" \
            FIX_REGISTERS="eco/registers.txt eco/fix2/registers.txt" FIX_VIEW_NAME=icic_eco2 FIX_NETS=fix2_ \
            FIX_PICTURE=runs/fix2.png SDC_DIR=$(FIX2)/src/constraints FIX_EXTRA_CHECKS=check-crossing \
            FIX_UNITS="regfile flush" \
            FIX_PICTURE_ARGS="--window 0 25 75 175 --width 500 --units u_sample_in. u_path_in. u_core_link. \
                              --units-label \"sample and path inputs, core link\""

# Targets on the sources alone, and targets that need the layout of 1.3 and its GDS first
FIX2_SOURCE_TARGETS = fix2-src test-fix2 fix2-synth
FIX2_LAYOUT_TARGETS = fix2 fix2-gds fix2-route fix2-gate fix2-paths fix2-masks fix2-masks-broken fix2-spares fix2-views \
                      fix2-contract-views fix2-views-update signoff-fix2-command signoff-fix2-checks fix2-picture \
                      fix2-drc-seed fix2-drc-windows fix2-equiv fix2-equiv-broken

.PHONY: fix2-base fix2-crossing fix2-crossing-broken $(FIX2_SOURCE_TARGETS) $(FIX2_LAYOUT_TARGETS)

fix2-base:
	$(MAKE) --no-print-directory fix fix-gds BUILD=$(BUILD)

$(FIX2_SOURCE_TARGETS):
	$(MAKE) --no-print-directory $(subst fix2,fix,$@) $(FIX2_VARS)

$(FIX2_LAYOUT_TARGETS): fix2-base
	$(MAKE) --no-print-directory $(subst fix2,fix,$@) $(FIX2_VARS)

views: fix2-views

# The crossing bound on the second fix's layout, with its patched constraints, and the check's failure without them
fix2-crossing fix2-crossing-broken: fix2-base
	$(MAKE) --no-print-directory $(subst fix2-crossing,check-crossing,$@) $(FIX2_VARS) CROSSING_STEP=fix2/final
