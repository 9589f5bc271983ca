SLICE_BUILD := $(BUILD)/prawn_slice
SLICE_CONFIG := $(ROOT)/flow/prawn_slice/config.mk
SLICE_SDC := $(ROOT)/constraints/prawn_slice.sdc
SLICE_WORK := $(SLICE_BUILD)/pnr
SLICE_RESULTS := $(call pnr_results,$(SLICE_WORK),prawn_slice)
SLICE_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
SLICE_KEEP_MODULES ?=

# the integrator's file list once it names the slice's own RTL, else the source folders
SLICE_LISTED := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ROOT)/designs/prawn_slice.json"))["files"] if not f.startswith("rtl/macros/")))')
ifneq ($(filter rtl/slice/%,$(SLICE_LISTED)),)
SLICE_FILES := $(SLICE_LISTED)
else
SLICE_FILES := rtl/prawn_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
endif

.PHONY: prawn_slice-synth prawn_slice-floorplan prawn_slice-place prawn_slice-check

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

prawn_slice-check: prawn_slice-place
	python3 $(ROOT)/scripts/check_floorplan.py --level prawn_slice --def $(SLICE_BUILD)/place/prawn_slice.def \
		--config $(SLICE_CONFIG)
