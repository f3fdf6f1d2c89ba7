set channel [open $::env(HANDOFF_SAIF)]
while {[gets $channel line] >= 0} {
    if {[regexp {\(DURATION\s+(\d+)\)} $line -> duration]} break
}
close $channel
if {![info exists duration]} {
    error "no duration in $::env(HANDOFF_SAIF)"
}

set rows {}
foreach file $::env(HANDOFF_POWER) {
    set channel [open $file]
    set power [read $channel]
    close $channel
    set row [list [dict get $power corner]]
    foreach key {internal switching leakage total macro_liberty stated all spares} {
        lappend row [format %.2f [dict get $power $key]]
    }
    lappend rows $row
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# written by flow/handoff/power_table.tcl: power in mW of the hand-off netlist in func at the\
    [format %.1f [expr {1000.0 / $::env(HANDOFF_PERIOD)}]] GHz grade"
puts $channel "# (clk_core at $::env(HANDOFF_PERIOD) ps), with the extracted parasitics of each corner and the activity of the\
    bench's workload"
puts $channel "# run on that netlist at that period over [format %.1f [expr {$duration / 1e6}]] us."
puts $channel "# internal, switching and leakage add up to liberty, the timer's figure from the Liberty views with the macros'"
puts $channel "# share in macro_liberty; stated is the macros' stated power of the sign-off configuration, added on top as the"
puts $channel "# sign-off adds it; total = liberty + stated; spares is the spare cells' part of liberty"
puts $channel [format "%-6s %10s %10s %10s %10s %13s %10s %10s %10s" corner internal switching leakage liberty \
    macro_liberty stated total spares]
foreach row $rows {
    puts $channel [format "%-6s %10s %10s %10s %10s %13s %10s %10s %10s" {*}$row]
}
close $channel
puts "handoff: [file tail $::env(HANDOFF_OUT)], [join [lmap row $rows {format "%s %s mW (spares %s)" [lindex $row 0] \
    [lindex $row end-1] [lindex $row end]}] {, }]"
