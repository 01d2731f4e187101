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

# the patched RTL, synthesized as release 1.1's was
.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_DIR)/src.stamp flow/synth.tcl flow/settings.tcl,$(SYNTH_PERIOD_PS) $(YOSYS_VERSION))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	@echo "eco_synth: $(ECO_DIR)/1_synth.log"
	@RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort)" BUILD_DIR=$(ECO_DIR) $(YOSYS) -c flow/synth.tcl \
	  > $(ECO_DIR)/1_synth.log 2>&1 || { tail -n 30 $(ECO_DIR)/1_synth.log; exit 1; }
	@mv $@.tmp $@
	@grep -E "cells$$|Chip area" $(ECO_DIR)/synth_stat.txt

# The start is release 1.1's final layout, rebuilt by this checkout's flow. Its base layers must be those
# that release 1.1 released, as its committed GDS digest gives them, or the fix would not be made on the
# masks that exist.
ECO_BASE_DIGEST := eco/rbc-1.1_gds_layers.txt
ECO_START := $(B)/6_final.odb

.PHONY: eco-base eco-route eco-final eco-views
eco-base: $(ECO_DIR)/base_check.txt
eco-route: $(ECO_DIR)/eco_route.odb
eco-final: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/base_check.txt: $(ECO_START) $(ECO_BASE_DIGEST)
	@mkdir -p $(ECO_DIR)
	@$(PYTHON_EXE) scripts/gds_layers.py check $(B)/6_final.gds rbc $(ECO_BASE_DIGEST) --allow-metal > $@.tmp 2>&1; \
	status=$$?; cat $@.tmp; \
	if [ $$status -ne 0 ]; then echo "eco: FAIL, the start's base layers differ from release 1.1's digest"; exit 1; fi
	@mv $@.tmp $@

$(ECO_DIR)/eco_route.stamp: $(ECO_START) $(ECO_DIR)/base_check.txt FORCE
	$(call stamp,$(ECO_START) eco/metal_fix.tcl eco/restore_wires.py flow/eco_route.tcl flow/heal_splits.py flow/wire_diff.py $(SETTINGS),$(OPENROAD_VERSION) $(ROUTE_THREADS))

# the edits, and the detailed route of the nets that they touch, alone on the routing threads
$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_route.stamp
	@echo "eco_route: $(ECO_DIR)/eco.log"
	@ECO_START=$(ECO_START) BUILD_DIR=$(ECO_DIR) ROUTE_THREADS=$(ROUTE_THREADS) $(BACKEND) eco/metal_fix.tcl \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^eco( edit [0-9]+)?:|^restore:|^\[INFO DRT-0199\]|^antennas" $(ECO_DIR)/eco.log | grep -v "^eco edit"
	@grep -c "^eco edit" $(ECO_DIR)/eco.log | sed 's/^/eco: edits listed in eco.log: /'

$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/eco_route.odb FORCE
	$(call stamp,$< eco/eco_final.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

# DEF, netlist, GDS and SPEF of the fixed layout, each mode's timing, and the masks that change
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	@echo "eco_final: $(ECO_DIR)/6_final.log"
	@BUILD_DIR=$(ECO_DIR) $(BACKEND) eco/eco_final.tcl > $(ECO_DIR)/6_final.log 2>&1 || { tail -n 30 $(ECO_DIR)/6_final.log; exit 1; }
	@grep -E "^(timing|antennas)" $(ECO_DIR)/6_final.log
	@mv $@.tmp $@
	@for mode in func shift capture; do for corner in slow fast; do \
	  log=$(ECO_DIR)/6_timing_$${mode}_$$corner.log; \
	  BUILD_DIR=$(ECO_DIR) MODE=$$mode CORNER=$$corner $(BACKEND) flow/final.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep -E "^timing" $$log; \
	done; done

# hand-off views of the fix: the layout's files and the list of layers that differ from release 1.1
ECO_VIEW_DIR := $(ECO_DIR)/views
eco-views: $(ECO_DIR)/6_final.odb
	@rm -rf $(ECO_VIEW_DIR)
	@mkdir -p $(ECO_VIEW_DIR)
	@cp $(ECO_DIR)/6_final.v $(ECO_VIEW_DIR)/rbc.v
	@cp $(ECO_DIR)/6_final.spef $(ECO_VIEW_DIR)/rbc.spef
	@cp $(ECO_DIR)/6_final.gds $(ECO_VIEW_DIR)/rbc.gds
	@cp $(ECO_DIR)/reports/eco_touched.txt $(ECO_VIEW_DIR)/rbc_eco_nets.txt
	@grep "^eco edit" $(ECO_DIR)/eco.log > $(ECO_VIEW_DIR)/rbc_eco_edits.txt
	@$(PYTHON_EXE) scripts/gds_layers.py check $(ECO_VIEW_DIR)/rbc.gds rbc $(ECO_BASE_DIGEST) --allow-metal \
	  > $(ECO_VIEW_DIR)/rbc_mask_changes.txt 2>&1; \
	status=$$?; cat $(ECO_VIEW_DIR)/rbc_mask_changes.txt; \
	if [ $$status -ne 0 ]; then echo "eco-views: FAIL, a base layer differs from release 1.1's"; exit 1; fi
	@ls $(ECO_VIEW_DIR)

# sign-off of the fix: the command on its own configuration, then the project's scripts that read the layout
.PHONY: signoff-eco
signoff-eco: $(ECO_DIR)/6_final.odb eco-views
	@status=0; \
	signoff run signoff/rbc_eco.toml || status=1; \
	SCAN_BUILD=$(ECO_DIR)/scan scripts/scan_shift.sh $(ECO_DIR)/6_final.odb || status=1; \
	scripts/clock_tree_check.sh $(ECO_DIR)/reports || status=1; \
	CHECK_DB=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-eco: FAIL"; exit 1; fi; \
	echo "make signoff-eco: PASS"
