set corner $::env(HANDOFF_CORNER)
foreach file $::env(HANDOFF_LIBS) {
    if {![file readable $file]} {
        error "no library $file"
    }
    read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design akialoa_tsu
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
set ::akialoa_tsu_corner $corner
read_sdc $::env(HANDOFF_SDC)
set period [expr {[[get_clocks clk_core] period] * 1e12}]
if {abs($period - $::env(HANDOFF_PERIOD)) > 0.01} {
    error "[file tail $::env(HANDOFF_SDC)] gives clk_core [format %.2f $period] ps, the hand-off's grade is\
        $::env(HANDOFF_PERIOD) ps"
}

# activity of the workload run on the hand-off netlist
if {![file readable $::env(HANDOFF_SAIF)]} {
    error "no activity file $::env(HANDOFF_SAIF)"
}
read_saif -scope $::env(HANDOFF_SAIF_SCOPE) $::env(HANDOFF_SAIF)
set pins 0
set missing {}
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        # a clock pin takes its activity from the clock's definition
        if {[lindex [get_property $pin activity] 2] ni {saif clock}} {
            lappend missing [get_full_name $pin]
        }
    }
}
if {!$pins || [llength $missing]} {
    error "[llength $missing] of $pins connected pins have no activity from [file tail $::env(HANDOFF_SAIF)]:\
        [lrange $missing 0 9]"
}

# The macros' Liberty views carry only part of their power, so the stated power of each macro is added on top, as
# the block's sign-off adds it. A grade's configuration includes the file that states it, with paths from the
# project's root.
set configs [list $::env(HANDOFF_SIGNOFF_CONFIG)]
set section ""
while {[llength $configs]} {
    set configs [lassign $configs config]
    set channel [open $config]
    set text [read $channel]
    close $channel
    foreach {-> include} [regexp -all -inline -line {^\s*include\s*=\s*"([^"]+)"} $text] {
        lappend configs [file join $::env(HANDOFF_ROOT) $include]
    }
    foreach {-> table} [regexp -all -inline {\[power\]([^\[]*)} $text] {
        append section $table
    }
}
set stated 0.0
set macros 0
foreach {-> master value} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $section] {
    set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
    if {!$count} {
        error "$master has a stated power but no instance"
    }
    set stated [expr {$stated + $count * $value}]
    incr macros $count
}
if {!$macros} {
    error "no macro_mw in a \[power\] table of $::env(HANDOFF_SIGNOFF_CONFIG) or the files that it includes"
}

report_power
set power [sta::design_power [sta::cmd_scene]]
lassign $power internal switching leakage total

# the spare cells' share, mostly their registers' clock pins and leakage
set spare_total 0.0
set spare_leakage 0.0
set spare_cells [get_cells -quiet spare_*]
foreach instance $spare_cells {
    lassign [sta::instance_power $instance [sta::cmd_scene]] spare_internal spare_switching spare_leak spare_sum
    set spare_total [expr {$spare_total + $spare_sum}]
    set spare_leakage [expr {$spare_leakage + $spare_leak}]
}
# the design's figures come first, then those of the sequential, combinational, clock and macro groups
set macro [lrange $power 16 19]
set channel [open $::env(HANDOFF_POWER) w]
puts $channel [list corner $corner pins $pins internal [expr {$internal * 1e3}] switching [expr {$switching * 1e3}] \
    leakage [expr {$leakage * 1e3}] total [expr {$total * 1e3}] macro_liberty [expr {[lindex $macro 3] * 1e3}] \
    macros $macros stated $stated all [expr {$total * 1e3 + $stated}] spare_cells [llength $spare_cells] \
    spares [expr {$spare_total * 1e3}] spare_leakage [expr {$spare_leakage * 1e3}]]
close $channel
puts [format "handoff: power at %s, %.2f mW internal, %.2f switching, %.2f leakage, %.2f in all with %.1f mW stated for %d\
    macros, activity on %d pins" $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$total * 1e3 + $stated}] $stated $macros $pins]
puts [format "handoff: spares at %s, %d cells, %.3f mW (%.2f%% of the block), %.4f mW of it leakage" $corner \
    [llength $spare_cells] [expr {$spare_total * 1e3}] [expr {100.0 * $spare_total * 1e3 / ($total * 1e3 + $stated)}] \
    [expr {$spare_leakage * 1e3}]]
