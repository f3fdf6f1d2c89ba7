# Timing repair after the balance at global route, in a session of one corner and one mode (REPAIR_CORNER, REPAIR_MODE)
# on global-route parasitics: setup at the slow corner, hold at the fast one. The changed nets are routed incrementally.
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env([string toupper $::env(REPAIR_CORNER)]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] $::env(REPAIR_MODE).sdc]
if {$::env(REPAIR_MODE) eq "func"} {
    source [file join [file dirname [file normalize [info script]]] ingress_pin_edge.tcl]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance at the slow corner, with scan_enable's case lifted as after global route, then setup with a
# margin of 10 ps for the legalization and incremental route that follow and for the extracted parasitics. The stage
# runs twice: before the hold stages, and after them, since the hold stages work at the fast corner alone, where the
# slow corner's slew and setup are not seen. On div_sync, where setup at SS and hold at FF both bind, the hold stages
# add a delay cell that the last setup stage removes again.
if {$::env(REPAIR_CORNER) eq "slow"} {
    set case_pin [get_ports scan_enable]
    unset_case_analysis $case_pin
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 $case_pin
    repair_timing -setup -setup_margin 10 -repair_tns 100
} else {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_1_grt.odb
utl::info FLW 973 "global route repair: $::env(REPAIR_MODE) at the $::env(REPAIR_CORNER) corner, written to 5_1_grt.odb"
