TOP_BUILD ?= $(BUILD)/prawn_mla
TOP_CONFIG := $(ROOT)/flow/prawn_mla/config.mk
TOP_SDC := $(ROOT)/constraints/prawn_mla.sdc
TOP_WORK := $(TOP_BUILD)/pnr
TOP_RESULTS := $(call pnr_results,$(TOP_WORK),prawn_mla)

# slice views from the slice level's build
SLICE_VIEWS ?= $(BUILD)/prawn_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/prawn_slice.lef
SLICE_LIB_SS ?= $(SLICE_VIEWS)/prawn_slice_slow.lib
SLICE_LIB_FF ?= $(SLICE_VIEWS)/prawn_slice_fast.lib
SLICE_GDS ?= $(BUILD)/prawn_slice/final/prawn_slice.gds
export SLICE_LEF SLICE_LIB_SS SLICE_LIB_FF SLICE_GDS
TOP_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(SLICE_LIB_SS)

# the integrator's file list once it names the spine, else the source folders;
# the slice is a macro here and its RTL is never read
TOP_LISTED := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ROOT)/designs/prawn_mla.json"))["files"] if not f.startswith(("rtl/macros/", "rtl/slice/"))))')
ifneq ($(filter rtl/spine/%,$(TOP_LISTED)),)
TOP_FILES := $(TOP_LISTED)
else
TOP_FILES := rtl/prawn_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/spine/*.sv) rtl/prawn_mla.sv
endif

.PHONY: prawn_mla-synth prawn_mla-floorplan prawn_mla-place prawn_mla-cts prawn_mla-route prawn_mla-route-check prawn_mla-route-timing prawn_mla-final prawn_mla-image prawn_mla-report prawn_mla-ir prawn_mla-sources

prawn_mla-synth: $(TOP_BUILD)/synth/prawn_mla.v

$(TOP_BUILD)/synth/prawn_mla.v: $(addprefix $(ROOT)/,$(TOP_FILES)) $(TOP_SDC) $(SLICE_LIB_SS) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(dir $@)
	cd $(ROOT) && $(call synth_run,prawn_mla,$(TOP_FILES),$(TOP_SDC),$(dir $@),$(TOP_MACRO_LIBS),)
	@grep -h "FLOW-040" $(dir $@)synth.log

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/prawn_mla.v $(TOP_SDC)
	mkdir -p $(dir $@)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $< $@

# The stock flow does not see its hooks, the slice abstract or a copied
# netlist change, so a change to any of them clears the layout steps.
TOP_HOOKS := $(wildcard $(ROOT)/flow/prawn_mla/*.tcl) $(TOP_CONFIG) $(SLICE_LEF) $(SLICE_LIB_SS)
$(TOP_RESULTS)/hooks.stamp: $(TOP_HOOKS) $(TOP_RESULTS)/1_2_yosys.v
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	touch $@

# floorplan, macros, grid and placement on the stock flow
prawn_mla-floorplan: $(TOP_RESULTS)/hooks.stamp
	mkdir -p $(TOP_BUILD)/floorplan
	/usr/bin/time -v -o $(TOP_BUILD)/floorplan/time.txt $(call pnr_make,$(TOP_CONFIG),$(TOP_WORK),prawn_mla,floorplan)
	cd $(TOP_RESULTS) && DEF_OUT=$(TOP_BUILD)/floorplan/prawn_mla.def DB_IN=2_floorplan.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

prawn_mla-place: prawn_mla-floorplan
	mkdir -p $(TOP_BUILD)/place
	/usr/bin/time -v -o $(TOP_BUILD)/place/time.txt $(call pnr_make,$(TOP_CONFIG),$(TOP_WORK),prawn_mla,place)
	cd $(TOP_RESULTS) && DEF_OUT=$(TOP_BUILD)/place/prawn_mla.def DB_IN=3_place.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

prawn_mla-cts: prawn_mla-place
	mkdir -p $(TOP_BUILD)/cts
	$(call pnr_make,$(TOP_CONFIG),$(TOP_WORK),prawn_mla,cts)
	cd $(TOP_RESULTS) && DEF_OUT=$(TOP_BUILD)/cts/prawn_mla.def DB_IN=4_cts.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

prawn_mla-route: prawn_mla-cts
	mkdir -p $(TOP_BUILD)/route
	$(call pnr_make,$(TOP_CONFIG),$(TOP_WORK),prawn_mla,route)
	cd $(TOP_RESULTS) && DEF_OUT=$(TOP_BUILD)/route/prawn_mla.def DB_IN=5_route.odb \
		$(call pnr_script,$(ROOT)/flow/common/write_def.tcl)

# the router's own count of violations, which must be zero
prawn_mla-route-check:
	python3 $(ROOT)/scripts/route_check.py $(TOP_WORK)/reports/asap7/prawn_mla/base/5_route_drc.rpt $(TOP_WORK)/logs/asap7/prawn_mla/base/5_2_route.log

# setup at SS and hold at FF on the routed database, with the slice's views;
# TOP_TIMING_SDC can name another copy of the constraints
TOP_TIMING_DB ?= $(TOP_RESULTS)/5_route.odb
TOP_TIMING_SDC ?= $(TOP_SDC)
prawn_mla-route-timing:
	$(call route_timing,$(TOP_RESULTS),$(TOP_TIMING_DB),$(TOP_TIMING_SDC),$(SS_LIBS) $(ASAP7_LIB)/fakeram7_64x256.lib $(SLICE_LIB_SS),$(FF_LIBS) $(ASAP7_LIB)/fakeram7_64x256.lib $(SLICE_LIB_FF),$(TOP_BUILD)/route/timing)

# the closure ECO on the routed database (prawn_mla-eco), then fill, the final
# report and the GDS with the slice's own merged in, which sign-off reads
prawn_mla-final: prawn_mla-route
	$(MAKE) --no-print-directory prawn_mla-eco

# ECO on the routed top: the setup, hold and slew misses that the flow's
# extraction of the routed layout shows are repaired on the routed database
# (tools/eco_routed.tcl), and the result is filled, extracted, reported and
# streamed as flow variant eco, whose layout then stands in the final folder.
top_setting = $(shell sed -n 's/^export $(1) *?\?= *//p' $(TOP_CONFIG))
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_RESULTS := $(call pnr_results,$(TOP_WORK),prawn_mla)/../eco
.PHONY: prawn_mla-eco
prawn_mla-eco:
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ECO_RESULTS)/
	cd $(TOP_ECO_RESULTS) && SCAN_EN_FREE=1 DB_IN=$(TOP_RESULTS)/5_2_route.odb DB_OUT=5_2_route.odb \
		ECO_SDC=$(TOP_SDC) ECO_DRC=5_route_drc.rpt ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		ECO_SLOW_LIBS='$(SS_LIBS) $(ASAP7_LIB)/fakeram7_64x256.lib $(SLICE_LIB_SS)' \
		ECO_FAST_LIBS='$(FF_LIBS) $(ASAP7_LIB)/fakeram7_64x256.lib $(SLICE_LIB_FF)' \
		ECO_DONT_USE='$(PNR_DONT_USE) $(PNR_DONT_USE_prawn_mla)' MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
		DETAILED_ROUTE_END_ITERATION=$(call top_setting,DETAILED_ROUTE_END_ITERATION) \
		$(call pnr_script,$(TOOLS_DIR)/eco_routed.tcl) > eco.log 2>&1
	# a route with shorts cannot be extracted, so the final report of such a
	# layout falls back to estimates; sign-off extracts it on its own
	if python3 $(ROOT)/scripts/route_check.py $(TOP_ECO_RESULTS)/5_route_drc.rpt $(TOP_ECO_RESULTS)/eco.log; then \
		$(call pnr_make,$(TOP_CONFIG),$(TOP_WORK),prawn_mla,FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds); \
	else \
		$(call pnr_make,$(TOP_CONFIG),$(TOP_WORK),prawn_mla,FLOW_VARIANT=eco RCX_RULES= do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds); \
	fi
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_BUILD)/final/prawn_mla.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/final/prawn_mla.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_BUILD)/final/prawn_mla.v
	grep -h "FLW-062" $(TOP_ECO_RESULTS)/eco.log

# routed picture, from the final DEF, the slices as their abstracts
prawn_mla-route-image:
	IMAGE_LEFS='$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(ASAP7_LEF)/fakeram7_64x256.lef $(SLICE_LEF)' \
		IMAGE_DEF=$(TOP_BUILD)/final/prawn_mla.def IMAGE_OUT=$(TOP_BUILD)/final/prawn_mla_route.png IMAGE_WIDTH=320 \
		$(call view_image,$(ROOT)/flow/common/save_route_image.tcl)

# placement picture, from the placed DEF; single cells need 0.25 um a pixel,
# and the picture is then halved and cut to 16 colours
prawn_mla-image: prawn_mla-place
	mkdir -p $(ROOT)/doc/images
	DEF_IN=$(TOP_BUILD)/place/prawn_mla.def IMAGE_OUT=$(TOP_BUILD)/place/prawn_mla_full.png \
		$(call view_image,$(ROOT)/flow/prawn_mla/image.tcl)
	magick $(TOP_BUILD)/place/prawn_mla_full.png -resize 50% -colors 16 $(ROOT)/doc/images/prawn_mla_place.png

# timing on placement wires and congestion from a global route
prawn_mla-report: prawn_mla-place
	mkdir -p $(TOP_BUILD)/place/reports
	cd $(TOP_RESULTS) && DB_IN=3_place.odb SDC_IN=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/place/reports \
		/usr/bin/time -v -o $(TOP_BUILD)/place/reports/time.txt \
		$(call pnr_script,$(ROOT)/flow/prawn_mla/report_place.tcl) > $(TOP_BUILD)/place/report.log 2>&1
	cat $(TOP_BUILD)/place/reports/summary.txt

# static drop on the placed grid, fed at the bump points; each slice is
# taken at an assumed power until its own run gives one
SLICE_POWER_W ?= 0.15
prawn_mla-ir: prawn_mla-place
	mkdir -p $(TOP_BUILD)/place/ir
	python3 $(ROOT)/flow/prawn_mla/bumps.py $(TOP_BUILD)/floorplan/prawn_mla.def VDD 0.7 > $(TOP_BUILD)/place/ir/VDD.vsrc
	python3 $(ROOT)/flow/prawn_mla/bumps.py $(TOP_BUILD)/floorplan/prawn_mla.def VSS 0.7 > $(TOP_BUILD)/place/ir/VSS.vsrc
	cd $(TOP_RESULTS) && DB_IN=3_place.odb SDC_IN=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/place/ir SLICE_POWER_W=$(SLICE_POWER_W) \
		$(call pnr_script,$(ROOT)/flow/prawn_mla/ir_estimate.tcl) > $(TOP_BUILD)/place/ir.log 2>&1
	grep -h "Net  \|Percentage drop" $(TOP_BUILD)/place/ir.log

# supply sources under the bumps, from the floorplan's M9 straps
prawn_mla-sources: prawn_mla-floorplan
	python3 $(ROOT)/flow/prawn_mla/bumps.py $(TOP_BUILD)/floorplan/prawn_mla.def > $(ROOT)/flow/prawn_mla/power_sources.toml
include $(ROOT)/flow/prawn_mla/eco.mk
