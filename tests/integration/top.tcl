set handoff $::env(TRIAL_HANDOFF)
set work $::env(TRIAL_WORK)
set corner $::env(TRIAL_CORNER)
set mode [expr {[info exists ::env(TRIAL_MODE)] ? $::env(TRIAL_MODE) : "func"}]
set tolerance [expr {[info exists ::env(TRIAL_TOLERANCE)] ? $::env(TRIAL_TOLERANCE) : 5.0}]
set figures_file [expr {[info exists ::env(TRIAL_BLOCK_FIGURES)] ? $::env(TRIAL_BLOCK_FIGURES) : \
    "$handoff/akialoa_tsu_ports.txt"}]
set instances {tsu0 tsu1 tsu2 tsu3}
set static {scan_mode}

# block ports and their widths, from the pin order
set widths {}
set directions {}
set channel [open $handoff/akialoa_tsu_pins.txt]
gets $channel
while {[gets $channel line] >= 0} {
    lassign $line port direction
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
        set port $bus
        dict set widths $bus [expr {max($bit + 1, [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}])}]
    } elseif {![dict exists $widths $port]} {
        dict set widths $port 0
    }
    dict set directions $port $direction
}
close $channel

# Four blocks side by side. Each block's clk_core, scan_clk, div_sync, scan_enable and resets are top ports of their
# own, which stand for the ends of the SoC's balanced trees, so that the edge at every block's pin is the same;
# scan_mode is shared.
set ports {}
set declarations {}
set body {}
foreach port $static {
    lappend ports $port
    lappend declarations "  input $port;"
}
foreach instance $instances {
    set connections {}
    dict for {port width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        if {$port in $static} {
            lappend connections ".$port\($port\)"
        } else {
            lappend ports ${instance}_$port
            lappend declarations "  [dict get $directions $port] $range${instance}_$port;"
            lappend connections ".$port\(${instance}_$port\)"
        }
    }
    lappend body "  akialoa_tsu $instance ([join $connections {, }]);"
}
set verilog $work/tsu_quad.v
set channel [open $verilog w]
puts $channel "module tsu_quad ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $body \n]
puts $channel "endmodule"
close $channel

# the kit's buffer at this corner, and the abstract's late and early views
read_liberty [lindex [glob $::env(TRIAL_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*] 0]
read_liberty -max $::env(TRIAL_LIBERTY_MAX)
read_liberty -min $::env(TRIAL_LIBERTY_MIN)
read_verilog $verilog
link_design tsu_quad

# The tester's ports, the scan data in func and every data port in shift, count from the register arrival that the
# block's constraints name.
set channel [open $handoff/$mode.sdc]
set text [read $channel]
close $channel
set variable [dict get {func scan_tester_latency shift tester_latency} $mode]
if {![regexp -line "^set $variable \\\[dict get (.*) \\\$::akialoa_tsu_corner\\\]\$" $text -> table]} {
    error "no $variable in $handoff/$mode.sdc"
}
set tester_latency [dict get [lindex $table 0] $corner]

# the speed grade of the hand-off, from its func constraints, unless the caller gives another
set channel [open $handoff/func.sdc]
set text [read $channel]
close $channel
if {![regexp -line {^set core_period ([0-9.]+)$} $text -> core_period]} {
    error "no core_period in $handoff/func.sdc"
}
if {[info exists ::env(TRIAL_PERIOD)]} {
    set core_period $::env(TRIAL_PERIOD)
}
read_sdc $::env(TRIAL_SDC)

# another driver at every input, or another load at every output, than the constraints'
if {[info exists ::env(TRIAL_DRIVER)]} {
    set_driving_cell -lib_cell $::env(TRIAL_DRIVER) -pin Y [all_inputs]
}
if {[info exists ::env(TRIAL_LOAD)]} {
    set_load $::env(TRIAL_LOAD) [all_outputs]
}

# every top port constrained, a constant, or a clock
set clock_ports [lmap instance $instances {string cat ${instance}_[dict get {func clk_core shift scan_clk} $mode]}]
set unconstrained {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set constrained 0
    foreach side {max min} {
        foreach end [find_timing_paths $through $port -path_delay $side] {
            if {![$end is_unconstrained]} {
                incr constrained
            }
        }
    }
    if {$constrained < 1 || (![string match *rst_* $name] && $constrained < 2)} {
        lappend unconstrained $name
    }
}
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }

# The abstracts' max_transition and max_capacitance bound the range of their tables. A top-level port driven beyond
# the kit's own limits (scan_mode, shared by four blocks) is the top level's concern, not the abstract's.
with_output_to_variable limit_text { report_check_types -max_slew -max_capacitance -violators }
set beyond [regexp -all -line -inline {^tsu\d/\S+(?=\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $limit_text]

# the largest transition at tsu0's clock pins and at its other inputs (scan_mode is a constant in both modes), which
# the abstract's indices must span
set transitions {clock {0 -} data {0 -}}
dict for {port width} $widths {
    if {[dict get $directions $port] ne "input" || $port in $static} continue
    set kind [expr {$port in {clk_core scan_clk} ? "clock" : "data"}]
    foreach pin [get_pins [expr {$width ? "tsu0/$port\[*\]" : "tsu0/$port"}]] {
        set value [expr {[get_property $pin slew_max] * 1.0}]
        if {$value > [lindex [dict get $transitions $kind] 0]} {
            dict set transitions $kind [list $value [get_full_name $pin]]
        }
    }
}
set transition_text [format "largest transition %.1f ps at a clock pin (%s), %.1f ps at a data pin (%s)" \
    {*}[dict get $transitions clock] {*}[dict get $transitions data]]

# worst slack of each instance's port groups, setup and hold
set figures {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 4 -endpoint_path_count 4] {
            if {[$end is_unconstrained]} continue
            set target [get_full_name [$end pin]]
            if {![regexp {^(tsu\d)/(\w+)(\[\d+\])?$} $target -> instance group] &&
                ![regexp {^(tsu\d)_(\w+?)(\[\d+\])?$} $name -> instance group]} {
                error "$name: no block for the path to $target"
            }
            set key [list $instance $group [expr {$side eq "max" ? "setup" : "hold"}]]
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
                dict set figures $key $slack
            }
        }
    }
}

# the block's own figures in this mode at this corner
set block {}
set channel [open $figures_file]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [lindex $line 0] ne $mode || [lindex $line 1] ne $corner} continue
    lassign $line mode row_corner group check signoff pin_edge
    dict set block [list $group $check] [list $signoff $pin_edge]
}
close $channel
if {![dict size $block]} {
    error "no $mode figures at $corner in $figures_file"
}

set report [open $work/top_$corner.txt w]
puts $report [format "%-8s %-14s %-6s %10s %10s %10s %8s  %s" instance group check top block signoff off result]
set failures 0
set compared 0
set variant ""
foreach {name label} {TRIAL_DRIVER "driven by" TRIAL_LOAD "loaded with"} {
    if {[info exists ::env($name)]} {
        append variant ", $label $::env($name)"
    }
}
if {[info exists ::env(TRIAL_PERIOD)]} {
    append variant ", clk_core at $core_period ps"
}
foreach key [lsort [dict keys $figures]] {
    lassign $key instance group check
    set top [dict get $figures $key]
    if {![dict exists $block [list $group $check]]} {
        puts $report [format "%-8s %-14s %-6s %10.1f %10s %10s %8s  %s" $instance $group $check $top - - - "FAIL no block figure"]
        incr failures
        continue
    }
    lassign [dict get $block [list $group $check]] signoff pin_edge
    set reference [expr {$pin_edge eq "-" ? $signoff : $pin_edge}]
    set off [expr {$top - $reference}]
    set result [expr {abs($off) <= $tolerance ? "ok" : "FAIL"}]
    if {$result ne "ok"} {
        incr failures
    }
    if {$top < 0} {
        append result " negative"
    }
    puts $report [format "%-8s %-14s %-6s %10.1f %10.1f %10.1f %8.1f  %s" $instance $group $check $top $reference $signoff $off $result]
    incr compared
}
foreach key [dict keys $block] {
    foreach instance $instances {
        if {![dict exists $figures [list $instance {*}$key]]} {
            puts $report "$instance [join $key { }]: the block has a figure, the top level times no such path"
            incr failures
        }
    }
}
close $report

set channel [open $work/top_$corner.txt]
puts [read $channel]
close $channel
if {[llength $unconstrained]} {
    puts "integration: $corner: unconstrained top ports: [join [lrange $unconstrained 0 9] { }]\
        ([llength $unconstrained] in all)"
    incr failures
}
if {[llength $beyond]} {
    puts "integration: $corner: [llength $beyond] pins beyond the abstracts' limits: [join [lrange $beyond 0 4] { }]"
    incr failures
}
if {[regexp {Warning|unconstrained|no clock} $setup_text]} {
    puts "integration: $corner: check_setup:\n$setup_text"
    incr failures
}
if {$failures} {
    puts "integration: FAIL $mode at $corner$variant, $failures of $compared port group figures or checks out of\
        tolerance ($tolerance ps), $transition_text"
    exit 1
}
puts "integration: PASS $mode at $corner$variant, $compared port group figures within $tolerance ps of the block's,\
    every port constrained, $transition_text"
