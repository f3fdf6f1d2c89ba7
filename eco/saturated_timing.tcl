# The new paths of the SATURATED change at one corner of func: setup at SS, hold at FF. Nets that the SPEF lacks (those
# that the change made or left without wires) take placement estimates, so that the same script serves the change plan
# before routing and the routed result after it.
# Run as: TIMING_DB=... TIMING_SPEF=... TIMING_CORNER=SS|FF TIMING_LIBS="..." TIMING_SDC=constraints/func.sdc
#         openroad -exit -no_init -threads 4 eco/saturated_timing.tcl
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(TIMING_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

estimate_parasitics -placement
read_spef $::env(TIMING_SPEF)
est::set_parasitics_src placement
set estimated {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        lappend estimated [$net getName]
    }
}
puts "estimated nets: [llength $estimated] [lsort $estimated]"

set corner $::env(TIMING_CORNER)
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set ends [list spare_30_half_reg_0/D spare_34_qtr_reg_0/D]
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string match {u_config.read_data_b_q\[16\]$*} $plain] || [string match {u_config.read_data_b_q\[28\]$*} $plain]} {
        lappend ends "[$inst getName]/D"
    }
}
foreach end $ends {
    set path [lindex [find_timing_paths -to [sta::find_pin $end] -path_delay $delay -group_path_count 1] 0]
    puts [format "%s %-48s slack %8.1f ps" $corner $end [expr {[$path slack] * 1e12}]]
}
set path [lindex [find_timing_paths -to [get_ports {egress_tag[28]}] -path_delay $delay -group_path_count 1] 0]
puts [format "%s %-48s slack %8.1f ps" $corner "egress_tag\[28\]" [expr {[$path slack] * 1e12}]]

# the changed existing nets: worst path through each
foreach name {saturated_low_n saturated_tag28_clear saturated_read28_n saturated_read16_n saturated_egress28_far} {
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1] 0]
    puts [format "%s through %-40s slack %8.1f ps  to %s" $corner $name [expr {[$path slack] * 1e12}] \
        [get_full_name [$path pin]]]
}
puts [format "%s worst slack of the block %.1f ps" $corner [expr {[sta::worst_slack_cmd $delay] * 1e12}]]

if {[info exists ::env(TIMING_PATHS)]} {
    foreach end $ends {
        report_checks -to [sta::find_pin $end] -path_delay $delay -fields {slew cap fanout} -digits 1
    }
    report_checks -to [get_ports {egress_tag[28]}] -path_delay $delay -fields {slew cap fanout} -digits 1
}

# clock arrivals of the used spare registers, from the clock edge, as the timer's clock paths give them
sta::find_requireds
proc clock_arrival {pin clock min_max} {
    set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]
    set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\d+ \S+ \^(?:min|max) (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
            set value [expr {[$path arrival] * 1e12 - $edge}]
            if {$arrival eq "" || ($min_max eq "max" ? $value > $arrival : $value < $arrival)} {
                set arrival $value
            }
        }
    }
    $paths finish
    return $arrival
}
foreach {pin clock} {spare_30_half_reg_0/CLK clk_half spare_34_qtr_reg_0/CLK clk_qtr} {
    set sta_pin [sta::find_pin $pin]
    puts [format "%s clock %-28s %s early %6.1f late %6.1f ps" $corner $pin $clock [clock_arrival $sta_pin $clock min] \
        [clock_arrival $sta_pin $clock max]]
}
