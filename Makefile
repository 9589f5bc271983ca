ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/route_timing.mk
include $(ROOT)/flow/prawn_slice/level.mk
-include $(ROOT)/flow/prawn_mla/level.mk

# make STAGE runs every level, make STAGE LEVEL=NAME one of them
LEVELS := prawn_slice $(if $(wildcard $(ROOT)/flow/prawn_mla/level.mk),prawn_mla)
LEVEL ?= $(LEVELS)
STAGES := synth floorplan place

.PHONY: $(STAGES)
$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(LEVEL))))

# the abstract and timing models that the top reads
.PHONY: views
views: prawn_slice-views

include $(ROOT)/flow/handoff.mk

include $(ROOT)/tools/equiv.mk
# own checks beside sign-off
include $(ROOT)/tools/checks.mk
include $(ROOT)/flow/prawn_mla/ir_standin.mk

# Both builds (frozen and late change) from RTL to GDS, the sign-off command on
# all four configurations, the own checks on both builds' final layouts and
# the hand-off (scripts/signoff_all.sh). It empties build/ first, unless
# build/signoff/steps.log shows a run of the same commit, which it continues.
SIGNOFF_JOBS ?= 4
THREADS ?= 4
SIGNOFF_RECORD ?= 0
.PHONY: signoff
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) THREADS=$(THREADS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) BUILD=$(BUILD) scripts/signoff_all.sh

-include $(ROOT)/eco/bench.mk
