# The detailed router's result depends on its thread count, so the back-end stages always run on eight.
BACKEND_THREADS := 8
BACKEND := NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD)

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
	$(call stamp,$< flow/route.tcl $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

$(B)/5_route.odb: $(B)/5_route.stamp
	$(call run,5_route,ROUTE_STEP=detail $(BACKEND) flow/route.tcl)
	@mv $@.tmp $@
	@grep -E "^(antennas|\[INFO DRT-0199\])" $(B)/5_route.log | tail -n 2

# slew and capacitance repair against the extracted routed layout
$(B)/5_2_eco.stamp: $(B)/5_route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

$(B)/5_2_eco.odb: $(B)/5_2_eco.stamp
	$(call run,5_2_eco,$(BACKEND) flow/eco.tcl)
	@mv $@.tmp $@
	@grep -E "^(eco|timing|antennas|\[INFO DRT-0199\])" $(B)/5_2_eco.log

# hold under the shift mode's port budgets, and slew that the first step left
$(B)/5_3_eco.stamp: $(B)/5_2_eco.odb FORCE
	$(call stamp,$< flow/eco_shift.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

$(B)/5_3_eco.odb: $(B)/5_3_eco.stamp
	$(call run,5_3_eco,$(BACKEND) flow/eco_shift.tcl)
	@mv $@.tmp $@
	@grep -E "^(eco|timing|antennas|\[INFO DRT-0199\])" $(B)/5_3_eco.log

# fill, DEF, netlist, GDS and SPEF
$(B)/6_final.stamp: $(B)/5_3_eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(SDC_FILES) $(SETTINGS),$(OPENROAD_VERSION) $(BACKEND_THREADS))

$(B)/6_final.odb: $(B)/6_final.stamp
	$(call run,6_final,$(BACKEND) flow/final.tcl)
	@mv $@.tmp $@
	@grep -E "^(timing|antennas|cells|utilization)" $(B)/6_final.log

# each mode on the extracted final layout
final-timing: $(B)/6_final.odb
	@for mode in func shift capture; do \
	  MODE=$$mode $(BACKEND) flow/final.tcl > $(B)/6_timing_$$mode.log 2>&1 || { tail -n 20 $(B)/6_timing_$$mode.log; exit 1; }; \
	  grep -E "^timing" $(B)/6_timing_$$mode.log; \
	done

# hand-off views: the LEF abstract, each mode's SDC, the timing view at each corner, and the final
# netlist, SPEF and GDS beside them
VIEW_DIR := $(B)/views
.PHONY: views
views: $(B)/6_final.odb
	@mkdir -p $(VIEW_DIR)
	$(call run,views_lef,VIEW=lef $(BACKEND) flow/views.tcl)
	@for mode in func shift capture; do \
	  VIEW=sdc MODE=$$mode $(BACKEND) flow/views.tcl > $(B)/views_sdc_$$mode.log 2>&1 || { tail -n 20 $(B)/views_sdc_$$mode.log; exit 1; }; \
	done
	@for corner in SS TT FF; do \
	  VIEW=liberty CORNER=$$corner $(BACKEND) flow/views.tcl > $(B)/views_liberty_$$corner.log 2>&1 || { tail -n 20 $(B)/views_liberty_$$corner.log; exit 1; }; \
	done
	@cp $(B)/6_final.v $(VIEW_DIR)/rbc.v
	@cp $(B)/6_final.spef $(VIEW_DIR)/rbc.spef
	@cp $(B)/6_final.gds $(VIEW_DIR)/rbc.gds
	@ls $(VIEW_DIR)

# the final layout by unit, and the congestion at global route
.PHONY: pictures
pictures: $(B)/6_final.odb $(B)/5_1_grt.odb
	$(call run,6_final_picture,$(OPENROAD) flow/picture.tcl)
	@$(PYTHON_EXE) flow/layout_image.py $(B)/reports/6_final_picture.txt $(B)/reports/6_final.png
	$(call run,5_1_grt_congestion,$(OPENROAD) flow/congestion.tcl)
	@$(PYTHON_EXE) flow/layout_image.py $(B)/reports/5_1_grt_congestion_map.txt $(B)/reports/5_1_grt_congestion.png
