SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG = signoff/akialoa_tsu.toml
UNITS = tsu_clock_gen tsu_config tsu_window_writer tsu_correlator tsu_farrow tsu_tracker tsu_range_tagger

include flow/Makefile.inc
include flow/handoff.mk
include eco/beam_tag.mk

.PHONY: ci test vectors test-model test-unit bench mutants early signoff integration-trial
.PHONY: beam-tag-tree beam-tag-unit beam-tag-bench

# continuous integration: model, unit benches, sign-off front end, flow through placement, early sign-off, floorplan,
# and the sign-off front end of the beam tag ECO's sources
ci: test-model test-unit bench mutants place check-floorplan flow-checks early beam-tag-bench
	@echo "ci: 9 passed, 0 failed"

test: ci

vectors:
	python3 model/gen_cases.py

test-model:
	python3 model/gen_cases.py --verify
	python3 -m pytest -q tests/model

test-unit:
	@for unit in $(UNITS); do tests/unit/run.sh $$unit | tail -n 1 | grep -qx "PASS $$unit" || { echo "FAIL $$unit"; exit 1; }; echo "PASS $$unit"; done

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# the whole sign-off: every stage from a clean checkout, the ECO stage on the routed database (make eco), signoff on the
# ECO stage's database, then the project's own scripts on that database (release 1.5); then the same for the beam tag
# ECO on that database (release 1.6, eco/beam_tag.mk)
CLOCK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_* $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*) \
	$(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D final=$(ECO_VARIANT) -j $(THREADS) --record --out build/signoff/full || status=1; \
	CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_LIBS="$(CLOCK_LIBS)" \
		CLOCK_REPORT=build/clock_report.txt openroad -exit -no_init -threads $(THREADS) tools/clock_report.tcl || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	tests/fourstate/run.sh $(ECO_RESULTS)/6_final.v || status=1; \
	CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_CONFIG=flow/config.mk CHECK_CHAINS=1 \
		openroad -exit -no_init -threads $(THREADS) tools/check_floorplan.tcl || status=1; \
	LEVELS_DB=$(ECO_RESULTS)/6_final.odb LEVELS_SPEF=$(ECO_RESULTS)/6_final.spef LEVELS_LIBS="$(CLOCK_LIBS)" \
		LEVELS_REPORT=build/clock_levels.txt openroad -exit -no_init -threads $(THREADS) tools/clock_levels.tcl || status=1; \
	$(MAKE) handoff HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds \
		HANDOFF_FLOW_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	tests/integration/run.sh build/handoff || status=1; \
	$(MAKE) signoff-beam-tag || status=1; \
	exit $$status

integration-trial:
	tests/integration/run.sh build/handoff

# beam tag ECO: the sources with eco/beam_tag.patch applied, in a tree of their own. The tree is made again only when
# the hash of the patch and the copied sources changes.
BEAM_TAG = build/beam_tag
BEAM_TAG_SOURCES = rtl tb model tests sim design.json
BEAM_TAG_UNITS = tsu_config tsu_tracker tsu_range_tagger

beam-tag-tree:
	@hash=$$(find $(BEAM_TAG_SOURCES) eco/beam_tag.patch -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' \
		| LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(BEAM_TAG)/tree/design.json ] && [ "$$(cat $(BEAM_TAG)/tree.sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "beam-tag-tree: up to date"; exit 0; fi; \
	rm -rf $(BEAM_TAG)/tree $(BEAM_TAG)/tree.sha256 && mkdir -p $(BEAM_TAG)/tree && \
	tar -c --exclude=__pycache__ --exclude=.pytest_cache $(BEAM_TAG_SOURCES) | tar -x -C $(BEAM_TAG)/tree && \
	patch -d $(BEAM_TAG)/tree -p1 -N -F 0 --batch --no-backup-if-mismatch < eco/beam_tag.patch > $(BEAM_TAG)/patch.log || \
		{ cat $(BEAM_TAG)/patch.log; echo "beam-tag-tree: eco/beam_tag.patch does not apply"; exit 1; }; \
	if grep -q 'offset\|fuzz\|FAILED\|Skipping' $(BEAM_TAG)/patch.log; then \
		cat $(BEAM_TAG)/patch.log; echo "beam-tag-tree: eco/beam_tag.patch does not apply cleanly"; exit 1; fi; \
	(cd $(BEAM_TAG)/tree && python3 model/gen_cases.py > gen_cases.log) || exit 1; \
	diff -r tests/cases $(BEAM_TAG)/tree/tests/cases > /dev/null || \
		{ echo "beam-tag-tree: the patched model gives other vectors, but the bench reads tests/cases from the root"; exit 1; }; \
	python3 -c 'import json, sys; tree = sys.argv[1]; path = tree + "/design.json"; design = json.load(open(path)); \
		inside = lambda names: [tree + "/" + name for name in names]; bench = design["bench"]; \
		design.update(files=inside(design["files"]), inc=inside(design["inc"]), model=tree + "/" + design["model"]); \
		bench.update(files=inside(bench["files"]), inc=inside(bench["inc"]), data=inside(bench["data"])); \
		open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(BEAM_TAG)/tree && \
	echo "$$hash" > $(BEAM_TAG)/tree.sha256 && echo "beam-tag-tree: made with eco/beam_tag.patch"

beam-tag-unit: beam-tag-tree
	cd $(BEAM_TAG)/tree && python3 model/gen_cases.py --verify && python3 -m pytest -q -p no:cacheprovider tests/model
	@for unit in $(BEAM_TAG_UNITS); do $(BEAM_TAG)/tree/tests/unit/run.sh $$unit | tail -n 1 | grep -qx "PASS $$unit" \
		|| { echo "FAIL $$unit (beam tag)"; exit 1; }; echo "PASS $$unit (beam tag)"; done

beam-tag-bench: beam-tag-tree beam-tag-unit
	signoff run signoff/akialoa_tsu_beam_tag.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/beam_tag_bench
