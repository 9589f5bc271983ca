export DESIGN_NAME = prawn_slice
export DESIGN_NICKNAME = prawn_slice
export PLATFORM = asap7

# libraries and macros
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram7_64x256.lef $(MACRO_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram7_64x256.lib $(MACRO_LIB_DIR)/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# constraints: the flow times scan paths in the functional mode
export SCAN_EN_FREE = 1
export FLOW_SDC = $(PRAWN_ROOT)/constraints/prawn_slice.sdc

# floorplan, sized in the budgets document from the 64-lane synthesis
export SLICE_CORE_WIDTH ?= 170.64
export SLICE_CORE_HEIGHT ?= 255.96
export SLICE_MARGIN = 1.08
export DIE_AREA = 0 0 $(shell echo "$(SLICE_CORE_WIDTH) + 2 * $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN)" | bc)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell echo "$(SLICE_CORE_WIDTH) + $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + $(SLICE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(PRAWN_ROOT)/flow/prawn_slice/pins.tcl
export BROADCAST_PINS ?= south
export PRE_FLOORPLAN_TCL = $(PRAWN_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PRAWN_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PRAWN_ROOT)/flow/prawn_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SOFTMAX_FENCE_GAP ?= 12
export SOFTMAX_FENCE_DENSITY ?= 0.6
export SOFTMAX_FENCE_SIDE ?= row
export SOFTMAX_FENCE_WIDTH ?= 64
export SOFTMAX_FENCE_EAST_GAP ?= 10
export SOFTMAX_PIN_KEEPOUT ?= 1
export SOFTMAX_STRIP_BLOCKAGE ?= 1
export PDN_TCL = $(PRAWN_ROOT)/flow/prawn_slice/pdn.tcl

# routing layers: the slice owns M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY ?= 0.68
export POST_GLOBAL_PLACE_TCL = $(PRAWN_ROOT)/flow/common/scan_stitch.tcl
# setup repair on the placement's estimates, before legalization and after,
# so that the placed slice meets setup at SS (runs/slice_place_repair.rst)
export POST_RESIZE_TCL = $(PRAWN_ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PRAWN_ROOT)/flow/common/place_repair_legal.tcl
export SCAN_CHAIN_LIMIT = 450
export SKIP_REPORT_METRICS = 1

# clock tree, with timing repair after the constraints are read against it
export PRE_CTS_TCL = $(PRAWN_ROOT)/flow/common/pre_cts.tcl
# the macros' clock buffers hang above a leaf, level with its driver
export MACRO_CLOCK_ABOVE_LEAF ?= 1
# the chains are stitched again on the leaves of the built tree
export SCAN_RESTITCH ?= 1
export POST_CTS_TCL = $(PRAWN_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# after the tree: a buffer at every port that lacks one, as the scan ports do,
# since the placer buffers the ports before the chains are stitched
export LEVEL_POST_CTS_TCL = $(PRAWN_ROOT)/flow/common/port_buffers.tcl
export HOLD_SLACK_MARGIN = 10
# sign-off extraction read up to 50% more slew on long chain hops than the
# estimates, so repair aims under the limit
export SLEW_MARGIN ?= 20
export SETUP_SLACK_MARGIN = 0

# routing: less capacity held back than the platform's 25%, set only for the
# router so that placement keeps its own estimate
export PRE_GLOBAL_ROUTE_TCL = $(PRAWN_ROOT)/flow/common/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.10
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(PRAWN_ROOT)/flow/common/post_route.tcl
export ROUTE_EXTRA_CALLS ?= 2
