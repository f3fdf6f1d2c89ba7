set handoff $::env(TRIAL_HANDOFF)
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set tolerance 0.5

foreach file $::env(TRIAL_LIBS) {
    read_liberty $file
}
read_verilog $handoff/akialoa_tsu.v
link_design akialoa_tsu
set spef $handoff/akialoa_tsu_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
set ::akialoa_tsu_corner $corner
read_sdc $handoff/$mode.sdc

# another driver at every input, or another load at every output, than the constraints'
set variant ""
if {[info exists ::env(TRIAL_DRIVER)]} {
    set_driving_cell -lib_cell $::env(TRIAL_DRIVER) -pin Y [all_inputs]
    append variant ", driven by $::env(TRIAL_DRIVER)"
}
if {[info exists ::env(TRIAL_LOAD)]} {
    set_load $::env(TRIAL_LOAD) [all_outputs]
    append variant ", loaded with $::env(TRIAL_LOAD)"
}
# The timer keeps the port nets' parasitics as it reduced them with the constraints' load, and a smaller load takes
# effect only when they are read again.
if {$variant ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# worst slack of each port group
proc group_slacks {} {
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        regsub {\[\d+\]$} $name {} group
        foreach side {max min} {
            foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                set key [list $group [expr {$side eq "max" ? "setup" : "hold"}]]
                set slack [expr {[$end slack] * 1e12}]
                if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
                    dict set figures $key $slack
                }
            }
        }
    }
    return $figures
}
set figures [group_slacks]

# With another driver or load the block's figures no longer apply, so this run writes its own, in the form of the
# hand-off's port figures, for the top level to be compared with. In func the ingress, egress and divided resets
# count from clk_qtr at the clk_core pin edge, as the specification and the top level count them.
if {$variant ne ""} {
    set pin_edge {}
    if {$mode eq "func"} {
        set period [expr {[[get_clocks clk_core] period] * 1e12}]
        create_clock -name clk_qtr_pin -period [expr {4 * $period}] -waveform [list 0 [expr {2 * $period}]]
        set_clock_uncertainty -setup 120 [get_clocks clk_qtr_pin]
        set_clock_uncertainty -hold 10 [get_clocks clk_qtr_pin]
        set ingress [get_ports {ingress_data[*] ingress_valid}]
        set egress [get_ports {egress_data[*] egress_valid egress_tag[*] egress_rdata[*] egress_rvalid}]
        unset_input_delay -clock clk_qtr $ingress
        unset_output_delay -clock clk_qtr $egress
        set_input_delay -clock clk_qtr_pin -max 1600 $ingress
        set_input_delay -clock clk_qtr_pin -min 0 $ingress
        set_output_delay -clock clk_qtr_pin -max 2000 $egress
        set_output_delay -clock clk_qtr_pin -min 0 $egress
        unset_input_delay -clock clk_half [get_ports rst_half_n]
        unset_input_delay -clock clk_qtr [get_ports rst_qtr_n]
        set_input_delay -clock clk_core 0 [get_ports {rst_half_n rst_qtr_n}]
        dict for {key slack} [group_slacks] {
            if {[string match {ingress*} $key] || [string match {egress*} $key] || [string match {rst_*} $key]} {
                dict set pin_edge $key $slack
            }
        }
    }
    set channel [open $::env(TRIAL_FIGURES) w]
    dict for {key slack} $figures {
        set edge [expr {[dict exists $pin_edge $key] ? [format %.1f [dict get $pin_edge $key]] : "-"}]
        puts $channel [format "%-6s %-7s %-14s %-6s %10.1f %10s" $mode $corner {*}$key $slack $edge]
    }
    close $channel
    puts "integration: flat $mode at $corner$variant, [dict size $figures] port group figures written"
    exit 0
}

# against the block's own sign-off figures
set block {}
set channel [open $handoff/akialoa_tsu_ports.txt]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [lindex $line 0] ne $mode || [lindex $line 1] ne $corner} continue
    dict set block [list [lindex $line 2] [lindex $line 3]] [lindex $line 4]
}
close $channel

set failures 0
foreach key [lsort [lsort -unique [concat [dict keys $block] [dict keys $figures]]]] {
    set flat [expr {[dict exists $figures $key] ? [format %.1f [dict get $figures $key]] : "-"}]
    set signoff [expr {[dict exists $block $key] ? [dict get $block $key] : "-"}]
    if {$flat eq "-" || $signoff eq "-" || abs($flat - $signoff) > $tolerance} {
        set result FAIL
        incr failures
    } else {
        set result ok
    }
    puts [format "%-6s %-6s %-14s %-6s %10s %10s  %s" $mode $corner {*}$key $flat $signoff $result]
}
if {$failures || ![dict size $block]} {
    puts "integration: FAIL flat $mode at $corner, $failures port group figures off the block's by more than $tolerance ps"
    exit 1
}
puts "integration: PASS flat $mode at $corner, [dict size $block] port group figures within $tolerance ps of the block's"
