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

# worst slack of each port group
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
