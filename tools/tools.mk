# tool commands of the flow; every other make file names only these variables

SYNTH_TOOL := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
VIEW_EXE := openroad

TOOLS_DIR := $(ROOT)/tools
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# slow corner libraries, LVT first so that it sets flops and clock gates
SS_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,$(subst %,$(vt),$(SS_LIB_GROUPS))))
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))

# DFFHQx4 has no scan twin. Scan flops are swapped in after the floorplan, and
# sequential cells other than LVT are barred so that flops stay LVT.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFL* DFFASRHQN* \
	*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DHL* DLL*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
SYNTH_THREADS ?= 4

# Late cell derate that synthesis times with, by level
# (runs/slice_rtl_timing_fourth.rst). Synthesis sizes each path until it
# just meets its own estimate of the layout. At the top a derate of 1.10 in
# place of the constraints' 1.05 brought the placed slack from -116.4 to
# -56.0 ps, on the spine's tile-buffer reads; on the slice the same derate
# raised the global route's overflow until the route failed, so the slice
# keeps the constraints' value.
SYNTH_LATE_DERATE_prawn_mla := 1.10
SYNTH_LATE_DERATE_prawn_slice := 1.05

# $(call synth_run,top,files,sdc,out_dir,macro_libs,keep_modules)
synth_run = env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT_DIR='$(4)' SYNTH_LIBS='$(SS_LIBS) $(5)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_KEEP_MODULES='$(6)' \
	SYNTH_LATE_DERATE='$(SYNTH_LATE_DERATE_$(1))' \
	TMPDIR=/tmp /usr/bin/time -v -o $(4)/time.txt \
	$(SYNTH_TOOL) --run-record $(4)/run.json $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1

# the stock flow on the place and route tool, from a finished netlist
# $(call pnr_make,config,work_dir,design,targets)
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_* \
	DFFL* DFFASRHQN* DHL* DLL* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
# The top's placement repairs long wires along the spine with RVT buffers,
# ten in a row between a tile-buffer SRAM and the scheduler, which placed
# the top at -59.3 ps at SS; with them barred it placed at +24.2 ps
# (runs/slice_rtl_timing_fourth.rst, section Top).
PNR_DONT_USE_prawn_mla := BUFx*_ASAP7_75t_R
PNR_THREADS ?= 4
pnr_results = $(1)/results/asap7/$(2)/base
pnr_make = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(call pnr_results,$(2),$(3))/1_2_yosys.v \
	DONT_USE_CELLS='$(PNR_DONT_USE) $(PNR_DONT_USE_$(3))' NUM_CORES=$(PNR_THREADS) PRAWN_ROOT=$(ROOT) \
	-o $(call pnr_results,$(2),$(3))/1_2_yosys.v -o $(call pnr_results,$(2),$(3))/1_2_yosys.sdc $(4)

# one script in the place and route tool
pnr_script = $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit $(1)

# pictures come from the viewer, which reads DEF but not the place and route tool's database
view_image = env QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -exit $(1)
