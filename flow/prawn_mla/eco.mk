# The top of the late change keeps the frozen top's closed layout and netlist
# as they are. Its GDS is streamed again by the stock flow with the ECO
# slice's GDS merged in, in a folder laid out as the frozen build's.
TOP_ECO_BUILD := $(BUILD)/prawn_mla_eco
TOP_ECO_WORK := $(TOP_ECO_BUILD)/pnr
TOP_ECO_FINAL := $(call pnr_results,$(TOP_ECO_WORK),prawn_mla)
TOP_ECO_SLICE_GDS := $(BUILD)/prawn_slice_eco/final/prawn_slice.gds
TOP_ECO_SLICE_LEF := $(BUILD)/prawn_slice_eco/views/prawn_slice.lef

.PHONY: prawn_mla_eco-final
prawn_mla_eco-final: $(TOP_ECO_BUILD)/final/prawn_mla.gds $(TOP_ECO_BUILD)/frozen/prawn_mla.def

# the closed route before fill as DEF, which sign-off's [frozen] table starts from
$(TOP_ECO_BUILD)/frozen/prawn_mla.def: $(TOP_ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	DB_IN=$(TOP_ECO_RESULTS)/5_2_route.odb DEF_OUT=$@ $(call pnr_script,$(ROOT)/flow/common/write_def.tcl) > $(dir $@)write_def.log 2>&1

# the closed frozen top is built where it is missing; a newer one makes the
# late change's copy again
$(TOP_ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory prawn_mla-final

$(TOP_ECO_SLICE_LEF): $(TOP_ECO_SLICE_GDS)
	$(MAKE) --no-print-directory prawn_slice_eco-views

# The route's report and log go along, so that the route check of the
# hand-off reads the frozen top's own. The copies keep their times, since the
# extraction must not look older than the database.
$(TOP_ECO_BUILD)/final/prawn_mla.gds: $(TOP_ECO_SLICE_GDS) $(TOP_ECO_SLICE_LEF) $(TOP_ECO_RESULTS)/6_final.odb
	rm -rf $(TOP_ECO_WORK) $(TOP_ECO_BUILD)/final
	mkdir -p $(TOP_ECO_FINAL) $(TOP_ECO_WORK)/reports/asap7/prawn_mla/base $(TOP_ECO_WORK)/logs/asap7/prawn_mla/base
	cp -p $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_ECO_FINAL)/
	cp -p $(TOP_ECO_RESULTS)/5_route_drc.rpt $(TOP_ECO_WORK)/reports/asap7/prawn_mla/base/
	cp -p $(TOP_ECO_RESULTS)/eco.log $(TOP_ECO_WORK)/logs/asap7/prawn_mla/base/5_2_route.log

	# GDS with the ECO slice merged
	$(call pnr_make,$(TOP_CONFIG),$(TOP_ECO_WORK),prawn_mla,SLICE_GDS=$(TOP_ECO_SLICE_GDS) SLICE_LEF=$(TOP_ECO_SLICE_LEF) do-gds)

	mkdir -p $(TOP_ECO_BUILD)/final
	cp $(TOP_ECO_FINAL)/6_final.def $(TOP_ECO_BUILD)/final/prawn_mla.def
	cp $(TOP_ECO_FINAL)/6_final.v $(TOP_ECO_BUILD)/final/prawn_mla.v
	cp $(TOP_ECO_FINAL)/6_final.gds $@
