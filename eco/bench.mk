# The late change's sources, model and bench. eco-sources copies rtl/, tb/,
# model/ and tests/cases into $(BUILD)/eco/src, applies eco/rtl.patch (when it
# exists), eco/model.patch and eco/tb.patch, and writes the sink case there
# with the patched generator. The frozen files are never touched.
ECO_SRC_DIR := $(BUILD)/eco/src
ECO_BENCH_DIR := $(BUILD)/eco/bench
ECO_RTL_PATCH := $(ROOT)/eco/rtl.patch
ECO_SRC_PATCHES := $(wildcard $(ECO_RTL_PATCH)) $(ROOT)/eco/model.patch $(ROOT)/eco/tb.patch
ECO_DESIGN := $(ROOT)/designs/prawn_mla.json
ECO_BENCH_EXTRA := +test=sink +seed=1

.PHONY: eco-sources eco-model eco-bench

eco-sources:
	rm -rf $(ECO_SRC_DIR) && mkdir -p $(ECO_SRC_DIR)/tests
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SRC_DIR)/
	cp -r $(ROOT)/tests/cases $(ECO_SRC_DIR)/tests/
	find $(ECO_SRC_DIR) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_SRC_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC_DIR) < $$patch || exit 1; \
	done
	cd $(ECO_SRC_DIR) && python3 tests/cases/gen_cases.py tests/cases sink
	$(if $(wildcard $(ECO_RTL_PATCH)),,@echo "eco: eco/rtl.patch is missing, the copy holds the frozen RTL")

eco-model: eco-sources
	cd $(ECO_SRC_DIR) && python3 -m pytest model -q -p no:cacheprovider

# Every run of the frozen bench and the sink run, on the copy. Without
# eco/rtl.patch the runs go ahead on the frozen RTL, which must fail them,
# and the target fails in any case.
eco-bench: eco-sources
	mkdir -p $(ECO_BENCH_DIR)
	cd $(ECO_SRC_DIR) && python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); \
		files = d["files"] + sorted(glob.glob("rtl/macros/*.sv")) + sorted(glob.glob("tb/models/*.sv")) + d["bench"]["files"]; \
		open(sys.argv[2], "w").write("".join(f + "\n" for f in files)); \
		open(sys.argv[3], "w").write("".join(r + "\n" for r in d["bench"]["plusargs"] + sys.argv[4:]))' \
		$(ECO_DESIGN) $(ECO_BENCH_DIR)/files.f $(ECO_BENCH_DIR)/runs.txt '$(ECO_BENCH_EXTRA)'
	status=0; $(ROOT)/tools/top_bench.sh $(ECO_SRC_DIR) $(ECO_BENCH_DIR) $(ECO_BENCH_DIR)/files.f \
		$(ECO_BENCH_DIR)/runs.txt || status=$$?; \
	test -f $(ECO_RTL_PATCH) || { echo "eco-bench: eco/rtl.patch is missing, so the bench ran on the frozen RTL"; exit 1; }; \
	exit $$status

# Design descriptions of the late change for sign-off (prawn_slice_eco and
# prawn_mla_eco), generated from the frozen ones with the copy's files.
ECO_DESIGN_DIR := $(BUILD)/eco/designs
.PHONY: eco-designs
eco-designs: eco-sources
	cd $(ROOT) && python3 eco/design_json.py $(ECO_SRC_DIR) $(ECO_DESIGN_DIR) designs/prawn_slice.json designs/prawn_mla.json
