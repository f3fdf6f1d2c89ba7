# usage: TRIAL_HANDOFF=folder TRIAL_CORNER=SS|TT|FF TRIAL_MODE=func|shift TRIAL_LIBS="..." TRIAL_INPUT=port
#        TRIAL_OUTPUT=port {TRIAL_DRIVER=cell | TRIAL_RAMP="clock data ..."} [TRIAL_LOAD=fF]
#        sta -no_init -exit tests/integration/pin_arc.tcl
set handoff $::env(TRIAL_HANDOFF)
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set clock [dict get {func clk_core shift scan_clk} $mode]
set input $::env(TRIAL_INPUT)
set output $::env(TRIAL_OUTPUT)

foreach file $::env(TRIAL_LIBS) {
    read_liberty $file
}
read_verilog $handoff/akialoa_tsu.v
link_design akialoa_tsu
foreach port [list $clock $input $output] {
    if {![llength [get_ports -quiet $port]]} {
        error "no port $port"
    }
}

# The constraints' driving cells are left out, because a ramp set later would not replace them.
set channel [open $handoff/$mode.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] set_driving_cell*]
close $channel
set channel [file tempfile constraints pin_arc.sdc]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
set ::akialoa_tsu_corner $corner
read_sdc $constraints
file delete $constraints
set_load [expr {[info exists ::env(TRIAL_LOAD)] ? $::env(TRIAL_LOAD) : 5}] [all_outputs]
if {[info exists ::env(TRIAL_DRIVER)]} {
    set_driving_cell -lib_cell $::env(TRIAL_DRIVER) -pin Y [all_inputs]
}

# the parasitics once the loads and drivers are set, which the timer's reduction of the port nets keeps
set spef $handoff/akialoa_tsu_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc worst {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set worst $end
    }
    if {$worst eq ""} {
        error "no path $args"
    }
    return $worst
}

# The earliest load of the clock pin. Its arrival is the driver's delay and the wire's behind a driver, and the wire's
# alone from a ramp.
proc clock_load {} {
    global clock
    set first ""
    foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
        set arrival [get_property $pin arrival_min_rise]
        if {$first eq "" || $arrival < [lindex $first 1]} {
            set first [list [get_full_name $pin] $arrival [get_property $pin slew_min_rise]]
        }
    }
    return $first
}

# Every figure of a path is taken before the next query, which can free the path.
proc measure {label} {
    global clock input output
    sta::delays_invalid
    set setup [worst -from [get_ports $input] -path_delay max]
    set points [get_property $setup points]
    set launch [get_property [lindex $points 0] arrival]
    set input_load [expr {[get_property [lindex $points 1] arrival] - $launch}]
    set register [expr {[get_property [lindex $points end] arrival] - $launch - $input_load}]
    set margin [ps [$setup margin]]
    set capture [ps [$setup target_clk_delay]]
    set setup_slack [ps [$setup slack]]
    set early [worst -to [get_ports $output] -path_delay min]
    set early_arrival [get_property [lindex [get_property $early points] end] arrival]
    set early_slack [ps [$early slack]]
    lassign [clock_load] load_pin clock_load clock_slew
    set clock_pin_slew [get_property [sta::get_port_pin [get_ports $clock]] slew_min_rise]
    set input_pin_slew [get_property [sta::get_port_pin [get_ports $input]] slew_max_fall]
    puts "pin_arc: $label"
    puts [format "pin_arc:   %s: early rise transition %.3f ps at the pin, first load %s at %.3f ps with %.3f ps" \
        $clock $clock_pin_slew $load_pin $clock_load $clock_slew]
    puts [format "pin_arc:   %s: late fall transition %.3f ps at the pin, first load at %.3f ps, register D %.3f ps\
        on, setup %.3f ps, capture clock %.3f ps, slack %.3f ps" $input $input_pin_slew $input_load $register $margin \
        $capture $setup_slack]
    puts [format "pin_arc:   %s: early arrival %.3f ps, slack %.3f ps" $output $early_arrival $early_slack]
    report_checks -from [get_ports $input] -path_delay max -format full_clock_expanded -fields {slew cap input_pins} \
        -digits 3
    report_checks -to [get_ports $output] -path_delay min -format full_clock_expanded -fields {slew cap input_pins} \
        -digits 3
}

# A driver at every input, as in the trial's flat timing, or ramps of the given transitions (ps, clock and input in
# pairs) at the two pins, as the abstract's arcs are measured.
if {[info exists ::env(TRIAL_DRIVER)]} {
    measure "driven by $::env(TRIAL_DRIVER) at every input"
} else {
    foreach {clock_slew input_slew} $::env(TRIAL_RAMP) {
        set_input_transition $clock_slew [get_ports $clock]
        set_input_transition $input_slew [get_ports $input]
        measure "ramps of $clock_slew ps at $clock and $input_slew ps at $input"
    }
}
