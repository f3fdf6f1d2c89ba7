set source $::env(HANDOFF_SOURCE_SDC)
set mode $::env(HANDOFF_MODE)

# reference latencies by corner, from each corner's facts
set latencies {}
foreach file $::env(HANDOFF_FACTS) {
    source $file
    if {[dict get $facts mode] ne $mode} {
        error "[file tail $file] holds mode [dict get $facts mode], not $mode"
    }
    if {![dict exists $facts reference]} continue
    dict for {clock reference} [dict get $facts reference] {
        dict set latencies $clock [dict get $facts corner] \
            [list max [format %.1f [dict get $reference max]] min [format %.1f [dict get $reference min]]]
        dict set pins $clock [dict get $reference pin]
    }
}

set channel [open $source]
set text [string trimright [read $channel] \n]
close $channel

# The source reads the speed grade from CORE_PERIOD, so the grade's period is written in its place, with a comment
# of its own.
set grade $::env(HANDOFF_PERIOD)
set label "[format %.1f [expr {1000.0 / $grade}]] GHz"
set resolved [regsub {(?:\n#[^\n]*CORE_PERIOD[^\n]*(?:\n#[^\n]*)*)?\nif \{\[info exists ::env\(CORE_PERIOD\)\]\} \{\n\s*set (\w+) \$::env\(CORE_PERIOD\)\n\} else \{\n\s*set \1 [0-9.]+\n\}} \
    $text "\n# speed grade $label: clk_core's period in ps, which the divided clocks follow\nset \\1 $grade" text]
if {$mode eq "func" && $resolved != 1} {
    error "[file tail $source]: no CORE_PERIOD in the form that this script resolves"
}
set lines [split $text \n]

set out {}
lappend out "# written by flow/handoff/constraints.tcl from [file tail $source] and the routed database; it reads no other file"
if {$resolved} {
    lappend out "# for the $label grade, clk_core at $grade ps, as the views beside it"
}
set variables {}
set replaced 0
foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        incr replaced
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
        if {![dict exists $latencies $clock]} {
            error "no reference latency of $clock in the facts"
        }
        dict set variables $variable $clock
        lappend out "# Clock arrival in ps at [dict get $pins $clock], the register nearest the mean arrival of $clock, late"
        lappend out "# and early, as the block's sign-off measured it on the routed database. The ports below keep it in their"
        lappend out "# delays, so set akialoa_tsu_corner to the corner of the libraries before reading this file."
        lappend out "if {!\[info exists ::akialoa_tsu_corner\]} {"
        lappend out "    error \"set akialoa_tsu_corner to one of [dict keys [dict get $latencies $clock]]\""
        lappend out "}"
        lappend out "${indent}set ${variable}_latency \[dict get {[dict get $latencies $clock]} \$::akialoa_tsu_corner\]"
        lappend out "${indent}set $variable {-clock $clock}"
        incr replaced
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
            -> indent command variable side value rest]} {
        if {![dict exists $variables $variable]} {
            error "$command refers to \$$variable, which is not set by at_mean_arrival: $line"
        }
        # An input leaves after the reference's arrival and an output is sampled there.
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend out "${indent}$command {*}\$$variable -$side \[expr {$value $sign \[dict get \$${variable}_latency $side\]}\] $rest"
        incr replaced
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|::env} $line]} {
        error "no rule for this line of [file tail $source]: $line"
    }
    lappend out $line
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel [join $out \n]
close $channel
puts "handoff: [file tail $::env(HANDOFF_OUT)] from [file tail $source], $replaced lines resolved"
