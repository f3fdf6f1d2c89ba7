SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG = signoff/akialoa_tsu.toml
UNITS = tsu_clock_gen tsu_config tsu_window_writer tsu_correlator tsu_farrow tsu_tracker tsu_range_tagger

include flow/Makefile.inc
include flow/handoff.mk

.PHONY: ci test vectors test-model test-unit unit-faults lane-equiv rtl-proof bench mutants clock-pairs early signoff \
	integration-trial

# continuous integration: model, unit benches and their planted faults, sign-off front end, clock report on small
# netlists, flow through placement, the synthesized netlist proved against the RTL, early sign-off, floorplan
ci: test-model test-unit unit-faults bench mutants clock-pairs place rtl-proof check-floorplan flow-checks early
	@echo "ci: 11 passed, 0 failed"

test: ci

vectors:
	python3 model/gen_cases.py

test-model:
	python3 model/gen_cases.py --verify
	python3 -m pytest -q tests/model

test-unit:
	@for unit in $(UNITS); do tests/unit/run.sh $$unit | tail -n 1 | grep -qx "PASS $$unit" || { echo "FAIL $$unit"; exit 1; }; echo "PASS $$unit"; done

# a copy of the sources with each planted fault must fail its unit bench
unit-faults:
	tests/unit/faults.sh

# the correlator lane proved equal, register for register, to the lane of release 2.1
lane-equiv:
	tests/unit/lane_equiv.sh

# the synthesized netlist proved equal to the RTL, register by register (stands in for the sign-off's rtl check)
NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
RTL_DIR ?= rtl
rtl-proof:
	PROCESSES=$(THREADS) tests/equiv/rtl_netlist.sh $(NETLIST) $(RTL_DIR)

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

# the clock report on placed netlists of the clock hub's shape, each with one crossing pair that it must pass or fail
clock-pairs:
	tests/clock/hub_pair.sh

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# the whole sign-off: every stage from a clean checkout, the ECO stage on the routed database (make eco), signoff on the
# ECO stage's database at both grades side by side, then the project's own scripts on that database, the hand-offs of
# both grades side by side on half the threads each, and the integration trial at 1.2 GHz. The clock report, scan shift, four-state, floorplan, spare and
# clock level scripts do not depend on the period and run once.
CLOCK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_* $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*) \
	$(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
GRADE_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
# the 13 spares that release 2.1's change took, for the reach that the mix leaves after such a change
SPARE_TAKEN_21 = spare_30_half_reg_0 spare_30_invx2_0 spare_30_invx2_1 spare_30_ao22x1_0 spare_30_nor2x1_0 \
	spare_30_nor2x1_1 spare_30_oai22x1_0 spare_30_bufx4_0 spare_34_qtr_reg_0 spare_34_invx2_0 spare_25_invx2_0 \
	spare_25_invx2_1 spare_25_oai22x1_0

.PHONY: signoff-base
signoff: eco
	$(MAKE) --no-print-directory signoff-base

signoff-base:
	status=0; mkdir -p build; \
	signoff run $(SIGNOFF_CONFIG) -D final=$(ECO_VARIANT) -j $(GRADE_THREADS) --record --out build/signoff/full \
		> build/signoff_1g0.log 2>&1 & grade_1g0=$$!; \
	signoff run signoff/akialoa_tsu_1g2.toml -D final=$(ECO_VARIANT) -j $(GRADE_THREADS) --record \
		--out build/signoff/full_1g2 > build/signoff_1g2.log 2>&1 & grade_1g2=$$!; \
	wait $$grade_1g0 || status=1; wait $$grade_1g2 || status=1; \
	cat build/signoff_1g0.log build/signoff_1g2.log; \
	CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_LIBS="$(CLOCK_LIBS)" \
		CLOCK_REPORT=build/clock_report.txt openroad -exit -no_init -threads $(THREADS) tools/clock_report.tcl || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	tests/fourstate/run.sh $(ECO_RESULTS)/6_final.v || status=1; \
	CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb \
		CHECK_CONFIG=flow/config.mk CHECK_CHAINS=1 openroad -exit -no_init -threads $(THREADS) tools/check_floorplan.tcl \
		|| status=1; \
	$(MAKE) spare-report SPARE_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) spare-report SPARE_DB=$(ECO_RESULTS)/6_final.odb SPARE_TAKEN='$(SPARE_TAKEN_21)' \
		SPARE_REPORT=$(FLOW_ROOT)/build/spare_report_taken.txt || status=1; \
	LEVELS_DB=$(ECO_RESULTS)/6_final.odb LEVELS_SPEF=$(ECO_RESULTS)/6_final.spef LEVELS_LIBS="$(CLOCK_LIBS)" \
		LEVELS_REPORT=build/clock_levels.txt openroad -exit -no_init -threads $(THREADS) tools/clock_levels.tcl || status=1; \
	$(MAKE) handoff HANDOFF_PERIOD=833.3 HANDOFF_DIR=$(FLOW_ROOT)/build/handoff HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
		HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds HANDOFF_FLOW_NETLIST=$(ECO_RESULTS)/6_final.v \
		HANDOFF_THREADS=$(GRADE_THREADS) > build/handoff_1g2.log 2>&1 & handoff_1g2=$$!; \
	$(MAKE) handoff HANDOFF_PERIOD=1000 HANDOFF_DIR=$(FLOW_ROOT)/build/handoff_1g0 HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
		HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds HANDOFF_FLOW_NETLIST=$(ECO_RESULTS)/6_final.v \
		HANDOFF_THREADS=$(GRADE_THREADS) > build/handoff_1g0.log 2>&1 & handoff_1g0=$$!; \
	wait $$handoff_1g2 || status=1; wait $$handoff_1g0 || status=1; \
	cat build/handoff_1g2.log build/handoff_1g0.log; \
	tests/integration/run.sh build/handoff || status=1; \
	exit $$status

integration-trial:
	tests/integration/run.sh build/handoff
