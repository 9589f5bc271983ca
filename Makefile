ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(ROOT)/tools/tools.mk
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

# Every level from its RTL to GDS, then the sign-off command at each level and
# the project's own checks on the routed layouts (scripts/signoff_all.sh).
SIGNOFF_JOBS ?= 4
.PHONY: signoff
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) BUILD=$(BUILD) scripts/signoff_all.sh

-include $(ROOT)/eco/bench.mk
