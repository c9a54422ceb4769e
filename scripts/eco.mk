# First metal fix: the patched sources, their synthesis, the fix on the routed database of 1.2, and its sign-off

FIX         ?= $(BUILD)/fix
FIX_SRC     := $(FIX)/src
FIX_PATCHES := $(sort $(wildcard eco/*.patch))
FIX_COPY    := rtl tb tests model tools design.json

.PHONY: fix-src

# Copy the frozen sources and apply the fix's patches to the copy
fix-src: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: $(FIX_PATCHES) eco/design.py design.json $(shell find rtl tb tests model tools -type f -not -name '*.pyc')
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(FIX_COPY) $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design.py --design design.json --root $(FIX_SRC) --out $(FIX_SRC)/design.json
