export DESIGN_NAME = prawn_mla
export DESIGN_NICKNAME = prawn_mla
export PLATFORM = asap7
export SDC_FILE = $(PRAWN_ROOT)/constraints/prawn_mla.sdc
TOP_FLOW = $(PRAWN_ROOT)/flow/prawn_mla

# libraries and macros: the tile-buffer SRAMs and the hardened slice
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLICE_LEF ?= $(PRAWN_ROOT)/build/prawn_slice/views/prawn_slice.lef
export SLICE_LIB_SS ?= $(PRAWN_ROOT)/build/prawn_slice/views/prawn_slice_slow.lib
export SLICE_LIB_FF ?= $(PRAWN_ROOT)/build/prawn_slice/views/prawn_slice_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(SLICE_LIB_SS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(SLICE_LIB_FF)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The die follows from the slice outline, the spine width and the channel
# between the north and south slices. The channel is narrower than the two row
# halos, so it holds no rows.
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF) 2>/dev/null)
export SLICE_WIDTH := $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT := $(word 2,$(SLICE_SIZE))
export SPINE_WIDTH ?= 120.096
export SLICE_CHANNEL ?= 2.16
DIE_WIDTH := $(shell awk 'BEGIN { print 2 * $(SLICE_WIDTH) + $(SPINE_WIDTH) }')
DIE_HEIGHT := $(shell awk 'BEGIN { print 2 * $(SLICE_HEIGHT) + $(SLICE_CHANNEL) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export PRE_FLOORPLAN_TCL = $(PRAWN_ROOT)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SRAM_PITCH ?= 64.8
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl

# power grid, with a slot for the south-edge pins
export PIN_BAND_DEPTH = 4.32
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_open.tcl

# scan: flops swapped after the floorplan, the spine's chains stitched by place
export POST_FLOORPLAN_TCL = $(PRAWN_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_LIMIT = 500
# the flow's constraints leave scan_en free, so that shift paths get hold repair
export SCAN_EN_FREE = 1

# placement
export PLACE_DENSITY ?= 0.40
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export SKIP_REPORT_METRICS = 1

# routing layers: M8 and M9 carry supplies alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# clock tree, with timing repair after the constraints are read against it
export PRE_CTS_TCL = $(PRAWN_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PRAWN_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(PRAWN_ROOT)/constraints/prawn_mla.sdc
export HARD_BLOCKS = prawn_slice
# The tile buffer's SRAMs stand up to 130 um from the nearest register leaf,
# whose registers then saw 90 ps of clock slew: beyond 40 um a macro's clock
# buffer gets a feed buffer beside the leaf's driver.
export MACRO_CLOCK_REACH = 40
# after the tree: the large clock cells set where their rails meet the M5
# stripes, one to a rail segment (clock_spread.tcl); then a buffered branch to
# each slice's clock pin, balanced against the register tree as the move has
# left it; then a buffer at every port that lacks one
export LEVEL_POST_CTS_TCL = $(TOP_FLOW)/clock_spread.tcl $(TOP_FLOW)/slice_clock.tcl $(PRAWN_ROOT)/flow/common/port_buffers.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's copies of clock gates (-clone_clock_gates) met the
# intake's enable path at a trial's global route, but the project's own
# equivalence run then found no pairing of the registers and ended undecided
# on the routed top; without copies it proves the netlist, so none are made.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# the slice's own GDS is merged into the top's
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export SLICE_GDS ?= $(PRAWN_ROOT)/build/prawn_slice/final/prawn_slice.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# routing: less capacity held back than the platform's 25%, as in the slice
export PRE_GLOBAL_ROUTE_TCL = $(PRAWN_ROOT)/flow/common/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.10
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(PRAWN_ROOT)/flow/common/post_route.tcl
export ROUTE_EXTRA_CALLS ?= 2
