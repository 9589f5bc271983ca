# equivalence of each level's last netlist to its RTL
# make equiv LEVEL=NAME proves one level, EQUIV_NETLIST_NAME picks the netlist

EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 3600
EQUIV_RSS_GB ?= 8

# Out-of-range reads of the RTL give x (query_scale in the query store,
# bank_rdata in the merge), which synthesis may fill with any value.
EQUIV_GOLDEN_X ?= dont_care

# EQUIV_RESET=rst_n=0 starts both designs from the reset, held for
# EQUIV_RESET_CYCLES clock edges: the slice's reset passes two flops, and its
# clock gates need three edges low
EQUIV_RESET ?=
EQUIV_RESET_CYCLES ?= 8

# tap cells have no pins and no function
EQUIV_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

EQUIV_NETLIST_prawn_slice ?= $(SLICE_BUILD)/place/prawn_slice.v
EQUIV_NETLIST_prawn_mla ?= $(TOP_BUILD)/place/prawn_mla.v

# $(call equiv_run,top,netlist,hints,files,libs,clocks,ports)
equiv_run = @test -f $(2) || { echo "equiv: no netlist $(2), run the flow for $(1) first"; exit 1; }; \
	env EQUIV_TOP='$(1)' EQUIV_FILES='$(4)' EQUIV_LIBS='$(5)' EQUIV_CLOCKS='$(6)' \
	EQUIV_REMOVE_PORTS='$(7)' EQUIV_CONSTANTS='scan_en=0' EQUIV_GOLDEN_X='$(EQUIV_GOLDEN_X)' \
	EQUIV_RESET='$(EQUIV_RESET)' EQUIV_RESET_CYCLES='$(EQUIV_RESET_CYCLES)' \
	EQUIV_IGNORED_CELLS='$(EQUIV_IGNORED_CELLS)' \
	EQUIV_THREADS='$(EQUIV_THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' EQUIV_RSS_GB='$(EQUIV_RSS_GB)' \
	$(TOOLS_DIR)/equiv_run.sh $(BUILD)/$(1)/equiv $(2) $(3)

.PHONY: equiv prawn_slice-equiv prawn_mla-equiv
equiv: $(addsuffix -equiv,$(LEVEL))

prawn_slice-equiv:
	$(call equiv_run,prawn_slice,$(EQUIV_NETLIST_prawn_slice),$(SLICE_BUILD)/synth/hints,$(SLICE_FILES),$(SS_LIBS) $(SLICE_MACRO_LIBS),clk,scan_out)

# the slice is a macro here, compared at its pins through its timing view
prawn_mla-equiv:
	$(call equiv_run,prawn_mla,$(EQUIV_NETLIST_prawn_mla),$(TOP_BUILD)/synth/hints,$(TOP_FILES),$(SS_LIBS) $(TOP_MACRO_LIBS),clk hclk,scan_out)
