set hub u_clock_gen.u_hub

# clocks
# The speed grade is clk_core's period in ps, CORE_PERIOD from the environment (1000 for the 1.0 GHz grade, 833.3 for
# 1.2 GHz); the divided clocks follow it.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 1000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# functional operation: every clock root selects its functional input
set_case_analysis 0 [get_ports scan_mode]
# functional operation: every scan flop loads D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_enable]
# functional operation: scan_clk is held low, and no clock mux selects it
set_case_analysis 0 [get_ports scan_clk]

# clk_half is the inverse of hub counter bit 0, taken at the output of its clock mux
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 3 5} \
    [get_pins $hub.u_mux_half.u_mux/Y]
# clk_qtr is hub counter bit 1, taken at the output of its clock mux
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 5 9} \
    [get_pins $hub.u_mux_qtr.u_mux/Y]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_half clk_qtr}]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The timer counts a generated clock's port delays from its source, the clk_qtr mux, which the clock reaches through
# the divider after the clk_core pin edge. The neighbours count from the pin edge, so once the tree is built the
# ingress minimum moves earlier by that source latency (early arrival) and the egress maximum later by it (late
# arrival). Both are measured here, the largest early and smallest late over the corners loaded.
proc qtr_source_latency {} {
    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
        return {0 0}
    }
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins u_clock_gen.u_hub.u_mux_qtr.u_mux/Y] vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\d+ \S+ \^(?:min|max) clk_qtr \^ \(clock} [$path tag]]} {
                if {$side eq "min"} {
                    lappend early [expr {[$path arrival] * 1e12}]
                } else {
                    lappend late [expr {[$path arrival] * 1e12}]
                }
            }
        }
        $paths finish
    }
    if {![llength $early] || ![llength $late]} {
        error "qtr_source_latency: no arrival of clk_qtr at its mux"
    }
    return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
}
lassign [qtr_source_latency] qtr_source_early qtr_source_late

# ingress and egress, against clk_qtr at the pins
set ingress [get_ports {ingress_data[*] ingress_valid}]
set_input_delay -clock clk_qtr -max 1600 $ingress
set_input_delay -clock clk_qtr -min [expr {0 - $qtr_source_early}] $ingress
set egress [get_ports {egress_data[*] egress_valid egress_tag[*] egress_rdata[*] egress_rvalid}]
set_output_delay -clock clk_qtr -max [expr {2000 + $qtr_source_late}] $egress
set_output_delay -clock clk_qtr -min 0 $egress

# divider phase, against clk_core at the pin
set_input_delay -clock clk_core -max 500 [get_ports div_sync]
set_input_delay -clock clk_core -min 0 [get_ports div_sync]

# scan data carry no function here, and are timed against the mean arrival of clk_core to stay constrained
source /opt/signoff/sdc.tcl
set scan_tester [at_mean_arrival clk_core]
set_input_delay {*}$scan_tester -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_tester -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_tester -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_tester -min 0 [get_ports {scan_out[*]}]

# resets, each sampled in its own domain
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_half 0 [get_ports rst_half_n]
set_input_delay -clock clk_qtr 0 [get_ports rst_qtr_n]
set resets [get_ports {rst_core_n rst_half_n rst_qtr_n}]
# each reset pin is asynchronous and reaches only the first stage of its synchronizers, whose second stage resolves
# metastability, so the path is bounded by one clk_core period rather than timed to a clock edge
set_max_delay $core_period -ignore_clock_latency -from $resets
# no hold check on an asynchronous pin; the synchronizer takes either value
set_false_path -hold -from $resets
