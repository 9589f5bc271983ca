# the project's own checks beside sign-off: scan shift, idle power, SLVT share,
# routed floorplan rules, clock skew
# make scan-shift|idle-power|slvt-share|routed-floorplan|clock-skew [LEVEL=NAME]
#      [NETLIST=...] [DEF=...] [SPEF=...] [PARASITICS=...]
# NETLIST, DEF and SPEF replace the placed views of one level, for the clock
# tree or the routed layout.
# make engine-power|engine-slvt: the whole engine from both final layouts

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 3
REUSE_ACTIVITY ?= 0

check_placed = $(BUILD)/$(1)/place/$(1).$(2)
check_netlists_prawn_slice = $(call check_placed,prawn_slice,v)
check_netlists_prawn_mla = $(call check_placed,prawn_mla,v) $(call check_placed,prawn_slice,v)
check_netlists = $(if $(NETLIST),$(NETLIST),$(check_netlists_$(1)))
check_def = $(if $(DEF),$(DEF),$(call check_placed,$(1),def))

# scan chains: the slice keeps 50 flops a chain for the late change
scan_limit_prawn_slice = 450
scan_limit_prawn_mla = 500
SCAN_HOLD ?= rst_n=1 hresetn=1
# The top's shift constraints leave scan_en free so that capture paths are
# timed too; the shift itself holds it high.
scan_hold_prawn_mla = scan_en=1

# typical corner for power, macros' views included
CHECK_TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
CHECK_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram7_64x256.lef
power_lefs_prawn_slice = $(CHECK_LEFS) $(ASAP7_LEF)/fakeregfile_128x64.lef
power_lefs_prawn_mla = $(CHECK_LEFS) $(BUILD)/prawn_slice/views/prawn_slice.lef
power_libs_prawn_slice = $(CHECK_TT_LIBS) $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
power_libs_prawn_mla = $(CHECK_TT_LIBS) $(ASAP7_LIB)/fakeram7_64x256.lib $(BUILD)/prawn_slice/views/prawn_slice_typical.lib

CHECK_TARGETS := scan-shift idle-power slvt-share routed-floorplan clock-skew
.PHONY: $(CHECK_TARGETS)
$(foreach check,$(CHECK_TARGETS),$(eval $(check): $(addprefix $(check)-,$(LEVEL))))

scan-shift-%:
	SCAN_HOLD='$(SCAN_HOLD) $(scan_hold_$*)' SIM_THREADS=$(CHECK_THREADS) $(TOOLS_DIR)/scan_shift.sh $* $(CHECKS_BUILD)/$*/scan_shift \
		$(scan_limit_$*) $(call check_netlists,$*)

idle-power-%:
	POWER_LEFS='$(power_lefs_$*)' POWER_LIBS='$(power_libs_$*)' POWER_SPEF='$(SPEF)' \
		POWER_PROPAGATED=$(if $(SPEF),1,0) POWER_THREADS=$(CHECK_THREADS) \
		$(TOOLS_DIR)/idle_power.sh $* $(CHECKS_BUILD)/$*/idle_power $(call check_def,$*) $(call check_netlists,$*)

slvt-share-%:
	python3 $(ROOT)/scripts/slvt_share.py --top $* $(call check_netlists,$*)

# floorplan, scan and layer rules on the routed layout (DEF replaces it)
routed-floorplan-%:
	python3 $(ROOT)/scripts/check_floorplan.py $* --build $(BUILD) --stage final $(if $(DEF),--def $(DEF)) \
		$(if $(CHAIN_LIMIT),--chain-limit $(CHAIN_LIMIT))

# whole engine from the final layouts: the top's own cells and each slice
# instance's, with activity from one run of the top's netlist and all four
# slices' netlists, and parasitics from sign-off's extraction
ENGINE_TOP_DEF ?= $(BUILD)/prawn_mla/final/prawn_mla.def
ENGINE_TOP_NETLIST ?= $(BUILD)/prawn_mla/final/prawn_mla.v
ENGINE_TOP_SPEF ?= $(BUILD)/signoff/prawn_mla/parasitics/TT.spef
ENGINE_SLICE_DEF ?= $(BUILD)/prawn_slice/final/prawn_slice.def
ENGINE_SLICE_NETLIST ?= $(BUILD)/prawn_slice/final/prawn_slice.v
ENGINE_SLICE_SPEF ?= $(BUILD)/signoff/prawn_slice/parasitics/TT.spef
ENGINE_SLICES := u_slice_0 u_slice_1 u_slice_2 u_slice_3
# the design description and sign-off configuration whose bench and workload run
ENGINE_DESIGN ?= designs/prawn_mla.json
ENGINE_SIGNOFF ?= signoff/prawn_mla.toml
.PHONY: engine-power engine-slvt
engine-power:
	POWER_DESIGN='$(ENGINE_DESIGN)' POWER_SIGNOFF='$(ENGINE_SIGNOFF)' \
	POWER_LEFS='$(power_lefs_prawn_mla)' POWER_LIBS='$(power_libs_prawn_mla)' POWER_SPEF='$(ENGINE_TOP_SPEF)' \
		POWER_PROPAGATED=1 POWER_THREADS=$(CHECK_THREADS) POWER_REUSE_ACTIVITY=$(REUSE_ACTIVITY) \
		POWER_BLOCKS='$(ENGINE_SLICES)' POWER_BLOCK_MODULE=prawn_slice POWER_BLOCK_DEF='$(ENGINE_SLICE_DEF)' \
		POWER_BLOCK_SPEF='$(ENGINE_SLICE_SPEF)' POWER_BLOCK_LEFS='$(power_lefs_prawn_slice)' \
		POWER_BLOCK_LIBS='$(power_libs_prawn_slice)' \
		$(TOOLS_DIR)/idle_power.sh prawn_mla $(CHECKS_BUILD)/engine/idle_power $(ENGINE_TOP_DEF) \
		$(ENGINE_TOP_NETLIST) $(ENGINE_SLICE_NETLIST)

engine-slvt:
	python3 $(ROOT)/scripts/slvt_share.py --top prawn_mla $(ENGINE_TOP_NETLIST) $(ENGINE_SLICE_NETLIST)

# flat timing across both levels: the top's netlist and parasitics with each
# slice instance's own, for each corner and mode
FLAT_TOP_NETLIST ?= $(BUILD)/prawn_mla/final/prawn_mla.v
FLAT_TOP_SPEF ?= $(BUILD)/prawn_mla/pnr/results/asap7/prawn_mla/eco/6_final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/prawn_slice/final/prawn_slice.v
# the flow's extraction of the closed layouts, one RC set for both corners
FLAT_SLICE_SPEF_SS ?= $(BUILD)/prawn_slice/pnr/results/asap7/prawn_slice/eco/6_final.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_SPEF_SS)
FLAT_RUNS := SS-func FF-func SS-shift FF-shift
.PHONY: flat-timing
flat-timing:
	@status=0; for run in $(FLAT_RUNS); do corner=$${run%-*}; mode=$${run#*-}; \
		spef=$$([ $$corner = SS ] && echo $(FLAT_SLICE_SPEF_SS) || echo $(FLAT_SLICE_SPEF_FF)); \
		FLAT_THREADS=$(CHECK_THREADS) $(TOOLS_DIR)/flat_timing.sh $(CHECKS_BUILD)/prawn_mla/flat/$$run $$corner $$mode \
			$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $$spef || status=1; \
	done; exit $$status

# hold buffers of the slice by class (scripts/hold_classes.tcl, runs/slice_hold_classes.rst)
# make hold-classes [HOLD_DB=...odb] [HOLD_SPEF=...spef|placement] [HOLD_CORNER=FF]
# The routed database's parasitics come from the sign-off run; for the clock
# tree database give HOLD_SPEF=placement.
HOLD_CORNER ?= FF
HOLD_DB ?= $(call pnr_results,$(BUILD)/prawn_slice/pnr,prawn_slice)/6_final.odb
HOLD_SPEF ?= $(BUILD)/signoff/prawn_slice/parasitics/$(HOLD_CORNER).spef
HOLD_OUT ?= $(CHECKS_BUILD)/prawn_slice/hold_classes/$(basename $(notdir $(HOLD_DB)))
.PHONY: hold-classes
hold-classes:
	mkdir -p $(HOLD_OUT)
	HOLD_DB='$(HOLD_DB)' HOLD_SPEF='$(HOLD_SPEF)' HOLD_SDC='$(ROOT)/constraints/prawn_slice.sdc' HOLD_OUT='$(HOLD_OUT)' \
		HOLD_LIBS='$(subst _SS_,_$(HOLD_CORNER)_,$(SS_LIBS)) $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_128x64.lib' \
		$(call pnr_script,$(ROOT)/scripts/hold_classes.tcl) > $(HOLD_OUT)/hold_classes.log 2>&1 \
		|| { tail -n 3 $(HOLD_OUT)/hold_classes.log; exit 1; }
	@grep -m1 'HOLD CLASSES DONE' $(HOLD_OUT)/hold_classes.log

# clock insertion delay and port-register skew on the routed level, with
# sign-off's parasitics, at both timing corners; the top adds each slice's
# insertion delay from the slice's own result
# PARASITICS names a folder of sign-off's extraction (CORNER.spef).
CLOCK_CORNERS := SS FF
clock_netlist = $(if $(NETLIST),$(NETLIST),$(BUILD)/$(1)/final/$(1).v)
clock_parasitics = $(if $(PARASITICS),$(PARASITICS),$(BUILD)/signoff/$(1)/parasitics)
clock_libs_prawn_slice = $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
# CLOCK_SLICE_VIEWS names the late change's slice views in place of the frozen ones
CLOCK_SLICE_VIEWS ?= $(BUILD)/prawn_slice/views
clock_libs_prawn_mla = $(ASAP7_LIB)/fakeram7_64x256.lib $(CLOCK_SLICE_VIEWS)/prawn_slice_$$view.lib
clock_blocks_prawn_mla = prawn_slice
clock_result_prawn_mla = $(CHECKS_BUILD)/prawn_slice/clock/$$corner/clock.log

clock-skew-%:
	@status=0; for corner in $(CLOCK_CORNERS); do \
		view=$$([ $$corner = SS ] && echo slow || echo fast); \
		CLOCK_MACRO_LIBS="$(clock_libs_$*)" CLOCK_BLOCKS='$(clock_blocks_$*)' CLOCK_BLOCK_RESULT="$(clock_result_$*)" \
		$(TOOLS_DIR)/clock_skew.sh $(CHECKS_BUILD)/$*/clock/$$corner $$corner $* \
			$(call clock_parasitics,$*)/$$corner.spef $(call clock_netlist,$*) || status=1; \
	done; exit $$status
