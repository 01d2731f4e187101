# Release 1.1.1, a metal-only fix on the spare cells of release 1.1. The RTL, model, testbench and
# interface specification change as a patch on a copy, and the layout change is a script on 1.1's final
# database, which make rebuilds from this checkout.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/rbc-1.1.1.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv doc/*.rst))

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

$(ECO_DIR)/src.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb doc $(ECO_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@
	@echo "eco-src: $(ECO_PATCH) applied in $(ECO_SRC)"
