# The speed grade is clk_core's period in ps (833.3 for 1.2 GHz, the grade that the flow builds for, and 1000 for
# 1.0 GHz). Every session that reads the constraints gets it as CORE_PERIOD. The views of each grade go into a folder
# of their own.
HANDOFF_PERIOD ?= 833.3
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_FLOW_NETLIST ?= $(FLOW_RESULTS)/6_final.v
HANDOFF_CONSTRAINTS ?= $(FLOW_ROOT)/constraints
# the sign-off configuration that states the macros' power, directly or in a file that it includes, and the bench
# whose workload gives the activity
HANDOFF_SIGNOFF_CONFIG ?= $(FLOW_ROOT)/signoff/akialoa_tsu.toml
HANDOFF_BENCH ?= $(FLOW_ROOT)/tb/akialoa_tsu_bench_pkg.sv $(FLOW_ROOT)/tb/akialoa_tsu_tb.sv
HANDOFF_MACRO_MODELS ?= $(FLOW_ROOT)/sim/fakeregfile_128x64.sv $(FLOW_ROOT)/sim/fakeram_256x64.sv \
	$(FLOW_ROOT)/sim/fakeram7_256x32.sv
HANDOFF_WORKLOAD ?= workload
# routed for the final database; placed only for a trial run on a placed database
HANDOFF_STAGE ?= routed
HANDOFF_THREADS ?= 4

HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(HANDOFF_THREADS)
# The abstract of each mode measures its table points in a session of its own, both at once on half the threads,
# because most of their time goes to one-threaded path searches.
HANDOFF_ABSTRACT_OPENROAD = openroad -exit -no_init -threads $(shell echo $$(( ($(HANDOFF_THREADS) + 1) / 2 )))

# the kit's cell libraries of one corner in both flavours, and the macros' single view
handoff_libs = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*))) \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lib/NLDM/$(macro).lib)
handoff_reference = $(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(1)_nldm_*.lib)

HANDOFF_VIEWS = akialoa_tsu.gds akialoa_tsu.lef akialoa_tsu.v akialoa_tsu_pins.txt akialoa_tsu_ports.txt func.sdc shift.sdc \
	akialoa_tsu_power.txt $(foreach corner,$(HANDOFF_CORNERS),akialoa_tsu_$(corner).spef \
	$(foreach mode,$(HANDOFF_MODES),akialoa_tsu_$(mode)_$(corner)_max.lib akialoa_tsu_$(mode)_$(corner)_min.lib))
HANDOFF_GRADE = CORE_PERIOD=$(HANDOFF_PERIOD) HANDOFF_PERIOD=$(HANDOFF_PERIOD)
HANDOFF_RUN = $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)
handoff_log = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

# one session for each corner and step, with only that corner's libraries loaded: parasitics, the block's own port
# timing in both modes, then the abstract of each mode
define handoff_corner
	test $(words $(call handoff_libs,$(1))) -eq 13 || { echo "handoff: libraries of $(1) incomplete"; exit 1; }
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_LIBS="$(strip $(call handoff_libs,$(1)))" \
		HANDOFF_RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules HANDOFF_RC_TCL=$(HANDOFF_PLATFORM)/setRC.tcl \
		HANDOFF_SPEF=$(HANDOFF_DIR)/akialoa_tsu_$(1).spef \
		$(HANDOFF_RUN)/timing.tcl $(call handoff_log,timing_$(1))
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_DB=$(HANDOFF_DB) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(mode) \
		HANDOFF_LIBS="$(strip $(call handoff_libs,$(1)))" HANDOFF_SPEF=$(HANDOFF_DIR)/akialoa_tsu_$(1).spef \
		HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(mode).sdc HANDOFF_FACTS=$(HANDOFF_WORK)/facts_$(mode)_$(1).tcl \
		$(HANDOFF_GRADE) $(HANDOFF_RUN)/facts.tcl $(call handoff_log,facts_$(mode)_$(1)) && grep '^handoff:' $(HANDOFF_WORK)/facts_$(mode)_$(1).log;)
	sessions=""; $(foreach mode,$(HANDOFF_MODES),HANDOFF_DB=$(HANDOFF_DB) HANDOFF_STAGE=$(HANDOFF_STAGE) \
		HANDOFF_CORNER=$(1) HANDOFF_MODE=$(mode) HANDOFF_LIBS="$(strip $(call handoff_libs,$(1)))" \
		HANDOFF_SPEF=$(HANDOFF_DIR)/akialoa_tsu_$(1).spef HANDOFF_SDC=$(HANDOFF_WORK)/$(mode)_model.sdc \
		HANDOFF_FACTS=$(HANDOFF_WORK)/facts_$(mode)_$(1).tcl HANDOFF_REFERENCE_LIB=$(call handoff_reference,$(1)) \
		HANDOFF_CONSTANT=$(HANDOFF_WORK)/constant_outputs.txt \
		HANDOFF_LIBERTY_MAX=$(HANDOFF_DIR)/akialoa_tsu_$(mode)_$(1)_max.lib \
		HANDOFF_LIBERTY_MIN=$(HANDOFF_DIR)/akialoa_tsu_$(mode)_$(1)_min.lib \
		$(HANDOFF_GRADE) $(HANDOFF_ABSTRACT_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/abstract_$(mode)_$(1).log 2>&1 \
		& sessions="$$sessions $$!";) \
	status=0; for session in $$sessions; do wait $$session || status=1; done; \
	for mode in $(HANDOFF_MODES); do grep '^handoff:' $(HANDOFF_WORK)/abstract_$${mode}_$(1).log \
		&& grep -q '^handoff: .* abstract at' $(HANDOFF_WORK)/abstract_$${mode}_$(1).log \
		|| { tail -n 20 $(HANDOFF_WORK)/abstract_$${mode}_$(1).log; status=1; }; done; exit $$status

endef

define handoff_check_liberty
	$(foreach mode,$(HANDOFF_MODES),$(foreach side,max min,HANDOFF_MODE=$(mode) \
		HANDOFF_LIBERTY=$(HANDOFF_DIR)/akialoa_tsu_$(mode)_$(1)_$(side).lib \
		HANDOFF_LIBRARY=akialoa_tsu_$(mode)_$(1)_$(side) HANDOFF_PINS=$(HANDOFF_DIR)/akialoa_tsu_pins.txt \
		HANDOFF_CONSTANT=$(HANDOFF_WORK)/constant_outputs.txt HANDOFF_REFERENCE_LIB=$(call handoff_reference,$(1)) \
		$(HANDOFF_GRADE) sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty.tcl $(call handoff_log,check_$(mode)_$(1)_$(side)) \
		&& grep '^handoff:' $(HANDOFF_WORK)/check_$(mode)_$(1)_$(side).log;))

endef

# The timer's activity search stops at a clock-to-output arc of a cell without flops, which would leave every net
# behind a macro output without the workload's activity. The power sessions read the macro views with those arcs
# made combinational, which leaves their power tables as they are.
handoff_power_libs = $(filter-out $(foreach macro,$(HANDOFF_MACROS),%/$(macro).lib),$(call handoff_libs,$(1))) \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_WORK)/power_$(macro).lib)

# one power session for each corner, all at once on one thread each
handoff_power = HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(strip $(call handoff_power_libs,$(1)))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/akialoa_tsu.v HANDOFF_SPEF=$(HANDOFF_DIR)/akialoa_tsu_$(1).spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/func.sdc HANDOFF_SAIF=$(HANDOFF_WORK)/$(HANDOFF_WORKLOAD).saif \
	HANDOFF_SAIF_SCOPE=activity_bench/bench/dut HANDOFF_SIGNOFF_CONFIG=$(HANDOFF_SIGNOFF_CONFIG) HANDOFF_ROOT=$(FLOW_ROOT) \
	HANDOFF_POWER=$(HANDOFF_WORK)/power_$(1).txt $(HANDOFF_GRADE) sta -no_init -exit $(HANDOFF_SCRIPTS)/power.tcl \
	> $(HANDOFF_WORK)/power_$(1).log 2>&1 & sessions="$$sessions $$!";

.PHONY: handoff
handoff:
	awk 'BEGIN {exit !("$(HANDOFF_PERIOD)" ~ /^[0-9]+(\.[0-9]+)?$$/ && $(HANDOFF_PERIOD) > 0)}' \
		|| { echo "handoff: HANDOFF_PERIOD is '$(HANDOFF_PERIOD)', expected clk_core's period in ps"; exit 1; }
	test -s $(HANDOFF_DB) || { echo "handoff: no database $(HANDOFF_DB)"; exit 1; }
	test -s $(HANDOFF_GDS) || { echo "handoff: no GDS $(HANDOFF_GDS)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/akialoa_tsu.gds

	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_DIR)/akialoa_tsu.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/akialoa_tsu.v \
		HANDOFF_PINS=$(HANDOFF_DIR)/akialoa_tsu_pins.txt HANDOFF_SUPPLY=$(HANDOFF_WORK)/supply_pins.txt \
		HANDOFF_CONSTANT=$(HANDOFF_WORK)/constant_outputs.txt \
		$(HANDOFF_RUN)/views.tcl $(call handoff_log,views)
	grep '^handoff:' $(HANDOFF_WORK)/views.log

# The abstracts are measured without the constraints' driving cells, because a driving cell on the clock port would
# count into every arc, and the top level adds its own driver's delay at each pin.
	$(foreach mode,$(HANDOFF_MODES),grep -v '^set_driving_cell' $(HANDOFF_CONSTRAINTS)/$(mode).sdc \
		> $(HANDOFF_WORK)/$(mode)_model.sdc && ! grep -q 'set_driving_cell' $(HANDOFF_WORK)/$(mode)_model.sdc &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner)))

	$(foreach mode,$(HANDOFF_MODES),HANDOFF_SOURCE_SDC=$(HANDOFF_CONSTRAINTS)/$(mode).sdc HANDOFF_MODE=$(mode) \
		HANDOFF_FACTS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/facts_$(mode)_$(corner).tcl)" \
		HANDOFF_OUT=$(HANDOFF_DIR)/$(mode).sdc $(HANDOFF_GRADE) tclsh $(HANDOFF_SCRIPTS)/constraints.tcl &&) true
	! grep -n '/opt/signoff\|at_mean_arrival\|::env' $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc
	HANDOFF_FACTS="$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/facts_$(mode)_$(corner).tcl))" \
		HANDOFF_OUT=$(HANDOFF_DIR)/akialoa_tsu_ports.txt $(HANDOFF_GRADE) tclsh $(HANDOFF_SCRIPTS)/figures.tcl

# power at each corner with the activity of the bench's workload on the hand-off netlist
	HANDOFF_ACTIVITY=$(HANDOFF_WORK)/activity HANDOFF_SAIF=$(HANDOFF_WORK)/$(HANDOFF_WORKLOAD).saif \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/akialoa_tsu.v HANDOFF_KIT_MODELS=$(FLOW_HOME)/platforms/asap7/verilog/stdcell \
		HANDOFF_BENCH="$(HANDOFF_BENCH)" HANDOFF_MACRO_MODELS="$(HANDOFF_MACRO_MODELS)" \
		HANDOFF_TEST=$(HANDOFF_WORKLOAD) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_PERIOD=$(HANDOFF_PERIOD) \
		$(HANDOFF_SCRIPTS)/activity.sh $(call handoff_log,activity)
	grep '^handoff:' $(HANDOFF_WORK)/activity.log
	$(foreach macro,$(HANDOFF_MACROS),sed 's/timing_type : rising_edge;/timing_type : combinational;/' \
		$(HANDOFF_PLATFORM)/lib/NLDM/$(macro).lib > $(HANDOFF_WORK)/power_$(macro).lib &&) true
	$(foreach corner,$(HANDOFF_CORNERS),test $(words $(call handoff_libs,$(corner))) -eq 13 \
		|| { echo "handoff: libraries of $(corner) incomplete"; exit 1; };)
	sessions=""; $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_power,$(corner))) \
		status=0; for session in $$sessions; do wait $$session || status=1; done; \
		for corner in $(HANDOFF_CORNERS); do grep '^handoff:' $(HANDOFF_WORK)/power_$$corner.log \
		|| { tail -n 5 $(HANDOFF_WORK)/power_$$corner.log; status=1; }; done; exit $$status
	HANDOFF_POWER="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/power_$(corner).txt)" \
		HANDOFF_SAIF=$(HANDOFF_WORK)/$(HANDOFF_WORKLOAD).saif HANDOFF_OUT=$(HANDOFF_DIR)/akialoa_tsu_power.txt \
		$(HANDOFF_GRADE) tclsh $(HANDOFF_SCRIPTS)/power_table.tcl

	cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	cmp $(HANDOFF_GDS) $(HANDOFF_DIR)/akialoa_tsu.gds
	grep -q '^module akialoa_tsu' $(HANDOFF_DIR)/akialoa_tsu.v
	! grep -Eq '^ *(TAPCELL|FILLER|DECAP)' $(HANDOFF_DIR)/akialoa_tsu.v
	if [ -f $(HANDOFF_FLOW_NETLIST) ]; then cmp $(HANDOFF_FLOW_NETLIST) $(HANDOFF_DIR)/akialoa_tsu.v; \
	else echo "handoff: note: no $(HANDOFF_FLOW_NETLIST) to compare the netlist with"; fi
	for corner in $(HANDOFF_CORNERS); do \
		grep -q '^\*DESIGN "akialoa_tsu"' $(HANDOFF_DIR)/akialoa_tsu_$$corner.spef \
		&& grep -q '^\*D_NET' $(HANDOFF_DIR)/akialoa_tsu_$$corner.spef \
		|| { echo "handoff: akialoa_tsu_$$corner.spef has no design or no nets"; exit 1; }; done

	HANDOFF_LEF=$(HANDOFF_DIR)/akialoa_tsu.lef HANDOFF_PINS=$(HANDOFF_DIR)/akialoa_tsu_pins.txt \
		HANDOFF_SUPPLY=$(HANDOFF_WORK)/supply_pins.txt \
		HANDOFF_TECH_LEF=$(wildcard $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_*.lef) \
		$(HANDOFF_RUN)/check_lef.tcl $(call handoff_log,check_lef)
	grep '^handoff:' $(HANDOFF_WORK)/check_lef.log
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_liberty,$(corner)))
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), clk_core at $(HANDOFF_PERIOD) ps"
