SLICE_BUILD := $(BUILD)/prawn_slice
SLICE_CONFIG := $(ROOT)/flow/prawn_slice/config.mk
SLICE_SDC := $(ROOT)/constraints/prawn_slice.sdc
SLICE_WORK := $(SLICE_BUILD)/pnr
SLICE_RESULTS := $(call pnr_results,$(SLICE_WORK),prawn_slice)
SLICE_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
SLICE_KEEP_MODULES ?=
SLICE_IMAGE_WIDTH ?= 320
slice_setting = $(shell sed -n 's/^export $(1) *?\?= *//p' $(SLICE_CONFIG))

# the integrator's file list once it names the slice's own RTL, else the source folders
SLICE_LISTED := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ROOT)/designs/prawn_slice.json"))["files"] if not f.startswith("rtl/macros/")))')
ifneq ($(filter rtl/slice/%,$(SLICE_LISTED)),)
SLICE_FILES := $(SLICE_LISTED)
else
SLICE_FILES := rtl/prawn_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
endif

.PHONY: prawn_slice-synth prawn_slice-floorplan prawn_slice-place prawn_slice-cts prawn_slice-grt prawn_slice-route prawn_slice-route-check prawn_slice-route-timing prawn_slice-final prawn_slice-check prawn_slice-report prawn_slice-image prawn_slice-views

prawn_slice-synth: $(SLICE_BUILD)/synth/prawn_slice.v

$(SLICE_BUILD)/synth/prawn_slice.v: $(SLICE_FILES) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(dir $@)
	cd $(ROOT) && $(call synth_run,prawn_slice,$(SLICE_FILES),$(SLICE_SDC),$(dir $@),$(SLICE_MACRO_LIBS),$(SLICE_KEEP_MODULES))
	@grep -h "FLOW-040" $(dir $@)synth.log

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/synth/prawn_slice.v $(SLICE_SDC)
	mkdir -p $(dir $@)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	cp $< $@

prawn_slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(call pnr_make,$(SLICE_CONFIG),$(SLICE_WORK),prawn_slice,floorplan)
	mkdir -p $(SLICE_BUILD)/floorplan
	cd $(SLICE_RESULTS) && DEF_OUT=$(SLICE_BUILD)/floorplan/prawn_slice.def DB_IN=2_floorplan.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

prawn_slice-place: prawn_slice-floorplan
	$(call pnr_make,$(SLICE_CONFIG),$(SLICE_WORK),prawn_slice,place)
	mkdir -p $(SLICE_BUILD)/place
	cd $(SLICE_RESULTS) && DEF_OUT=$(SLICE_BUILD)/place/prawn_slice.def DB_IN=3_place.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

prawn_slice-cts: prawn_slice-place
	$(call pnr_make,$(SLICE_CONFIG),$(SLICE_WORK),prawn_slice,cts)
	mkdir -p $(SLICE_BUILD)/cts
	cd $(SLICE_RESULTS) && DEF_OUT=$(SLICE_BUILD)/cts/prawn_slice.def DB_IN=4_cts.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

prawn_slice-grt: prawn_slice-cts
	$(call pnr_make,$(SLICE_CONFIG),$(SLICE_WORK),prawn_slice,$(SLICE_RESULTS)/5_1_grt.odb)

prawn_slice-route: prawn_slice-grt
	$(call pnr_make,$(SLICE_CONFIG),$(SLICE_WORK),prawn_slice,route)
	mkdir -p $(SLICE_BUILD)/route
	cd $(SLICE_RESULTS) && DEF_OUT=$(SLICE_BUILD)/route/prawn_slice.def DB_IN=5_route.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

# the router's own count of violations, which must be zero
prawn_slice-route-check:
	python3 $(ROOT)/scripts/route_check.py $(SLICE_WORK)/reports/asap7/prawn_slice/base/5_route_drc.rpt $(SLICE_WORK)/logs/asap7/prawn_slice/base/5_2_route.log

# setup at SS and hold at FF on the routed database; SLICE_TIMING_DB can name
# a later one (CI times the closure ECO's) and SLICE_TIMING_SDC another copy
# of the constraints
SLICE_TIMING_DB ?= $(SLICE_RESULTS)/5_route.odb
SLICE_TIMING_SDC ?= $(SLICE_SDC)
prawn_slice-route-timing:
	$(call route_timing,$(SLICE_RESULTS),$(SLICE_TIMING_DB),$(SLICE_TIMING_SDC),$(SS_LIBS) $(SLICE_MACRO_LIBS),$(FF_LIBS) $(SLICE_MACRO_LIBS),$(SLICE_BUILD)/route/timing)

# the closure ECO on the routed database (prawn_slice-eco), then fill, the
# final report and the GDS, which sign-off reads
prawn_slice-final: prawn_slice-route
	$(MAKE) --no-print-directory prawn_slice-eco

prawn_slice-check: prawn_slice-place
	python3 $(ROOT)/scripts/check_floorplan.py prawn_slice --build $(BUILD)

prawn_slice-report: prawn_slice-place
	mkdir -p $(SLICE_BUILD)/place/reports
	cd $(SLICE_RESULTS) && DB_IN=3_place.odb REPORT_LIBS='$(SS_LIBS) $(SLICE_MACRO_LIBS)' REPORT_SDC=$(SLICE_SDC) \
		REPORT_DIR=$(SLICE_BUILD)/place/reports MIN_ROUTING_LAYER=$(call slice_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call slice_setting,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call slice_setting,MIN_CLK_ROUTING_LAYER) \
		$(call pnr_script,$(ROOT)/flow/common/report_place.tcl) \
		> $(SLICE_BUILD)/place/reports/summary.txt 2>&1

prawn_slice-image: prawn_slice-place
	IMAGE_LEFS='$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeregfile_128x64.lef' \
		IMAGE_DEF=$(SLICE_BUILD)/place/prawn_slice.def IMAGE_OUT=$(SLICE_BUILD)/place/prawn_slice.png IMAGE_WIDTH=$(SLICE_IMAGE_WIDTH) \
		$(call view_image,$(ROOT)/flow/common/save_image.tcl)

# routed picture, from the final DEF
prawn_slice-route-image:
	IMAGE_LEFS='$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeregfile_128x64.lef' \
		IMAGE_DEF=$(SLICE_BUILD)/final/prawn_slice.def IMAGE_OUT=$(SLICE_BUILD)/final/prawn_slice_route.png IMAGE_WIDTH=$(SLICE_IMAGE_WIDTH) \
		$(call view_image,$(ROOT)/flow/common/save_route_image.tcl)

# The views come from the placed database unless SLICE_VIEW_DB names a later
# one (../eco/6_final.odb, the closed layout, with SLICE_VIEW_SPEF its
# extraction).
SLICE_VIEW_DB ?= 3_place.odb
SLICE_VIEW_SPEF ?=
SLICE_VIEW_PROPAGATED = $(if $(filter 3_place.odb,$(SLICE_VIEW_DB)),0,1)

# The views take an SDC without set_driving_cell, since the timing model would
# count the clock port's driver into every arc, and one corner per session.
# They leave scan_en free, as the flow does, so that the top's repair sees the
# hold checks of the scan inputs.
prawn_slice-views: prawn_slice-place
	mkdir -p $(SLICE_BUILD)/views
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_BUILD)/views/prawn_slice_views.sdc
	cd $(SLICE_RESULTS) && SCAN_EN_FREE=1 DB_IN=$(SLICE_VIEW_DB) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_PROPAGATED=$(SLICE_VIEW_PROPAGATED) VIEW_SDC=$(SLICE_BUILD)/views/prawn_slice_views.sdc \
		VIEW_LIBS='$(SS_LIBS) $(SLICE_MACRO_LIBS)' VIEW_LIBRARY=prawn_slice_slow \
		VIEW_LIB_OUT=$(SLICE_BUILD)/views/prawn_slice_slow.lib VIEW_LEF_OUT=$(SLICE_BUILD)/views/prawn_slice.lef \
		$(call pnr_script,$(ROOT)/flow/common/write_views.tcl) > $(SLICE_BUILD)/views/slow.log 2>&1
	cd $(SLICE_RESULTS) && SCAN_EN_FREE=1 DB_IN=$(SLICE_VIEW_DB) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_PROPAGATED=$(SLICE_VIEW_PROPAGATED) VIEW_SDC=$(SLICE_BUILD)/views/prawn_slice_views.sdc \
		VIEW_LIBS='$(FF_LIBS) $(SLICE_MACRO_LIBS)' VIEW_LIBRARY=prawn_slice_fast \
		VIEW_LIB_OUT=$(SLICE_BUILD)/views/prawn_slice_fast.lib \
		$(call pnr_script,$(ROOT)/flow/common/write_views.tcl) > $(SLICE_BUILD)/views/fast.log 2>&1
	cd $(SLICE_RESULTS) && SCAN_EN_FREE=1 DB_IN=$(SLICE_VIEW_DB) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_PROPAGATED=$(SLICE_VIEW_PROPAGATED) VIEW_SDC=$(SLICE_BUILD)/views/prawn_slice_views.sdc \
		VIEW_LIBS='$(subst _SS_,_TT_,$(SS_LIBS)) $(SLICE_MACRO_LIBS)' VIEW_LIBRARY=prawn_slice_typical \
		VIEW_LIB_OUT=$(SLICE_BUILD)/views/prawn_slice_typical.lib \
		$(call pnr_script,$(ROOT)/flow/common/write_views.tcl) > $(SLICE_BUILD)/views/typical.log 2>&1

# ECO on the routed slice: the setup, hold and slew misses that the flow's
# extraction of the routed layout shows are repaired on the routed database
# (tools/eco_routed.tcl), and the result is filled, extracted, reported and
# streamed as flow variant eco, whose layout then stands in the final folder.
SLICE_ECO_SETUP_MARGIN ?= 5
SLICE_ECO_HOLD_MARGIN ?= 5
SLICE_ECO_RESULTS := $(call pnr_results,$(SLICE_WORK),prawn_slice)/../eco
.PHONY: prawn_slice-eco
prawn_slice-eco:
	rm -rf $(SLICE_ECO_RESULTS) && mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_ECO_RESULTS)/
	cd $(SLICE_ECO_RESULTS) && SCAN_EN_FREE=1 DB_IN=$(SLICE_RESULTS)/5_2_route.odb DB_OUT=5_2_route.odb \
		ECO_SDC=$(SLICE_SDC) ECO_DRC=5_route_drc.rpt ECO_EDITS=$(ROOT)/flow/common/port_loads.tcl \
		ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
		ECO_SLOW_LIBS='$(SS_LIBS) $(SLICE_MACRO_LIBS)' ECO_FAST_LIBS='$(FF_LIBS) $(SLICE_MACRO_LIBS)' \
		ECO_DONT_USE='$(PNR_DONT_USE)' MIN_ROUTING_LAYER=$(call slice_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call slice_setting,MAX_ROUTING_LAYER) \
		DETAILED_ROUTE_END_ITERATION=$(call slice_setting,DETAILED_ROUTE_END_ITERATION) \
		$(call pnr_script,$(TOOLS_DIR)/eco_routed.tcl) > eco.log 2>&1
	# a route with shorts cannot be extracted, so the final report of such a
	# layout falls back to estimates; sign-off extracts it on its own
	if python3 $(ROOT)/scripts/route_check.py $(SLICE_ECO_RESULTS)/5_route_drc.rpt $(SLICE_ECO_RESULTS)/eco.log; then \
		$(call pnr_make,$(SLICE_CONFIG),$(SLICE_WORK),prawn_slice,FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds); \
	else \
		$(call pnr_make,$(SLICE_CONFIG),$(SLICE_WORK),prawn_slice,FLOW_VARIANT=eco RCX_RULES= do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds); \
	fi
	mkdir -p $(SLICE_BUILD)/final
	cp $(SLICE_ECO_RESULTS)/6_final.def $(SLICE_BUILD)/final/prawn_slice.def
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_BUILD)/final/prawn_slice.gds
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_BUILD)/final/prawn_slice.v
	grep -h "FLW-062" $(SLICE_ECO_RESULTS)/eco.log
include $(ROOT)/flow/prawn_slice/eco.mk
