# The back-end stages' results depend on their thread count, so they always run on eight.
BACKEND_THREADS := 8
BACKEND := NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD)
# Detailed routing, in the route stage and in both ECO steps, runs alone on fourteen threads: each of its
# passes takes about 12 minutes on eight (release-5), and no other stage runs beside it. Its result depends
# on this count as well.
ROUTE_THREADS := 14

.PHONY: cts grt route eco final final-timing
cts: $(B)/5_cts.odb
grt: $(B)/5_1_grt.odb
route: $(B)/5_route.odb
eco: $(B)/5_3_eco.odb
final: $(B)/6_final.odb

$(B)/5_cts.stamp: $(B)/4_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

$(B)/5_cts.odb: $(B)/5_cts.stamp
	$(call run,5_cts,$(BACKEND) flow/cts.tcl)
	@mv $@.tmp $@
	@grep -E "^(tree|timing|utilization)" $(B)/5_cts.log | tail -n 8

# Global routing stops the flow when timing is too far from closure for detailed routing.
$(B)/5_1_grt.stamp: $(B)/5_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

$(B)/5_1_grt.odb: $(B)/5_1_grt.stamp
	$(call run,5_1_grt,ROUTE_STEP=global $(BACKEND) flow/route.tcl)
	@mv $@.tmp $@
	@grep -E "^(timing|utilization|Total +[0-9])" $(B)/5_1_grt.log | tail -n 4

$(B)/5_route.stamp: $(B)/5_1_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(SETTINGS),$(OPENROAD_VERSION) $(ROUTE_THREADS))

$(B)/5_route.odb: $(B)/5_route.stamp
	$(call run,5_route,ROUTE_STEP=detail NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl)
	@mv $@.tmp $@
	@grep -E "^(antennas|\[INFO DRT-0199\])" $(B)/5_route.log | tail -n 2

# slew and capacitance repair against the extracted routed layout
$(B)/5_2_eco.stamp: $(B)/5_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_route.tcl flow/heal_splits.py flow/wire_diff.py $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS) $(ROUTE_THREADS))

$(B)/5_2_eco.odb: $(B)/5_2_eco.stamp
	$(call run,5_2_eco,ROUTE_THREADS=$(ROUTE_THREADS) $(BACKEND) flow/eco.tcl)
	@mv $@.tmp $@
	@grep -E "^(eco|timing|antennas|\[INFO DRT-0199\])" $(B)/5_2_eco.log

# hold under the shift mode's port budgets, and slew that the first step left
$(B)/5_3_eco.stamp: $(B)/5_2_eco.odb FORCE
	$(call stamp,$< flow/eco_shift.tcl flow/eco_route.tcl flow/heal_splits.py flow/wire_diff.py $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS) $(ROUTE_THREADS))

$(B)/5_3_eco.odb: $(B)/5_3_eco.stamp
	$(call run,5_3_eco,ROUTE_THREADS=$(ROUTE_THREADS) $(BACKEND) flow/eco_shift.tcl)
	@mv $@.tmp $@
	@grep -E "^(eco|timing|antennas|\[INFO DRT-0199\])" $(B)/5_3_eco.log

# fill, DEF, netlist, GDS and SPEF
$(B)/6_final.stamp: $(B)/5_3_eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

$(B)/6_final.odb: $(B)/6_final.stamp
	$(call run,6_final,$(BACKEND) flow/final.tcl)
	@mv $@.tmp $@
	@grep -E "^(timing|antennas|cells|utilization)" $(B)/6_final.log

# each mode at each corner on the extracted final layout
final-timing: $(B)/6_final.odb
	@for mode in func shift capture; do for corner in slow fast; do \
	  log=$(B)/6_timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner $(BACKEND) flow/final.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep -E "^timing" $$log; \
	done; done

# hand-off views: the LEF abstract and the west edge pin order, each mode's SDC, the timing view at each
# corner, the controllers' pulse report and the capture mask list, with the final netlist, SPEF and GDS
# beside them and a manifest of all
VIEW_DIR := $(B)/views
OCC_DIR := $(B)/../occ

# capture mask list traced from the final netlist, checked by the capture simulation
# A failed simulation leaves its verdict in the log for make signoff to judge, so that the views and the
# sign-off command still run. A missing list fails here.
CAPTURE_BUILD ?= $(B)/../capture
CAPTURE_MASKS ?= $(CAPTURE_BUILD)/rbc_capture_masks.txt
CAPTURE_MASK_STEP ?= capture

.PHONY: capture
capture: $(B)/6_final.odb
	@echo "capture: $(CAPTURE_BUILD).log"
	@CAPTURE_BUILD=$(CAPTURE_BUILD) scripts/capture_masks.sh $(B)/6_final.odb > $(CAPTURE_BUILD).log 2>&1; \
	tail -n 8 $(CAPTURE_BUILD).log; \
	[ -f $(CAPTURE_MASKS) ]

.PHONY: views
views: $(B)/6_final.odb $(CAPTURE_MASK_STEP)
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR)
	$(call run,views_lef,VIEW=lef $(BACKEND) flow/views.tcl)
	$(call run,views_spares,VIEW=spares $(BACKEND) flow/views.tcl)
	@grep -E "^views: " $(B)/views_spares.log
	@for mode in func shift capture; do for corner in SS TT FF; do \
	  log=$(B)/views_sdc_$${mode}_$$corner.log; \
	  VIEW=sdc MODE=$$mode CORNER=$$corner $(BACKEND) flow/views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done; done
	@for corner in SS TT FF; do \
	  VIEW=liberty CORNER=$$corner $(BACKEND) flow/views.tcl > $(B)/views_liberty_$$corner.log 2>&1 || { tail -n 20 $(B)/views_liberty_$$corner.log; exit 1; }; \
	done
	@cp $(B)/6_final.v $(VIEW_DIR)/rbc.v
	@cp $(B)/6_final.spef $(VIEW_DIR)/rbc.spef
	@cp $(B)/6_final.gds $(VIEW_DIR)/rbc.gds
	@status=0; \
	$(PYTHON_EXE) scripts/gds_layers.py digest $(VIEW_DIR)/rbc.gds rbc $(VIEW_DIR)/rbc_gds_layers.txt || status=1; \
	$(PYTHON_EXE) scripts/check_views.py pins $(VIEW_DIR)/rbc.lef $(VIEW_DIR)/rbc_west_pins.txt || status=1; \
	echo "views_pulse: $(B)/views_pulse.log"; \
	OCC_BUILD=$(OCC_DIR) scripts/occ_pulse.sh $(B)/6_final.v > $(B)/views_pulse.log 2>&1 || status=1; \
	grep -E "^(rtl|netlist) |^OCC FAIL|^occ_pulse:" $(B)/views_pulse.log; \
	cp $(OCC_DIR)/pulse_report.txt $(VIEW_DIR)/rbc_pulse_report.txt || status=1; \
	if [ -f $(CAPTURE_MASKS) ]; then \
	  cp $(CAPTURE_MASKS) $(VIEW_DIR)/rbc_capture_masks.txt || status=1; \
	elif [ -n "$(CAPTURE_MASK_STEP)" ]; then \
	  echo "views: FAIL, no capture mask list $(CAPTURE_MASKS) after $(CAPTURE_MASK_STEP)"; status=1; \
	fi; \
	$(PYTHON_EXE) scripts/check_views.py manifest $(VIEW_DIR) $(B) $(CAPTURE_MASKS) \
	  $(if $(CAPTURE_MASK_STEP),required,optional) || status=1; \
	ls $(VIEW_DIR); \
	if [ $$status -ne 0 ]; then echo "views: FAIL"; exit 1; fi; \
	echo "views: PASS"

# the final layout by unit, and the congestion at global route
.PHONY: pictures
pictures: $(B)/6_final.odb $(B)/5_1_grt.odb
	$(call run,6_final_picture,$(OPENROAD) flow/picture.tcl)
	@$(PYTHON_EXE) flow/layout_image.py $(B)/reports/6_final_picture.txt $(B)/reports/6_final.png
	$(call run,5_1_grt_congestion,$(OPENROAD) flow/congestion.tcl)
	@$(PYTHON_EXE) flow/layout_image.py $(B)/reports/5_1_grt_congestion_map.txt $(B)/reports/5_1_grt_congestion.png
