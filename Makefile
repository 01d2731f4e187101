NUM_THREADS ?= 4
BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PERIOD_PS ?= 941
export NUM_THREADS BUILD_DIR RTL_FILES SYNTH_PERIOD_PS

YOSYS := TMPDIR=/tmp yosys
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -exit
B := $(BUILD_DIR)

SETTINGS := flow/settings.tcl flow/open.tcl flow/rbc_lib.tcl
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan scan global spares place reports timing ir check-floorplan ci-flow model signoff clean-flow FORCE
all: place reports timing

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
global: $(B)/4_1_global.odb
spares: $(B)/4_2_spares.odb
place: $(B)/4_place.odb

# A stage runs again when the content of its inputs changes, not their dates: each stamp holds the hashes of
# the stage's inputs and settings, and is rewritten only when they differ.
define stamp
	@mkdir -p $(B)
	@{ sha256sum $(1); echo "$(2)"; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

define run
	@echo "$(1): $(B)/$(1).log"
	@$(2) > $(B)/$(1).log 2>&1 || { tail -n 30 $(B)/$(1).log; exit 1; }
endef

$(B)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/settings.tcl,$(RTL_FILES) $(SYNTH_PERIOD_PS) $(YOSYS_VERSION))

$(B)/1_synth.v: $(B)/1_synth.stamp
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@mv $@.tmp $@
	@grep -E "cells$$|DFF|ICG|fakeregfile|Chip area" $(B)/synth_stat.txt

$(B)/2_floorplan.stamp: $(B)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/power_grid.tcl $(SETTINGS),$(OPENROAD_VERSION) $(NUM_THREADS))

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@mv $@.tmp $@
	@grep -E "^(size|regions|registers|chains):" $(B)/2_floorplan.log

$(B)/3_scan.stamp: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(SETTINGS),$(OPENROAD_VERSION) $(NUM_THREADS))

$(B)/3_scan.odb: $(B)/3_scan.stamp
	$(call run,3_scan,$(OPENROAD) flow/scan.tcl)
	@mv $@.tmp $@
	@grep -E "^scan:" $(B)/3_scan.log

$(B)/4_1_global.stamp: $(B)/3_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/stitch.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(NUM_THREADS))

$(B)/4_1_global.odb: $(B)/4_1_global.stamp
	$(call run,4_1_global,$(OPENROAD) flow/global_place.tcl)
	@mv $@.tmp $@
	@grep -E "^(controllers|chain|chains|utilization)" $(B)/4_1_global.log

# spare cell clusters for metal-only fixes
$(B)/4_2_spares.stamp: $(B)/4_1_global.odb FORCE
	$(call stamp,$< flow/spares.tcl $(SETTINGS),$(OPENROAD_VERSION) $(NUM_THREADS))

$(B)/4_2_spares.odb: $(B)/4_2_spares.stamp
	$(call run,4_2_spares,$(OPENROAD) flow/spares.tcl)
	@mv $@.tmp $@
	@grep -E "^(spares|utilization)" $(B)/4_2_spares.log | tail -n 5

$(B)/4_place.stamp: $(B)/4_2_spares.odb FORCE
	$(call stamp,$< flow/place.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(NUM_THREADS))

$(B)/4_place.odb: $(B)/4_place.stamp
	$(call run,4_place,$(OPENROAD) flow/place.tcl)
	@mv $@.tmp $@

# utilization, flavors, region fill, slack, congestion and a picture of a placed stage
reports: $(B)/4_place.odb
	$(call run,4_place_reports,STAGE=4_place $(OPENROAD) flow/reports.tcl)
	$(call run,4_place_picture,STAGE=4_place $(OPENROAD) flow/picture.tcl)
	@$(PYTHON_EXE) flow/layout_image.py $(B)/reports/4_place_picture.txt $(B)/reports/4_place.png
	@cat $(B)/reports/4_place_summary.txt
	@grep -E "^(Layer +Resource|M[2-7] +[0-9]|Total +[0-9])" $(B)/4_place_reports.log | tail -n 8

# worst paths of each mode at the slow corner
timing: $(B)/4_place.odb
	@for mode in func shift capture; do \
	  STAGE=4_place MODE=$$mode $(OPENROAD) flow/timing.tcl > $(B)/4_timing_$$mode.log 2>&1 || { tail -n 20 $(B)/4_timing_$$mode.log; exit 1; }; \
	  grep -E "^timing" $(B)/4_timing_$$mode.log; \
	done
	CHECK_DB=$(B)/4_place.odb $(OPENROAD) scripts/slvt_share.tcl

# static drop of the placed design, fed at the bumps
ir: $(B)/4_place.odb
	$(call run,4_ir,$(OPENROAD) flow/ir_drop.tcl)
	@grep -E "^(Net |Total power|Worstcase IR|Percentage)" $(B)/4_ir.log

# bump feed points for sign-off's IR drop check, generated from the grid and committed
signoff/rbc.power.toml: $(B)/2_floorplan.odb flow/bump_sources.tcl
	$(OPENROAD) flow/bump_sources.tcl

check-floorplan: $(B)/4_1_global.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# CI: each mode's constraints, the endpoint, macro and supply checks and the floorplan check on the globally
# placed design
ci-flow: $(B)/4_1_global.odb
	scripts/ci_flow.sh

model:
	model/run.sh

# The whole sign-off of the final layout: the command, then the project's own scripts. Every part runs, and
# the target fails if any of them does.
signoff: $(B)/6_final.odb final-timing views pictures
	@status=0; \
	signoff run signoff/rbc.toml || status=1; \
	scripts/scan_shift.sh $(B)/6_final.odb || status=1; \
	scripts/occ_pulse.sh || status=1; \
	scripts/four_state.sh || status=1; \
	scripts/clock_tree_check.sh $(B)/reports || status=1; \
	grep -q "^capture_masks: PASS" $(CAPTURE_BUILD).log || { echo "capture_masks: FAIL (see $(CAPTURE_BUILD).log)"; status=1; }; \
	tests/formal/mutants.sh $(B)/../formal || status=1; \
	CHECK_DB=$(B)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	scripts/ci_flow.sh || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

clean-flow:
	rm -rf $(B)

FORCE:

include flow/backend.mk
