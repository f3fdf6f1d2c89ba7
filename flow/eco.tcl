# Each round runs in a session of one mode and one corner, because with several corners loaded the divided clocks take
# the slow corner's latency up to the divider at the fast one too.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ECO_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ECO_IN)

# Fill goes before any estimate, because the estimator counts the deleted fillers' supply nets as changed and then
# stops repair with EST-0104. It is placed again after routing.
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set block [ord::get_db_block]
set name $::env(ECO_NAME)
set mode [file rootname [file tail $::env(ECO_SDC)]]
define_process_corner -ext_model_index 0 X

# After read_spef the estimate source is set without estimating, so that the nets which a repair creates or changes
# get placement estimates and every other net keeps its extracted parasitics. Nets left unrouted by an earlier round
# are estimated here, since extraction skips them. The estimator crashes on a single net until it has made a first
# estimate of the whole block.
proc extract {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/eco_${label}.spef
    write_spef $spef
    estimate_parasitics -placement
    read_spef $spef
    est::set_parasitics_src placement
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
            incr unrouted
        }
    }
    set ::unrouted $unrouted
    utl::info FLW 969 "eco: $unrouted unrouted nets on placement estimates"
}

proc root_means {} {
    set means {}
    foreach clock {clk_core clk_half clk_qtr} {
        lassign [::clock_arrival::measure $clock] clock_name pins corners
        dict set means $clock [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    return $means
}

proc figures {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$::mode eq "func"} {
        unset_case_analysis [get_ports scan_enable]
    }
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    if {$::mode eq "func"} {
        set_case_analysis 0 [get_ports scan_enable]
    }
    set means [expr {$::corner eq "slow" ? [dict map {clock time} [root_means] {format %.1f $time}] : "-"}]
    utl::info FLW 967 [format "eco %s %s: setup %.1f ps, hold %.1f ps, slew %d, cap %d (scan_enable free), means %s" \
        $::name $label $setup $hold $slew $cap $means]
    return [list $setup $hold $slew $cap]
}

extract ${name}_in
lassign [figures before] setup hold slew cap

# repairs wanted by this round
set hold_margin $::env(ECO_HOLD_MARGIN)
set tolerance $::env(ECO_BALANCE_TOLERANCE)
set wanted {}
foreach step $::env(ECO_REPAIR) {
    switch $step {
        enable {
            if {$slew + $cap > 0} {
                lappend wanted enable
            }
        }
        balance {
            set means [root_means]
            set target [tcl::mathfunc::max {*}[dict values $means]]
            if {[tcl::mathfunc::min {*}[dict values $means]] < $target - $tolerance} {
                lappend wanted balance
            }
        }
        hold {
            if {$hold < $hold_margin / 2.0} {
                lappend wanted hold
            }
        }
        default {
            utl::error FLW 961 "eco: unknown repair $step"
        }
    }
}
if {![llength $wanted] && ($::env(ECO_ROUTE) ne "all" || !$unrouted)} {
    if {[file normalize $::env(ECO_IN)] ne [file normalize $::env(ECO_OUT)]} {
        file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    }
    utl::info FLW 966 "eco $name: nothing to repair"
    utl::info FLW 963 "eco $name: unchanged, in $::env(ECO_OUT)"
    exit
}

# The balance buffers go between the root mux and the tree, at the mux. The hub counter stays on the mux output,
# because the divided clocks start from it. A buffer and its net must not share a name, or read_spef takes the net's
# nodes for the buffer's pins and drops them.
set hub u_clock_gen.u_hub
set muxes [dict create clk_core $hub.u_mux_core.u_mux clk_half $hub.u_mux_half.u_mux clk_qtr $hub.u_mux_qtr.u_mux]
set balance_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
proc add_root_buffer {clock master} {
    set mux [[ord::get_db_block] findInst [dict get $::muxes $clock]]
    set root [[$mux findITerm Y] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match "$::hub.count*" [[$iterm getInst] getName]]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lassign [$mux getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master -net [get_nets [$root getName]] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${clock}_root_balance_buffer -net_name ${clock}_root_balance_net
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[string match ${clock}_root_balance_buffer* [[$iterm getInst] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    utl::error FLW 968 "eco: no balance buffer found at the $clock root"
}

# Buffers are added at a root while it is early by more than the tolerance. When the last one overshoots, the master
# of the four at hand that lands closest to the target is kept.
proc balance_roots {} {
    set means [root_means]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    foreach clock [dict keys $means] {
        for {set count 0} {$count < 12} {incr count} {
            set gap [expr {$target - [dict get $means $clock]}]
            if {$gap <= $::tolerance} break
            set master [lindex $::balance_cells 0]
            set buffer [add_root_buffer $clock $master]
            incr added
            set means [root_means]
            set after [expr {$target - [dict get $means $clock]}]
            if {$after >= -$::tolerance} continue
            set best [list [expr {abs($after)}] $master]
            foreach other [lrange $::balance_cells 1 end] {
                replace_cell $buffer $other
                set trial [expr {$target - [dict get [root_means] $clock]}]
                if {abs($trial) < [lindex $best 0]} {
                    set best [list [expr {abs($trial)}] $other]
                }
            }
            replace_cell $buffer [lindex $best 1]
            set means [root_means]
        }
    }
    utl::info FLW 965 "eco: $added root buffers, means [dict map {clock time} $means {format %.1f $time}] ps"
    return $added
}

# Cells that a repair adds or resizes are the only ones that the legalizer may move.
proc placement_snapshot {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc place_changes {before} {
    set block [ord::get_db_block]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $master} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # wires of every net on a new or resized cell go, including nets whose pins only moved
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 962 "eco: [llength $changed] cells new or resized, [dict size $nets] nets without wires"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${::name}_congestion.rpt
}

# The detailed router's incremental mode was given up on this block: with 111 changed nets it found 650,000
# violations in the first iteration. Every wire is taken out instead, and the block is routed again from its guides,
# which keeps the global routing of the unchanged nets.
proc route_block {} {
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    utl::info FLW 970 "eco: $rerouted nets routed again from their guides"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${::name}_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# repair, then route the change
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [placement_snapshot]
foreach step $wanted {
    switch $step {
        enable {
            if {$mode eq "func"} {
                unset_case_analysis [get_ports scan_enable]
            }
            repair_design -slew_margin 10 -cap_margin 10 -verbose
            if {$mode eq "func"} {
                set_case_analysis 0 [get_ports scan_enable]
            }
        }
        balance {
            balance_roots
        }
        hold {
            repair_timing -hold -hold_margin $hold_margin -verbose
        }
    }
}
figures placed
place_changes $before
if {$::env(ECO_ROUTE) eq "all"} {
    route_block
    extract ${name}_out
    figures routed
}

write_db $::env(ECO_OUT)
set repaired [expr {[llength $wanted] ? [join $wanted {, }] : "nothing"}]
utl::info FLW 963 "eco $name: $repaired repaired, route $::env(ECO_ROUTE), in $::env(ECO_OUT)"
