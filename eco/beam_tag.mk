# Tracked beam in the tag: the functional ECO of release 1.6 on release 1.5's signed-off database (the ECO stage's
# 6_final.odb). The patched RTL is synthesised on its own as the sign-off's reference netlist. On the database, the
# netlist change of beam_tag.tcl is followed by ECO rounds of the flow's eco.tcl, in a variant of their own: the
# first routes the changed nets and repairs slew and setup at SS, then hold in shift and in func at FF, and three
# check rounds as in release 1.5.
BEAM_VARIANT = beam_tag
BEAM_WORK = $(FLOW_ROOT)/build/flow/$(BEAM_VARIANT)
BEAM_RESULTS = $(BEAM_WORK)/results/asap7/akialoa_tsu/$(BEAM_VARIANT)
BEAM_LOGS = $(BEAM_WORK)/logs/asap7/akialoa_tsu/$(BEAM_VARIANT)
BEAM_TREE = $(FLOW_ROOT)/build/beam_tag/tree
BEAM_SYNTH_VARIANT = beam_tag_synth
BEAM_SYNTH_WORK = $(FLOW_ROOT)/build/flow/$(BEAM_SYNTH_VARIANT)
BEAM_SYNTH = $(BEAM_SYNTH_WORK)/results/asap7/akialoa_tsu/$(BEAM_SYNTH_VARIANT)/1_2_yosys.v
BEAM_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_VARIANT=$(BEAM_VARIANT) \
	WORK_HOME=$(BEAM_WORK) NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp DONT_USE_CELLS='$(FLOW_DONT_USE)'
BEAM_DB = $(BEAM_RESULTS)/7_eco.odb
# Ingress registers under 12 ps of hold at the pin edge at FF get a buffer, so that they keep 10 ps after routing:
# a flat top level reads a few ps less than the block alone.
BEAM_INGRESS_TARGET = 12
BEAM_HOLD_MARGIN = 10
beam_round = $(BEAM_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco_$(1) ECO_NAME=$(1) ECO_CORNER=$(2) \
	$(TREE_BALANCE) ECO_EXTRACT_SCRIPT=$(FLOW_DIR)/eco_extract.tcl ECO_SKEW_SCRIPT=$(FLOW_DIR)/eco_skew.tcl \
	ECO_SDC=$(FLOW_ROOT)/constraints/$(3).sdc ECO_REPAIR='$(4)' ECO_IN=$(5) ECO_OUT=$(BEAM_DB) ECO_ROUTE=$(6) \
	ECO_HOLD_MARGIN=$(7) ECO_BALANCE_TOLERANCE=7 ECO_SKEW_TARGET=78 ECO_ROUTE_PASSES=4 \
	ECO_INSERTION_LIMITS='clk_core 350 clk_half 420 clk_qtr 420' ECO_LATE_MARGIN=8 \
	&& grep -q FLW-0963 $(BEAM_LOGS)/7_eco_$(1).log

.PHONY: beam-tag beam-tag-synth

# the design's sources in their order, from the frozen design.json, taken from the patched tree
BEAM_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)

beam-tag-synth: beam-tag-tree
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_VARIANT=$(BEAM_SYNTH_VARIANT) \
		WORK_HOME=$(BEAM_SYNTH_WORK) NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		VERILOG_FILES="$(addprefix $(BEAM_TREE)/,$(BEAM_RTL))" synth

# make signoff runs the ECO stage (make eco) first; this target starts from its database
beam-tag:
	test -s $(ECO_RESULTS)/6_final.odb || { echo "beam-tag: no database $(ECO_RESULTS)/6_final.odb, run make eco"; exit 1; }
	rm -rf $(BEAM_WORK)
	for folder in results logs objects reports; do \
		mkdir -p $(BEAM_WORK)/$$folder/asap7/akialoa_tsu; \
		cp -a $(ECO_WORK)/$$folder/asap7/akialoa_tsu/$(ECO_VARIANT) $(BEAM_WORK)/$$folder/asap7/akialoa_tsu/$(BEAM_VARIANT); \
	done
	rm -f $(BEAM_RESULTS)/6_final.* $(BEAM_RESULTS)/6_1_fill.odb
	$(BEAM_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/beam_tag.tcl RUN_LOG_NAME_STEM=7_beam_tag \
		BEAM_IN=$(ECO_RESULTS)/6_final.odb BEAM_OUT=$(BEAM_RESULTS)/7_beam_tag.odb \
		BEAM_CHAINS_IN=$(ECO_RESULTS)/scan_chains.txt BEAM_CHAINS_OUT=$(BEAM_RESULTS)/scan_chains.txt \
		BEAM_SPEF=$(ECO_RESULTS)/6_final.spef BEAM_SDC=$(FLOW_ROOT)/constraints/func.sdc \
		BEAM_PIN_EDGE=$(FLOW_DIR)/ingress_pin_edge.tcl BEAM_INGRESS_TARGET=$(BEAM_INGRESS_TARGET) \
		&& grep -q FLW-1013 $(BEAM_LOGS)/7_beam_tag.log
	$(call beam_round,route,slow,func,enable setup,$(BEAM_RESULTS)/7_beam_tag.odb,all,$(BEAM_HOLD_MARGIN))
	$(call beam_round,shift_hold,fast,shift,hold,$(BEAM_DB),none,10)
	$(call beam_round,func_hold,fast,func,hold,$(BEAM_DB),all,$(BEAM_HOLD_MARGIN))
	$(call beam_round,slow_check,slow,func,enable setup,$(BEAM_DB),all,$(BEAM_HOLD_MARGIN))
	$(call beam_round,shift_check,fast,shift,hold,$(BEAM_DB),all,10)
	$(call beam_round,func_check,fast,func,hold,$(BEAM_DB),all,$(BEAM_HOLD_MARGIN))
	cp $(BEAM_DB) $(BEAM_RESULTS)/6_1_fill.odb
	$(BEAM_ORFS) do-6_report do-gds

# sign-off of release 1.6: the command on the ECO's configuration, then the project's own scripts on the ECO's
# database, its hand-off views and the integration trial on them
BEAM_BUILD = $(FLOW_ROOT)/build/beam_tag

.PHONY: signoff-beam-tag
signoff-beam-tag: beam-tag-synth beam-tag
	status=0; \
	signoff run signoff/akialoa_tsu_beam_tag.toml -j $(THREADS) --record --out build/signoff/beam_tag || status=1; \
	CLOCK_DB=$(BEAM_RESULTS)/6_final.odb CLOCK_SPEF=$(BEAM_RESULTS)/6_final.spef CLOCK_LIBS="$(CLOCK_LIBS)" \
		CLOCK_REPORT=$(BEAM_BUILD)/clock_report.txt openroad -exit -no_init -threads $(THREADS) tools/clock_report.tcl \
		|| status=1; \
	tests/scan/run.sh $(BEAM_RESULTS)/6_final.odb $(BEAM_RESULTS)/scan_chains.txt || status=1; \
	tests/scan/broken_link.sh $(BEAM_RESULTS)/6_final.odb $(BEAM_RESULTS)/scan_chains.txt || status=1; \
	$(BEAM_TREE)/tests/fourstate/run.sh $(BEAM_RESULTS)/6_final.v || status=1; \
	CHECK_DB=$(BEAM_RESULTS)/6_final.odb CHECK_CONFIG=flow/config.mk CHECK_CHAINS=1 \
		openroad -exit -no_init -threads $(THREADS) tools/check_floorplan.tcl || status=1; \
	LEVELS_DB=$(BEAM_RESULTS)/6_final.odb LEVELS_SPEF=$(BEAM_RESULTS)/6_final.spef LEVELS_LIBS="$(CLOCK_LIBS)" \
		LEVELS_REPORT=$(BEAM_BUILD)/clock_levels.txt openroad -exit -no_init -threads $(THREADS) tools/clock_levels.tcl \
		|| status=1; \
	$(MAKE) handoff HANDOFF_DIR=$(BEAM_BUILD)/handoff HANDOFF_DB=$(BEAM_RESULTS)/6_final.odb \
		HANDOFF_GDS=$(BEAM_RESULTS)/6_final.gds HANDOFF_FLOW_NETLIST=$(BEAM_RESULTS)/6_final.v \
		HANDOFF_SIGNOFF_CONFIG=$(FLOW_ROOT)/signoff/akialoa_tsu_beam_tag.toml \
		HANDOFF_BENCH="$(BEAM_TREE)/tb/akialoa_tsu_bench_pkg.sv $(BEAM_TREE)/tb/akialoa_tsu_tb.sv" || status=1; \
	INTEGRATION_WORK=$(BEAM_BUILD)/integration tests/integration/run.sh $(BEAM_BUILD)/handoff || status=1; \
	exit $$status
