# Hold at the fast corner alone after the balance at global route, in one mode a session (HOLD_MODE), on global-route
# parasitics. The changed nets are routed incrementally.
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] $::env(HOLD_MODE).sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_1_grt.odb
utl::info FLW 973 "global route hold: $::env(HOLD_MODE) repaired at the fast corner, written to 5_1_grt.odb"
