export DESIGN_NAME = akialoa_tsu
export DESIGN_NICKNAME = akialoa_tsu
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# sources
DESIGN_JSON = $(wildcard $(PROJECT_ROOT)/design.json)
RTL_FILES ?= $(if $(DESIGN_JSON),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_FILES ?= $(abspath $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# speed grade: clk_core's period in ps, which the constraints read. The database is built for the 1.2 GHz grade
# and signed off at 1.0 GHz as well.
export CORE_PERIOD ?= 833.3
# The flow reads synthesis's clock period from the constraints' first -period, which is a variable there.
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)

# libraries
MACRO_NAMES = fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
# The outline was set at RTL freeze by the 2:1 die at 52% starting utilization of the frozen netlist, and is fixed here
# so that synthesis or repair changes no longer move it.
export DIE_AREA = 0 0 228.26 114.13
export CORE_AREA = 2.16 1.08 226.098 112.86
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# the clock axis (south gap, clock pins, hub) west of the die centre, in um, and the tracker's region
export CLOCK_AXIS_SHIFT ?= 0
export TRACKER_REGION ?= none
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/hub.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100
# Spare groups reach every point of the rows within 22 um, counted in x plus y, which leaves 8 um of the 30 um reach
# for the sampling, the spread of a group and legalisation (specification, Spare cells).
export SPARE_GROUPS ?= 1
export SPARE_RADIUS = 22
export SPARE_REACH = 30
export SPARE_SAMPLE_STEP = 2
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/region_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_finish.tcl

# clock tree
# SLVT buffers, and BUFx12 at the roots and cluster leaves, take about 30 ps and 20 ps off each tree's delay at SS
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
	-root_buf BUFx12_ASAP7_75t_SL -sink_clustering_buffer BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# global route
# The flow's own repair at global route runs with both corners loaded, where the divided clocks' latency mixes the
# corners: it put 3,553 hold buffers on ingress and div_sync paths and left div_sync 99 ps short of setup at SS. Repair
# at global route is done by the project's stages instead, one corner a session.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
