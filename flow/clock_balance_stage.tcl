# A stage of its own for the root balance, with the slow corner alone. With both corners in one session the timer mixes
# the corners in a divided clock's latency up to its divider, which put the balance of the third routed pass about
# 40 ps off in clk_core once the sign-off timed each corner alone. After the clock tree the parasitics are estimated
# from placement with clock wires on M5. After global route the stage routes the block again, balances on global-route
# parasitics and routes the changed nets incrementally. Timing is repaired in later sessions, because the resizer
# stops with EST-0104 once a balance buffer has been taken out in this one.
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(BALANCE_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_balance.tcl]

if {$::env(BALANCE_PARASITICS) eq "global_routing"} {
    source $::env(FASTROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    clock_balance::run 12 {global_route -start_incremental} {detailed_placement; global_route -end_incremental} \
        {estimate_parasitics -global_routing}
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    clock_balance::run 12 {} {detailed_placement} {estimate_parasitics -placement}
}
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(BALANCE_OUT)
utl::info FLW 972 "clock balance: written to [file tail $::env(BALANCE_OUT)]"
