# scan_enable is held by case analysis in func, so the flow's repair at global route passes its tree. It is repaired
# here with the case lifted, on global-route parasitics, since the placement estimate that the stitch step repaired it
# with misses the routed wire. The changed nets are routed again incrementally.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_enable]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_enable_repair.rpt
set_case_analysis 0 [get_ports scan_enable]
estimate_parasitics -global_routing

# clock arrivals at global route, where the clock nets have routed parasitics for the first time
source /opt/signoff/sdc.tcl
set report [open $::env(REPORTS_DIR)/5_clock_grt.rpt w]
foreach clock {clk_core clk_half clk_qtr} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [lmap {pin corners} $pins {expr {[dict get $corners slow] * 1e12}}]
    set line [format "%-9s slow  sinks %5d  mean %6.1f  earliest %6.1f  latest %6.1f  spread %5.1f ps" $clock \
        [llength $times] [expr {[dict get $means slow] * 1e12}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $report $line
    utl::info FLW 988 "clock tree at global route: $line"
}
close $report
