foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built [expr {$::env(HANDOFF_STAGE) eq "routed"}]
read_sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

proc group {name} {
    regsub {\[\d+\]$} $name {} group
    return $group
}

# worst slack of the paths from an input or to an output, or "" where none is constrained
proc port_slack {port direction side} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# worst slack by port group and check, for every constrained port
proc group_slacks {} {
    set worst {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach side {max min} {
            set slack [port_slack $port $direction $side]
            if {$slack eq ""} continue
            set key [list [group $name] [expr {$side eq "max" ? "setup" : "hold"}]]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
    return $worst
}

set facts [dict create corner $corner mode $mode]
dict set facts signoff [group_slacks]

# reference pins that at_mean_arrival chose, with their clock arrival
foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock label
    set pin $::clock_arrival::chosen($name)
    dict set facts reference $clock [dict create pin $label \
        max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
}

# The reference latency must be what the timer added at an input that counts from it.
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set end [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$end eq "" || [$end is_unconstrained]} continue
    set launch [expr {[get_property [lindex [get_property $end points] 0] arrival]}]
    dict set facts launch [get_full_name $port] $launch
}

# pin capacitance: the routed net and its loads as seen from the pin
foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        error "input [get_full_name $port] has no net"
    }
    dict set facts capacitance [get_full_name $port] [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# worst pulse width and period checks of the clock pins
with_output_to_variable text { report_check_types -min_pulse_width -verbose }
if {![regexp {([0-9.]+)\s+required pulse width \((high|low)\)\s+([0-9.]+)\s+actual pulse width} $text -> required level actual]} {
    error "no pulse width check: $text"
}
dict set facts pulse [dict create required $required level $level actual $actual \
    pin [lindex [regexp -inline {Pin: (\S+)} $text] 1]]
with_output_to_variable text { report_check_types -min_period -verbose }
if {![regexp {Pin: (\S+)\s+([0-9.]+)\s+period\s+(-?[0-9.]+)\s+min period} $text -> pin period minimum]} {
    error "no period check: $text"
}
dict set facts period [dict create pin $pin minimum [expr {abs($minimum)}]]
set internal ""
foreach end [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$internal eq "" || $slack < $internal} {
        set internal $slack
    }
}
dict set facts internal_setup $internal

if {$mode eq "func"} {
    set period [expr {[[get_clocks clk_core] period] * 1e12}]
    if {abs($period - $::env(HANDOFF_PERIOD)) > 0.01} {
        error "the constraints give clk_core [format %.2f $period] ps, the hand-off's grade is $::env(HANDOFF_PERIOD) ps"
    }

    # The same ports against clk_qtr at the clk_core pin edge, before the divider, as the specification counts them.
    # The block's constraints count from the generated clk_qtr, whose edge the timer places at the divider output.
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
    # the divided domains' resets likewise, from the pin edge rather than from the divider output
    set resets [get_ports {rst_half_n rst_qtr_n}]
    unset_input_delay -clock clk_half [get_ports rst_half_n]
    unset_input_delay -clock clk_qtr [get_ports rst_qtr_n]
    set_input_delay -clock clk_core 0 $resets
    set pin_edge {}
    dict for {key slack} [group_slacks] {
        if {[string match {ingress*} $key] || [string match {egress*} $key] || [string match {rst_*} $key]} {
            dict set pin_edge $key $slack
        }
    }
    dict set facts pin_edge $pin_edge
}

set channel [open $::env(HANDOFF_FACTS) w]
puts $channel [list set facts $facts]
close $channel
puts "handoff: facts of $mode at $corner: [dict size [dict get $facts signoff]] port group checks"
