set rows {}
foreach file $::env(HANDOFF_FACTS) {
    source $file
    set corner [dict get $facts corner]
    set mode [dict get $facts mode]
    dict for {key slack} [dict get $facts signoff] {
        lassign $key group check
        set edge -
        if {[dict exists $facts pin_edge $key]} {
            set edge [format %.1f [dict get $facts pin_edge $key]]
        }
        lappend rows [list $mode $corner $group $check [format %.1f $slack] $edge]
    }
}
set rows [lsort -index 3 [lsort -index 2 [lsort -index 1 [lsort -index 0 $rows]]]]

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# written by flow/handoff/figures.tcl: worst slack in ps of each port group in the block's own timing of the"
puts $channel "# routed database with extracted parasitics, by the constraints of the mode (signoff), and for ingress and"
puts $channel "# egress also against clk_qtr at the clk_core pin edge, before the divider (pin_edge). func is timed at the"
puts $channel "# [format %.1f [expr {1000.0 / $::env(HANDOFF_PERIOD)}]] GHz grade, clk_core at $::env(HANDOFF_PERIOD) ps."
puts $channel [format "%-6s %-7s %-14s %-6s %10s %10s" mode corner group check signoff pin_edge]
foreach row $rows {
    puts $channel [format "%-6s %-7s %-14s %-6s %10s %10s" {*}$row]
}
close $channel
puts "handoff: [file tail $::env(HANDOFF_OUT)], [llength $rows] figures"
