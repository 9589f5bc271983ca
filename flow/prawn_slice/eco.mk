# Physical ECO of a late RTL change on the routed slice. The RTL patch is
# applied to a copy of the RTL, the copy is synthesized as the slice is, and
# the registers whose fan-in changed are rebuilt in the closed routed database
# (after the closure ECO, before fill) of the frozen slice, which itself is
# left as it is. The model and testbench patches in eco/ are not RTL.
ECO_PATCHES ?= $(ROOT)/eco/rtl.patch
ECO_FROZEN_DB := $(SLICE_ECO_RESULTS)/5_2_route.odb
ECO_BUILD := $(BUILD)/prawn_slice_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(SLICE_FILES))
# the frozen build's layout of folders, which the hand-off reads
ECO_VARIANT ?= base
ECO_WORK := $(ECO_BUILD)/pnr
ECO_RESULTS := $(ECO_WORK)/results/asap7/prawn_slice/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_WORK)/reports/asap7/prawn_slice/$(ECO_VARIANT)
ECO_LOGS := $(ECO_WORK)/logs/asap7/prawn_slice/$(ECO_VARIANT)
ECO_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeregfile_128x64.lef
# no chain may pass this length after the ECO, and the chain count stays
ECO_CHAIN_LIMIT ?= 500
# new flops a chain may take, the room that the slice keeps on each
ECO_CHAIN_ADD ?= 50
# new clock gates: one for each enable, with the clock pin load of the
# smallest, at most two on one net of the tree, and a clock buffer for each
# group of up to eight registers behind it
ECO_CLOCK_GATE ?= ICGx5_ASAP7_75t_L
ECO_TAP_LOADS ?= 2
ECO_CLOCK_BUFFER ?= BUFx4f_ASAP7_75t_R
ECO_GATE_GROUP ?= 8
# sizes to grow through where the slew at the slow corner passes the limit (ps)
ECO_CLOCK_SLEW ?= 60
ECO_CLOCK_GATE_SIZES ?= ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
ECO_CLOCK_BUFFER_SIZES ?= BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R

.PHONY: prawn_slice_eco-rtl prawn_slice_eco-synth prawn_slice_eco-route prawn_slice_eco-final prawn_slice_eco-views prawn_slice_eco-equiv

prawn_slice_eco-rtl: $(ECO_SOURCE)/patched
prawn_slice_eco-synth: $(ECO_BUILD)/synth/prawn_slice.v

$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(addprefix $(ROOT)/,$(SLICE_FILES))
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/; name one with ECO_PATCHES"; exit 1; }
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ECO_SOURCE)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 --batch --forward -d $(ECO_SOURCE) < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

$(ECO_BUILD)/synth/prawn_slice.v: $(ECO_SOURCE)/patched $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(dir $@)
	cd $(ROOT) && $(call synth_run,prawn_slice,$(ECO_FILES),$(SLICE_SDC),$(dir $@),$(SLICE_MACRO_LIBS),$(SLICE_KEEP_MODULES))

# Registers of the patched netlist that are new or whose fan-in changed,
# against the frozen synthesis. The closure ECO sized and buffered the closed
# layout but kept every register, macro and port name, and the change names
# existing nets only by the register, macro or port that drives them. The
# frozen synthesis comes with the closed layout and is never made again here.
$(ECO_BUILD)/cones/change.tcl: $(ECO_BUILD)/synth/prawn_slice.v $(ROOT)/eco/cones.py | $(ECO_FROZEN_DB)
	mkdir -p $(dir $@)
	python3 $(ROOT)/eco/cones.py $(SLICE_RESULTS)/1_2_yosys.v $< --lef $(ECO_LEFS) --liberty $(SS_LIBS) \
		--out $@ --report $(ECO_BUILD)/cones/report.txt
	sed -n '1,7p' $(ECO_BUILD)/cones/report.txt

# the closed frozen layout is built only where it is missing
$(ECO_FROZEN_DB):
	$(MAKE) --no-print-directory prawn_slice-final

# The changed cones are built into the closed routed database, placed in the
# fence of the unit and routed. Timing, slew and hold are then repaired by
# the closure ECO's own script, on the flow's extraction of the changed route.
prawn_slice_eco-route: $(ECO_RESULTS)/5_2_route.odb

$(ECO_RESULTS)/5_2_route.odb: $(ECO_BUILD)/cones/change.tcl $(ROOT)/eco/insert.tcl $(TOOLS_DIR)/eco_routed.tcl | $(ECO_FROZEN_DB)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(SLICE_ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	cd $(ECO_RESULTS) && DB_IN=$(ECO_FROZEN_DB) DB_OUT=5_2_netlist.odb ECO_CHANGE=$< \
		ECO_REGION=softmax ECO_UNIT_PATTERN='u_attend?u_softmax?*' ECO_CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) ECO_CHAIN_ADD=$(ECO_CHAIN_ADD) ECO_TOUCHED=touched.txt \
		ECO_CLOCK_GATE=$(ECO_CLOCK_GATE) ECO_TAP_LOADS=$(ECO_TAP_LOADS) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
		ECO_GATE_GROUP=$(ECO_GATE_GROUP) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
		ECO_CLOCK_GATE_SIZES='$(ECO_CLOCK_GATE_SIZES)' ECO_CLOCK_BUFFER_SIZES='$(ECO_CLOCK_BUFFER_SIZES)' \
		SCAN_EN_FREE=1 ECO_SDC=$(SLICE_SDC) ECO_LIBS='$(SS_LIBS) $(SLICE_MACRO_LIBS)' ECO_DONT_USE='$(PNR_DONT_USE)' \
		SLEW_MARGIN=$(call slice_setting,SLEW_MARGIN) ECO_SETUP_MARGIN=10 \
		ECO_DRC=$(ECO_REPORTS)/5_netlist_drc.rpt ECO_DRC_BEFORE=$(SLICE_ECO_RESULTS)/5_route_drc.rpt \
		MIN_ROUTING_LAYER=$(call slice_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call slice_setting,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call slice_setting,MIN_CLK_ROUTING_LAYER) ROUTE_LAYER_ADJUSTMENT=$(call slice_setting,ROUTE_LAYER_ADJUSTMENT) \
		DETAILED_ROUTE_END_ITERATION=$(call slice_setting,DETAILED_ROUTE_END_ITERATION) \
		/usr/bin/time -f 'elapsed %e s, peak %M kB' $(call pnr_script,$(ROOT)/eco/insert.tcl) > $(ECO_LOGS)/5_2_netlist.log 2>&1
	cd $(ECO_RESULTS) && SCAN_EN_FREE=1 DB_IN=5_2_netlist.odb DB_OUT=5_2_route.odb \
		ECO_SDC=$(SLICE_SDC) ECO_DRC=$(ECO_REPORTS)/5_route_drc.rpt \
		ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
		ECO_SLOW_LIBS='$(SS_LIBS) $(SLICE_MACRO_LIBS)' ECO_FAST_LIBS='$(FF_LIBS) $(SLICE_MACRO_LIBS)' \
		ECO_DONT_USE='$(PNR_DONT_USE)' MIN_ROUTING_LAYER=$(call slice_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call slice_setting,MAX_ROUTING_LAYER) \
		DETAILED_ROUTE_END_ITERATION=$(call slice_setting,DETAILED_ROUTE_END_ITERATION) \
		/usr/bin/time -f 'elapsed %e s, peak %M kB' $(call pnr_script,$(TOOLS_DIR)/eco_routed.tcl) > $(ECO_LOGS)/5_2_route.log 2>&1
	grep -h "FLW-06[2-4]" $(ECO_LOGS)/5_2_netlist.log $(ECO_LOGS)/5_2_route.log

# The closed frozen route as DEF, which sign-off's [frozen] table starts
# from, since its own tool cannot read this database's schema.
$(ECO_BUILD)/frozen/prawn_slice.def: | $(ECO_FROZEN_DB)
	mkdir -p $(dir $@)
	DB_IN=$(ECO_FROZEN_DB) DEF_OUT=$@ $(call pnr_script,$(ROOT)/flow/common/write_def.tcl) > $(dir $@)write_def.log 2>&1

# fill, the final report and GDS by the stock flow, as the closure ECO does
prawn_slice_eco-final: $(ECO_BUILD)/final/prawn_slice.gds $(ECO_BUILD)/frozen/prawn_slice.def

$(ECO_BUILD)/final/prawn_slice.gds: $(ECO_RESULTS)/5_2_route.odb
	if python3 $(ROOT)/scripts/route_check.py $(ECO_REPORTS)/5_route_drc.rpt $(ECO_LOGS)/5_2_route.log; then \
		$(call pnr_make,$(SLICE_CONFIG),$(ECO_WORK),prawn_slice,FLOW_VARIANT=$(ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds); \
	else \
		echo "eco: the route keeps violations, so the final report goes without extraction"; \
		$(call pnr_make,$(SLICE_CONFIG),$(ECO_WORK),prawn_slice,FLOW_VARIANT=$(ECO_VARIANT) RCX_RULES= do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds); \
	fi
	mkdir -p $(ECO_BUILD)/final
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final/
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/prawn_slice.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final/prawn_slice.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_BUILD)/final/prawn_slice.sdc
	cp $(ECO_RESULTS)/6_final.gds $@

# Views of the ECO'd slice, each corner in a session of its own as for the
# frozen slice, with the tree's insertion delay.
prawn_slice_eco-views: $(ECO_BUILD)/final/prawn_slice.gds
	mkdir -p $(ECO_BUILD)/views
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(ECO_BUILD)/views/prawn_slice_views.sdc
	cd $(ECO_RESULTS) && SCAN_EN_FREE=1 DB_IN=6_final.odb VIEW_PROPAGATED=1 VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=$(ECO_BUILD)/views/prawn_slice_views.sdc \
		VIEW_LIBS='$(SS_LIBS) $(SLICE_MACRO_LIBS)' VIEW_LIBRARY=prawn_slice_slow \
		VIEW_LIB_OUT=$(ECO_BUILD)/views/prawn_slice_slow.lib VIEW_LEF_OUT=$(ECO_BUILD)/views/prawn_slice.lef \
		$(call pnr_script,$(ROOT)/flow/common/write_views.tcl) > $(ECO_BUILD)/views/slow.log 2>&1
	cd $(ECO_RESULTS) && SCAN_EN_FREE=1 DB_IN=6_final.odb VIEW_PROPAGATED=1 VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=$(ECO_BUILD)/views/prawn_slice_views.sdc \
		VIEW_LIBS='$(FF_LIBS) $(SLICE_MACRO_LIBS)' VIEW_LIBRARY=prawn_slice_fast \
		VIEW_LIB_OUT=$(ECO_BUILD)/views/prawn_slice_fast.lib \
		$(call pnr_script,$(ROOT)/flow/common/write_views.tcl) > $(ECO_BUILD)/views/fast.log 2>&1
	cd $(ECO_RESULTS) && SCAN_EN_FREE=1 DB_IN=6_final.odb VIEW_PROPAGATED=1 VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=$(ECO_BUILD)/views/prawn_slice_views.sdc \
		VIEW_LIBS='$(subst _SS_,_TT_,$(SS_LIBS)) $(SLICE_MACRO_LIBS)' VIEW_LIBRARY=prawn_slice_typical \
		VIEW_LIB_OUT=$(ECO_BUILD)/views/prawn_slice_typical.lib \
		$(call pnr_script,$(ROOT)/flow/common/write_views.tcl) > $(ECO_BUILD)/views/typical.log 2>&1
	cd $(ECO_RESULTS) && DB_IN=6_final.odb RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		SPEF_OUT=$(ECO_BUILD)/views/prawn_slice.spef SPEF_LIBS='$(SS_LIBS) $(SLICE_MACRO_LIBS)' \
		SPEF_CHOICE=$(ECO_BUILD)/views/parasitics.txt \
		$(call pnr_script,$(ROOT)/eco/extract.tcl) > $(ECO_BUILD)/views/parasitics.log 2>&1
	grep -h "FLW-064[67]" $(ECO_BUILD)/views/parasitics.log
	cp $(ECO_BUILD)/final/prawn_slice.v $(ECO_BUILD)/final/prawn_slice.sdc $(ECO_BUILD)/final/prawn_slice.gds $(ECO_BUILD)/views/

# The ECO netlist against the patched RTL, by the project's equivalence
# target with the patched files, the patched synthesis hints and a work
# folder of its own.
ECO_EQUIV_NETLIST ?= $(ECO_BUILD)/final/prawn_slice.v
prawn_slice_eco-equiv: $(ECO_BUILD)/final/prawn_slice.gds
	$(MAKE) --no-print-directory equiv LEVEL=prawn_slice BUILD=$(ECO_BUILD) SLICE_BUILD=$(ECO_BUILD) \
		SLICE_FILES="$$(realpath -ms --relative-to=$(ROOT) $(ECO_FILES) | tr '\n' ' ')" \
		EQUIV_NETLIST_prawn_slice=$(ECO_EQUIV_NETLIST)
