# static drop of the top with each slice fed at its strap crossings, on the
# netlist of a sign-off run's drop check
# make ir-standin [LEVEL_OUT=build/signoff/prawn_mla] [NAME=prawn_mla]
#      [IR_LOAD=even|map|lumped] [IR_DROP_STRAPS=u_slice_1:2]
#      [IR_KEEP_STRAPS=u_slice_1:4] [IR_CASE=name]
# IR_LOAD=map weights each slice by the current map of the slice's own run
# (IR_SLICE_OUT/ir). The netlists are written once per net and reused.

NAME ?= prawn_mla
LEVEL_OUT ?= $(BUILD)/signoff/$(NAME)
IR_SLICE_OUT ?= $(BUILD)/signoff/prawn_slice
IR_LIMITS ?= $(ROOT)/signoff/prawn_mla.limits.toml
IR_LOAD ?= even
IR_DROP_STRAPS ?=
IR_KEEP_STRAPS ?=
IR_CASE ?= $(IR_LOAD)$(if $(IR_DROP_STRAPS),_drop)$(if $(IR_KEEP_STRAPS),_keep)
IR_NETS ?= VDD VSS
IR_OPENROAD ?= openroad
THREADS ?= 4
IR_OUT := $(BUILD)/checks/$(NAME)/ir_standin

# settings and database of the check's run, never the check's script itself
$(IR_OUT)/%.sp: $(LEVEL_OUT)/ir/%.tcl $(LEVEL_OUT)/layout/final.odb $(ROOT)/flow/prawn_mla/ir_netlist.tcl
	mkdir -p $(IR_OUT)
	cd $(IR_OUT) && IR_SETTINGS=$(abspath $<) IR_NET=$* IR_NETLIST=$*.sp.part IR_INSTANCES=$*.instances \
		/usr/bin/time -v -o $*.netlist.time $(IR_OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
		$(ROOT)/flow/prawn_mla/ir_netlist.tcl > $*.netlist.log 2>&1
	mv $@.part $@

.PHONY: ir-standin
ir-standin: $(foreach net,$(IR_NETS),$(IR_OUT)/$(net).sp)
	cd $(IR_OUT) && OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) \
		/usr/bin/time -v -o $(IR_CASE).time python3 $(ROOT)/scripts/ir_standin.py \
		--input . --reference $(abspath $(LEVEL_OUT))/ir --nets $(IR_NETS) \
		--limits $(IR_LIMITS) --load $(IR_LOAD) \
		$(if $(filter map,$(IR_LOAD)),--current-map $(abspath $(IR_SLICE_OUT))/ir) \
		$(foreach spec,$(IR_DROP_STRAPS),--drop-straps $(spec)) $(foreach spec,$(IR_KEEP_STRAPS),--keep-straps $(spec)) \
		--report $(IR_CASE).txt --json $(IR_CASE).json > $(IR_CASE).log 2>&1; \
		status=$$?; cat $(IR_CASE).log; exit $$status
