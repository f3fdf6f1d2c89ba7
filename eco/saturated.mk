# SATURATED in the tag: the metal-only change of release 2.1 on release 2.0's final database (the ECO stage's
# 6_final.odb). The patched RTL is synthesised on its own as the sign-off's reference netlist. The change (saturated.tcl)
# takes spares off their ties, joins them to the design's nets and routes the changed nets, in a variant of its own
# whose final report and GDS are then made again by the do- targets, as in the ECO stage.
SATURATED_VARIANT = saturated
SATURATED_WORK = $(FLOW_ROOT)/build/flow/$(SATURATED_VARIANT)
SATURATED_RESULTS = $(SATURATED_WORK)/results/asap7/akialoa_tsu/$(SATURATED_VARIANT)
SATURATED_LOGS = $(SATURATED_WORK)/logs/asap7/akialoa_tsu/$(SATURATED_VARIANT)
SATURATED_BUILD = $(FLOW_ROOT)/build/saturated
SATURATED_TREE = $(SATURATED_BUILD)/tree
SATURATED_SYNTH_VARIANT = saturated_synth
SATURATED_SYNTH_WORK = $(FLOW_ROOT)/build/flow/$(SATURATED_SYNTH_VARIANT)
SATURATED_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	FLOW_VARIANT=$(SATURATED_VARIANT) WORK_HOME=$(SATURATED_WORK) NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
SATURATED_DB = $(SATURATED_RESULTS)/7_saturated.odb

.PHONY: saturated saturated-synth saturated-timing signoff-saturated

# the design's sources in their order, from the frozen design.json, taken from the patched tree
SATURATED_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(FLOW_ROOT)/design.json)

saturated-synth: saturated-tree
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_VARIANT=$(SATURATED_SYNTH_VARIANT) \
		WORK_HOME=$(SATURATED_SYNTH_WORK) NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		VERILOG_FILES="$(addprefix $(SATURATED_TREE)/,$(SATURATED_RTL))" synth

# make signoff runs the ECO stage (make eco) first; this target starts from its database
saturated:
	test -s $(ECO_RESULTS)/6_final.odb || { echo "saturated: no database $(ECO_RESULTS)/6_final.odb, run make eco"; exit 1; }
	rm -rf $(SATURATED_WORK)
	for folder in results logs objects reports; do \
		mkdir -p $(SATURATED_WORK)/$$folder/asap7/akialoa_tsu; \
		cp -a $(ECO_WORK)/$$folder/asap7/akialoa_tsu/$(ECO_VARIANT) \
			$(SATURATED_WORK)/$$folder/asap7/akialoa_tsu/$(SATURATED_VARIANT); \
	done
	rm -f $(SATURATED_RESULTS)/6_final.* $(SATURATED_RESULTS)/6_1_fill.odb
	$(SATURATED_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/saturated.tcl RUN_LOG_NAME_STEM=7_saturated \
		SATURATED_IN=$(ECO_RESULTS)/6_final.odb SATURATED_OUT=$(SATURATED_DB) SATURATED_ROUTE=all \
		SATURATED_ROUTE_PASSES=4 && grep -q FLW-1106 $(SATURATED_LOGS)/7_saturated.log
	cp $(SATURATED_DB) $(SATURATED_RESULTS)/6_1_fill.odb
	$(SATURATED_ORFS) do-6_report do-gds

# the new paths at SS and FF on the routed change, with its own extraction
SATURATED_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
saturated_libs = $(wildcard $(SATURATED_LIBS)/asap7sc7p5t_*_LVT_$(1)_nldm_* $(SATURATED_LIBS)/asap7sc7p5t_*_SLVT_$(1)_nldm_*) \
	$(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_256x32,$(SATURATED_LIBS)/$(macro).lib)
saturated-timing:
	for corner in SS FF; do \
		libs="$(call saturated_libs,SS)"; [ $$corner = FF ] && libs="$(call saturated_libs,FF)"; \
		TIMING_DB=$(SATURATED_RESULTS)/6_final.odb TIMING_SPEF=$(SATURATED_RESULTS)/6_final.spef TIMING_CORNER=$$corner \
			TIMING_LIBS="$$libs" TIMING_SDC=$(FLOW_ROOT)/constraints/func.sdc TIMING_PATHS=1 \
			openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/eco/saturated_timing.tcl \
			> $(SATURATED_BUILD)/timing_$$corner.txt 2>&1 || { tail -n 5 $(SATURATED_BUILD)/timing_$$corner.txt; exit 1; }; \
		grep -q "worst slack of the block" $(SATURATED_BUILD)/timing_$$corner.txt || exit 1; \
		grep "^$$corner " $(SATURATED_BUILD)/timing_$$corner.txt; \
	done

# sign-off of release 2.1: the command on the change's configuration, then the project's own scripts on the change's
# database, its hand-off views and the integration trial on them
signoff-saturated: saturated-synth saturated
	mkdir -p $(SATURATED_BUILD)
	status=0; \
	signoff run signoff/akialoa_tsu_saturated.toml -j $(THREADS) --record --out build/signoff/saturated || status=1; \
	CLOCK_DB=$(SATURATED_RESULTS)/6_final.odb CLOCK_SPEF=$(SATURATED_RESULTS)/6_final.spef CLOCK_LIBS="$(CLOCK_LIBS)" \
		CLOCK_REPORT=$(SATURATED_BUILD)/clock_report.txt openroad -exit -no_init -threads $(THREADS) tools/clock_report.tcl \
		|| status=1; \
	tests/scan/run.sh $(SATURATED_RESULTS)/6_final.odb $(SATURATED_RESULTS)/scan_chains.txt || status=1; \
	tests/scan/broken_link.sh $(SATURATED_RESULTS)/6_final.odb $(SATURATED_RESULTS)/scan_chains.txt || status=1; \
	$(SATURATED_TREE)/tests/fourstate/run.sh $(SATURATED_RESULTS)/6_final.v || status=1; \
	CHECK_DB=$(SATURATED_RESULTS)/6_final.odb CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb \
		CHECK_CONFIG=flow/config.mk CHECK_CHAINS=1 openroad -exit -no_init -threads $(THREADS) tools/check_floorplan.tcl \
		|| status=1; \
	$(MAKE) spare-report SPARE_DB=$(SATURATED_RESULTS)/6_final.odb SPARE_REPORT=$(SATURATED_BUILD)/spare_report.txt \
		|| status=1; \
	LEVELS_DB=$(SATURATED_RESULTS)/6_final.odb LEVELS_SPEF=$(SATURATED_RESULTS)/6_final.spef LEVELS_LIBS="$(CLOCK_LIBS)" \
		LEVELS_REPORT=$(SATURATED_BUILD)/clock_levels.txt openroad -exit -no_init -threads $(THREADS) \
		tools/clock_levels.tcl || status=1; \
	$(MAKE) saturated-timing || status=1; \
	$(MAKE) handoff HANDOFF_DIR=$(SATURATED_BUILD)/handoff HANDOFF_DB=$(SATURATED_RESULTS)/6_final.odb \
		HANDOFF_GDS=$(SATURATED_RESULTS)/6_final.gds HANDOFF_FLOW_NETLIST=$(SATURATED_RESULTS)/6_final.v \
		HANDOFF_SIGNOFF_CONFIG=$(FLOW_ROOT)/signoff/akialoa_tsu_saturated.toml \
		HANDOFF_BENCH="$(SATURATED_TREE)/tb/akialoa_tsu_bench_pkg.sv $(SATURATED_TREE)/tb/akialoa_tsu_tb.sv" || status=1; \
	INTEGRATION_WORK=$(SATURATED_BUILD)/integration tests/integration/run.sh $(SATURATED_BUILD)/handoff || status=1; \
	exit $$status
