# SATURATED in tag bit 28 and ID version 3, the functional change of release 2.1. The sources of release 2.0 stay as
# they are, and eco/saturated.patch is applied to a copy of them in build/saturated/tree, made again only when the
# hash of the patch, this file and the copied sources changes.
SATURATED_DIR = build/saturated
SATURATED_SOURCES = rtl tb model tests sim design.json
SATURATED_UNITS = tsu_config tsu_range_tagger tsu_tracker

.PHONY: saturated-tree saturated-unit saturated-bench saturated-mutants

# The patch carries the model's new tag vectors, which the copy's model must give again. The sign-off runs the bench
# from the project's root, so the copy's design.json points the bench at the copy's vectors (BENCH_CASES).
saturated-tree:
	@hash=$$(find $(SATURATED_SOURCES) eco/saturated.patch eco/saturated_bench.mk -type f -not -path '*/__pycache__/*' \
		-not -path '*/.pytest_cache/*' | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(SATURATED_DIR)/tree/design.json ] && [ "$$(cat $(SATURATED_DIR)/tree.sha256 2>/dev/null)" = "$$hash" ]; \
		then echo "saturated-tree: up to date"; exit 0; fi; \
	rm -rf $(SATURATED_DIR)/tree $(SATURATED_DIR)/tree.sha256 $(SATURATED_DIR)/cases && mkdir -p $(SATURATED_DIR)/tree && \
	tar -c --exclude=__pycache__ --exclude=.pytest_cache $(SATURATED_SOURCES) | tar -x -C $(SATURATED_DIR)/tree && \
	patch -d $(SATURATED_DIR)/tree -p1 -N -F 0 --batch --no-backup-if-mismatch < eco/saturated.patch \
		> $(SATURATED_DIR)/patch.log || \
		{ cat $(SATURATED_DIR)/patch.log; echo "saturated-tree: eco/saturated.patch does not apply"; exit 1; }; \
	if grep -q 'offset\|fuzz\|FAILED\|Skipping' $(SATURATED_DIR)/patch.log; then \
		cat $(SATURATED_DIR)/patch.log; echo "saturated-tree: eco/saturated.patch does not apply cleanly"; exit 1; fi; \
	cp -r $(SATURATED_DIR)/tree/tests/cases $(SATURATED_DIR)/cases && \
	(cd $(SATURATED_DIR)/tree && python3 model/gen_cases.py > ../gen_cases.log) || exit 1; \
	diff -r $(SATURATED_DIR)/cases $(SATURATED_DIR)/tree/tests/cases > $(SATURATED_DIR)/cases.diff || \
		{ head -n 20 $(SATURATED_DIR)/cases.diff; echo "saturated-tree: the patched model gives other vectors"; exit 1; }; \
	python3 -c 'import json, sys; tree = sys.argv[1]; path = tree + "/design.json"; design = json.load(open(path)); \
		inside = lambda names: [tree + "/" + name for name in names]; bench = design["bench"]; \
		design.update(files=inside(design["files"]), inc=inside(design["inc"]), model=tree + "/" + design["model"]); \
		bench.update(files=inside(bench["files"]), inc=inside(bench["inc"]), data=inside(bench["data"]), \
			defines={"BENCH_CASES": "\"" + tree + "/tests/cases\""}); \
		open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(SATURATED_DIR)/tree && \
	echo "$$hash" > $(SATURATED_DIR)/tree.sha256 && echo "saturated-tree: made with eco/saturated.patch"

saturated-unit: saturated-tree
	cd $(SATURATED_DIR)/tree && python3 model/gen_cases.py --verify && \
		python3 -m pytest -q -p no:cacheprovider tests/model
	@for unit in $(SATURATED_UNITS); do \
		$(SATURATED_DIR)/tree/tests/unit/run.sh $$unit | tail -n 1 | grep -qx "PASS $$unit" \
		|| { echo "FAIL $$unit (saturated)"; exit 1; }; echo "PASS $$unit (saturated)"; done

saturated-bench: saturated-tree saturated-unit
	signoff run signoff/akialoa_tsu_saturated.toml -j $(THREADS) --only lock,design,bench,coverage \
		--out build/signoff/saturated_bench

saturated-mutants: saturated-tree
	signoff run signoff/akialoa_tsu_saturated.toml -j $(THREADS) --only mutants --out build/signoff/saturated_mutants
