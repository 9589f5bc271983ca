HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BUILDS ?= frozen eco

# targets and folders of each build
# The late-change targets come from a make include of their own. Their files
# must lie where the frozen build keeps its own, under the folders below.
handoff_slice_frozen := prawn_slice
handoff_top_frozen := prawn_mla
handoff_slice_eco := prawn_slice_eco
handoff_top_eco := prawn_mla_eco
HANDOFF_SLICE_BUILD_frozen ?= $(SLICE_BUILD)
HANDOFF_TOP_BUILD_frozen ?= $(TOP_BUILD)
HANDOFF_SLICE_BUILD_eco ?= $(BUILD)/prawn_slice_eco
HANDOFF_TOP_BUILD_eco ?= $(BUILD)/prawn_mla_eco

handoff_targets = $(handoff_slice_$(1))-final $(handoff_slice_$(1))-views $(handoff_top_$(1))-final
# the frozen layouts are those of the closure ECO, flow variant eco
handoff_variant_frozen := eco
handoff_variant_eco := base
handoff_slice_results = $(HANDOFF_SLICE_BUILD_$(1))/pnr/results/asap7/prawn_slice/$(handoff_variant_$(1))
handoff_top_results = $(HANDOFF_TOP_BUILD_$(1))/pnr/results/asap7/prawn_mla/$(handoff_variant_$(1))
HANDOFF_VIEWS := prawn_slice.lef prawn_slice_slow.lib prawn_slice_fast.lib prawn_slice_typical.lib
HANDOFF_FILES := prawn_slice.odb prawn_mla.odb prawn_slice.gds prawn_mla.gds $(HANDOFF_VIEWS) prawn_slice.v prawn_mla.v \
	prawn_slice.spef prawn_mla.spef prawn_slice_func.sdc prawn_slice_shift.sdc prawn_mla_func.sdc prawn_mla_shift.sdc \
	prawn_slice_budgets.rst $(addprefix flat_timing/,$(addsuffix .log,SS-func FF-func SS-shift FF-shift)) \
	$(foreach level,prawn_slice prawn_mla,$(level)_signoff.json $(level)_ir_VDD.log $(level)_ir_VSS.log)

# Results that make signoff leaves for each build: flat timing across both
# levels, and each level's sign-off report with its static drop.
HANDOFF_FLAT_frozen ?= $(BUILD)/checks/frozen/prawn_mla/flat
HANDOFF_FLAT_eco ?= $(BUILD)/checks/eco/prawn_mla/flat
HANDOFF_SIGNOFF_prawn_slice_frozen ?= $(BUILD)/signoff/prawn_slice
HANDOFF_SIGNOFF_prawn_mla_frozen ?= $(BUILD)/signoff/prawn_mla
HANDOFF_SIGNOFF_prawn_slice_eco ?= $(BUILD)/signoff/prawn_slice_eco
HANDOFF_SIGNOFF_prawn_mla_eco ?= $(BUILD)/signoff/prawn_mla_eco

# The flow extracts only a route that its own check passes, and a SPEF left
# from an earlier route would not match the database, so either case fails.
# $(call handoff_spef,design,results,out_dir)
handoff_spef = ( test -f $(2)/6_final.spef -a ! $(2)/6_final.odb -nt $(2)/6_final.spef \
	|| { echo "handoff: no $(1).spef: $(2)/6_final.spef is missing or older than 6_final.odb, so the route was not extracted" >&2; exit 1; }; \
	cp $(2)/6_final.spef $(3)/$(1).spef )

.PHONY: handoff handoff-targets handoff-frozen handoff-eco handoff-files-frozen handoff-files-eco
handoff: $(addprefix handoff-,$(HANDOFF_BUILDS))

# make -q exits with 2 on a target that it has no rule for
handoff-targets:
	$(if $(filter-out frozen eco,$(HANDOFF_BUILDS)),$(error HANDOFF_BUILDS takes frozen and eco, not $(filter-out frozen eco,$(HANDOFF_BUILDS))))
	@for build in $(HANDOFF_BUILDS); do \
		case $$build in frozen) targets="$(call handoff_targets,frozen)" ;; eco) targets="$(call handoff_targets,eco)" ;; esac; \
		for target in $$targets; do \
			$(MAKE) --no-print-directory -q $$target > /dev/null 2>&1; \
			if [ $$? -eq 2 ]; then \
				echo "handoff: make has no target $$target, so the $$build build cannot be handed off" >&2; \
				echo "handoff: HANDOFF_BUILDS=frozen hands off the frozen build alone" >&2; \
				exit 1; \
			fi; \
		done; \
	done

handoff-frozen handoff-eco: handoff-%: handoff-targets
	$(MAKE) $(handoff_slice_$*)-final
	$(MAKE) $(handoff_slice_$*)-views SLICE_VIEW_DB=../eco/6_final.odb SLICE_VIEW_SPEF=../eco/6_final.spef
	$(MAKE) $(handoff_top_$*)-final
	$(MAKE) handoff-files-$*

# copies alone, from a finished build
handoff-files-frozen handoff-files-eco: handoff-files-%:
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*

	# databases, layouts and netlists
	cp $(call handoff_slice_results,$*)/6_final.odb $(HANDOFF_DIR)/$*/prawn_slice.odb
	cp $(call handoff_top_results,$*)/6_final.odb $(HANDOFF_DIR)/$*/prawn_mla.odb
	cp $(call handoff_slice_results,$*)/6_final.gds $(HANDOFF_DIR)/$*/prawn_slice.gds
	cp $(call handoff_slice_results,$*)/6_final.v $(HANDOFF_DIR)/$*/prawn_slice.v
	cp $(call handoff_top_results,$*)/6_final.gds $(HANDOFF_DIR)/$*/prawn_mla.gds
	cp $(call handoff_top_results,$*)/6_final.v $(HANDOFF_DIR)/$*/prawn_mla.v

	# slice abstract and timing models, written from the same database
	for view in $(HANDOFF_VIEWS); do \
		[ -f $(HANDOFF_SLICE_BUILD_$*)/views/$$view ] && [ ! $(call handoff_slice_results,$*)/6_final.odb -nt $(HANDOFF_SLICE_BUILD_$*)/views/$$view ] \
		|| { echo "handoff: $$view is missing or older than the routed slice; make $(handoff_slice_$*)-views" >&2; exit 1; }; \
		cp $(HANDOFF_SLICE_BUILD_$*)/views/$$view $(HANDOFF_DIR)/$*/ || exit 1; \
	done

	# constraints of both modes
	cp $(SLICE_SDC) $(HANDOFF_DIR)/$*/prawn_slice_func.sdc
	cp $(ROOT)/constraints/prawn_slice_shift.sdc $(HANDOFF_DIR)/$*/prawn_slice_shift.sdc
	cp $(TOP_SDC) $(HANDOFF_DIR)/$*/prawn_mla_func.sdc
	cp $(ROOT)/constraints/prawn_mla_shift.sdc $(HANDOFF_DIR)/$*/prawn_mla_shift.sdc

	# the slice's port budgets, which its constraints apply
	cp $(ROOT)/doc/budgets.rst $(HANDOFF_DIR)/$*/prawn_slice_budgets.rst

	# flat timing and the sign-off reports with the static drop, from make signoff
	mkdir -p $(HANDOFF_DIR)/$*/flat_timing
	for run in SS-func FF-func SS-shift FF-shift; do \
		cp $(HANDOFF_FLAT_$*)/$$run/flat.log $(HANDOFF_DIR)/$*/flat_timing/$$run.log \
		|| { echo "handoff: no flat timing of $$run in $(HANDOFF_FLAT_$*); make signoff runs it" >&2; exit 1; }; \
	done
	for level in prawn_slice prawn_mla; do \
		case $$level-$* in \
			prawn_slice-frozen) dir=$(HANDOFF_SIGNOFF_prawn_slice_frozen) ;; prawn_mla-frozen) dir=$(HANDOFF_SIGNOFF_prawn_mla_frozen) ;; \
			prawn_slice-eco) dir=$(HANDOFF_SIGNOFF_prawn_slice_eco) ;; prawn_mla-eco) dir=$(HANDOFF_SIGNOFF_prawn_mla_eco) ;; \
		esac; \
		{ cp $$dir/report.json $(HANDOFF_DIR)/$*/$${level}_signoff.json && \
		  cp $$dir/ir/VDD.log $(HANDOFF_DIR)/$*/$${level}_ir_VDD.log && \
		  cp $$dir/ir/VSS.log $(HANDOFF_DIR)/$*/$${level}_ir_VSS.log; } \
		|| { echo "handoff: no sign-off report or static drop of $$level in $$dir; make signoff runs them" >&2; exit 1; }; \
	done

	# parasitics, both levels tried before either failure stops the target
	status=0; \
	$(call handoff_spef,prawn_slice,$(call handoff_slice_results,$*),$(HANDOFF_DIR)/$*) || status=1; \
	$(call handoff_spef,prawn_mla,$(call handoff_top_results,$*),$(HANDOFF_DIR)/$*) || status=1; \
	exit $$status

	# manifest, written last so that a folder without it is no hand-off
	commit=$$(git -C $(ROOT) rev-parse HEAD) && \
	changes=$$(git -C $(ROOT) diff --quiet HEAD -- || echo ", with uncommitted changes") && \
	cd $(HANDOFF_DIR)/$* && \
	{ echo "# $* hand-off of commit $$commit$$changes"; sha256sum $(HANDOFF_FILES); } > MANIFEST.part && \
	mv MANIFEST.part MANIFEST
