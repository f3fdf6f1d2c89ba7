# In shift every tree starts at its scan mux from scan_clk, without the divider's delay that the divided clocks carry
# in func and that the balance step matched on clk_core. Paths between the functional domains then run on scan_clk
# alone with one tree early, and lose hold margin that they have in func. This stage, in a session of its own with the
# shift constraints only, gives scan_clk buffers ahead of the earlier muxes until the three trees' mean arrivals meet,
# then repairs what hold is left in shift.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_balanced.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] shift.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set hub u_clock_gen.u_hub
set muxes [dict create clk_core $hub.u_mux_core.u_mux clk_half $hub.u_mux_half.u_mux clk_qtr $hub.u_mux_qtr.u_mux]

# register clock pins below a mux, through buffers, inverters and clock gates
proc sinks_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# late arrival of scan_clk's rising edge at a pin at the slow corner, in ps
proc slow_arrival {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return ""
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\d+ slow \^max scan_clk \^ \(clock} [$path tag]]} {
            set value [expr {[$path arrival] * 1e12}]
            if {$arrival eq "" || $value > $arrival} {
                set arrival $value
            }
        }
    }
    $paths finish
    return $arrival
}

proc shift_means {block muxes} {
    sta::find_requireds
    set means [dict create]
    dict for {clock mux} $muxes {
        set net [[[$block findInst $mux] findITerm Y] getNet]
        set times {}
        foreach name [sinks_below $net] {
            set time [slow_arrival $name]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            utl::error FLW 991 "shift balance: no timed sinks below $mux"
        }
        dict set means $clock [expr {[tcl::mathfunc::sum {*}$times] / [llength $times]}]
    }
    return $means
}
proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

set means [shift_means $block $muxes]
utl::info FLW 992 "shift balance: mean arrival at slow before [dict map {clock time} $means {format %.0f $time}] ps"

# One buffer at a time goes ahead of each early mux's scan input, on a net of that mux's own. The target is the latest
# mean before any buffer, so a tree that overshoots does not move the others' target.
set master [$db findMaster BUFx2_ASAP7_75t_L]
set step 12.0
set serial 0
set target [tcl::mathfunc::max {*}[dict values $means]]
utl::info FLW 995 "shift balance: target [format %.0f $target] ps"
for {set round 0} {$round < 12} {incr round} {
    set moved 0
    dict for {clock mux} $muxes {
        if {[dict get $means $clock] >= $target - $step / 2} continue
        set inst [$block findInst $mux]
        set scan_input [$inst findITerm B1]
        set feed [$scan_input getNet]
        set net [odb::dbNet_create $block "scan_clk_${clock}_delay_[incr serial]"]
        set buffer [odb::dbInst_create $block $master "scan_clk_${clock}_delay_${serial}_buffer"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $scan_input disconnect
        $scan_input connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set moved 1
    }
    if {!$moved} break
    estimate_parasitics -placement
    set means [shift_means $block $muxes]
}
global_connect
detailed_placement
estimate_parasitics -placement
set means [shift_means $block $muxes]
utl::info FLW 993 "shift balance: mean arrival at slow after $serial buffers [dict map {clock time} $means {format %.0f $time}] ps"

# hold in shift at the fast corner
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
utl::info FLW 994 "shift balance: written to 4_cts.odb"
