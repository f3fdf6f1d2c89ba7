# Port budgets and uncertainty follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set hub u_clock_gen.u_hub
set roots [dict create \
    clk_core [[[$block findInst $hub.u_mux_core.u_mux] findITerm Y] getNet] \
    clk_half [[[$block findInst $hub.u_mux_half.u_mux] findITerm Y] getNet] \
    clk_qtr [[[$block findInst $hub.u_mux_qtr.u_mux] findITerm Y] getNet]]

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# nets at the bottom of a root's own tree, through its buffers and not through a clock gate
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set below 1
            }
        }
        if {$below} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The hub counter is clocked at the root, ahead of every tree buffer, so that the divided clocks start early.
set core_root [dict get $roots clk_core]
set counter {}
foreach inst [$block getInsts] {
    if {[string match "$hub.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $core_root
        lappend counter $inst
        if {$leaf ne $core_root && [llength [$leaf getITerms]] == 1} {
            set driver [[$leaf getFirstOutput] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
        }
    }
}
utl::info FLW 982 "clock tree: [llength $counter] hub counter flops on the root net [$core_root getName]"

# Each macro clock pin gets a buffer of its own beside the macro, fed from the net that feeds the nearest leaf buffer
# of its own net's register tree. The pin then arrives with that leaf's registers and loads no register leaf. A pin
# loads as much as 50 flops, so the buffer is a size above the leaves'.
set macro_buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set macro_buffers 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm name
    set net [$block findNet $name]
    set macro [$iterm getInst]
    lassign [center_of [$macro getBBox]] x y
    set best ""
    foreach leaf [tree_leaves $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} continue
        lassign [center_of [[$driver getInst] getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 983 "clock tree: no leaf of $name for [$macro getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$macro_buffers"]
    set leaf_input [lindex [lmap input [$leaf_buffer getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    [$buffer findITerm A] connect [$leaf_input getNet]
    set pin_net [odb::dbNet_create $block "macro_clock_$macro_buffers"]
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set outside [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 1500}]
    $buffer setLocation $outside $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_buffers
}
utl::info FLW 984 "clock tree: $macro_buffers macro clock pins on buffers of their own beside the macros"
estimate_parasitics -placement

global_connect
detailed_placement
estimate_parasitics -placement

# Setup repair only. This session has both corners loaded, and a divided clock then gets the slow corner's latency up
# to its divider at the fast corner too: hold repair here saw misses that one corner at a time does not show and put
# about ten delay cells on div_sync, which then missed setup at SS. Hold is repaired by the hold stage that follows,
# in a session of the fast corner alone.
repair_timing_helper -setup
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# per-domain arrival and spread; the measure gives seconds
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
foreach clock {clk_core clk_half clk_qtr} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]
        set line [format "%-9s %-5s sinks %5d  mean %6.1f  earliest %6.1f  latest %6.1f  spread %5.1f ps" $clock $corner \
            [llength $times] [expr {[dict get $means $corner] * 1e12}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        puts $report $line
        utl::info FLW 987 "clock tree: $line"
    }
}
close $report
