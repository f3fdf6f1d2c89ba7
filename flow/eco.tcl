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

# In func the ingress hold is also checked from the clk_core pin edge (ingress_pin_edge.tcl).
if {$mode eq "func"} {
    source [file join [file dirname [file normalize [info script]]] ingress_pin_edge.tcl]
}

# The extracted parasitics come from a session of its own (eco_extract.tcl), which reads the database that this round
# read or wrote. Extraction in this session would re-encode every wire before the detailed router and write_db see
# them. After read_spef the estimate source is set without estimating, so that the nets which a repair creates or
# changes get placement estimates and every other net keeps its extracted parasitics. Nets left unrouted by an earlier
# round are estimated here, since extraction skips them. The estimator crashes on a single net until it has made a
# first estimate of the whole block.
proc extract {db label} {
    set spef $::env(OBJECTS_DIR)/eco_${label}.spef
    set log $::env(LOG_DIR)/7_eco_${label}_extract.log
    file delete -force $spef
    if {[catch {exec env ECO_EXTRACT_IN=$db ECO_EXTRACT_SPEF=$spef openroad -exit -no_init -threads $::env(NUM_CORES) \
            $::env(ECO_EXTRACT_SCRIPT) >& $log} message] || ![file exists $spef]} {
        utl::error FLW 972 "eco: extraction of $db failed ($message), see $log"
    }
    set ::spef $spef
    set ::unrouted [load_parasitics $spef]
    utl::info FLW 969 "eco: $::unrouted unrouted nets on placement estimates"
}

# The late step of eco_skew.tcl takes cells out with database edits, which leave the estimator with nets to update
# that the next repair refuses (EST-0104); it loads the parasitics again this way after each change. The SPEF nodes of
# the cell taken out are dropped, and the net that it fed, whose wires have gone, is estimated.
proc load_parasitics {spef} {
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
    return $unrouted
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

extract $::env(ECO_IN) ${name}_in
lassign [figures before] setup hold slew cap

# Ingress registers under the target at the pin edge at FF. The hold repair works only below half its margin, and a
# repair of every endpoint to the target would also lengthen the clk_core paths that bind setup, so each ingress
# register under the target gets one buffer at its D pin instead, ahead of every other edit of the round, since the
# repair commands refuse an edit after one made on the database (EST-0104). Release 1.5's ECO stage left +5.7 ps at FF;
# release 1.6's change put such a buffer at six registers under 12 ps and reached +13.8 ps.
proc ingress_short {target} {
    set ends {}
    foreach path [find_timing_paths -from [get_ports {ingress_data[*] ingress_valid}] -path_delay min \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $target] {
        lappend ends [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    }
    return $ends
}
proc ingress_buffers {target} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set serial 0
    foreach end [ingress_short $target] {
        lassign $end pin_name slack
        set pin [get_pins $pin_name]
        set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$register getLocation] x y
        incr serial
        set name ingress_hold_$::name$serial
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        utl::info FLW 1027 [format "eco %s: ingress hold buffer at %s (%.1f ps at the pin edge)" $::name $pin_name $slack]
    }
    return $serial
}

# repairs wanted by this round
set hold_margin $::env(ECO_HOLD_MARGIN)
set tolerance $::env(ECO_BALANCE_TOLERANCE)
set skew_target $::env(ECO_SKEW_TARGET)
set late_limits $::env(ECO_INSERTION_LIMITS)
set late_margin $::env(ECO_LATE_MARGIN)
source $::env(ECO_SKEW_SCRIPT)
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
        late {
            foreach clock {clk_core clk_half clk_qtr} {
                lassign [eco_skew::latest $clock] pin value
                if {$value ne "" && $value > [dict get $late_limits $clock] - $late_margin && "late" ni $wanted} {
                    lappend wanted late
                }
            }
        }
        skew {
            foreach clock {clk_core clk_half clk_qtr} {
                lassign [eco_skew::measure $clock] late early credit groups
                if {$late - $early - $credit > $skew_target && "skew" ni $wanted} {
                    lappend wanted skew
                }
            }
        }
        crossing {
            lassign [eco_skew::crossing_pairs] pairs credit
            dict for {pair clocks} $pairs {
                lassign $pair first second
                lassign $clocks first_clock second_clock
                set first_pin [get_pins $first]
                set second_pin [get_pins $second]
                set spread [expr {max([eco_skew::arrival $first_pin $first_clock max] \
                    - [eco_skew::arrival $second_pin $second_clock min], [eco_skew::arrival $second_pin $second_clock max] \
                    - [eco_skew::arrival $first_pin $first_clock min]) - $credit}]
                if {$spread > $::env(ECO_CROSSING_TARGET)} {
                    lappend wanted crossing
                    break
                }
            }
        }
        setup {
            if {$setup < 0 || "skew" in $wanted || "late" in $wanted || "crossing" in $wanted} {
                lappend wanted setup
            }
        }
        hold {
            if {$hold < $hold_margin / 2.0} {
                lappend wanted hold
            }
        }
        ingress {
            if {$mode eq "func" && [llength [ingress_short $::env(ECO_INGRESS_TARGET)]]} {
                lappend wanted ingress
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
# of the four at hand that lands closest to the target is kept, and only if it lands closer than the root was before.
# A buffer that would put the domain's latest routed sink past the late step's aim (insertion limit less
# ECO_LATE_MARGIN) is taken out again. On the routed database of commit 196638d's RTL, clk_core's mean was 297.6 ps
# and its latest sink 343.2 ps, and the smallest root buffer took the mean to 321.0 ps and the latest sink to about
# 366 ps against a limit of 350 ps; clk_qtr's mean went from 314.8 ps, 9.7 ps under its aim, to 335.7 ps, 11.2 ps
# over it.
# A clock given an offset in BALANCE_OFFSETS aims that many ps below the others, as in the flow's balance stages.
proc offset_of {clock} {
    set offsets [expr {[info exists ::env(BALANCE_OFFSETS)] ? $::env(BALANCE_OFFSETS) : {}}]
    return [expr {[dict exists $offsets $clock] ? [dict get $offsets $clock] : 0}]
}

proc balance_roots {} {
    set means [root_means]
    set target [tcl::mathfunc::max {*}[dict values [dict map {clock time} $means {expr {$time + [offset_of $clock]}}]]]
    set added 0
    foreach clock [dict keys $means] {
        set aim [expr {$target - [offset_of $clock]}]
        for {set count 0} {$count < 12} {incr count} {
            set gap [expr {$aim - [dict get $means $clock]}]
            if {$gap <= $::tolerance} break
            set master [lindex $::balance_cells 0]
            set buffer [add_root_buffer $clock $master]
            set means [root_means]
            set after [expr {$aim - [dict get $means $clock]}]
            if {$after < -$::tolerance} {
                set best [list [expr {abs($after)}] $master]
                foreach other [lrange $::balance_cells 1 end] {
                    replace_cell $buffer $other
                    set trial [expr {$aim - [dict get [root_means] $clock]}]
                    if {abs($trial) < [lindex $best 0]} {
                        set best [list [expr {abs($trial)}] $other]
                    }
                }
                replace_cell $buffer [lindex $best 1]
                set means [root_means]
                set after [expr {$aim - [dict get $means $clock]}]
            }
            lassign [eco_skew::latest $clock 1] pin latest
            set limit [eco_skew::aim $clock]
            if {abs($after) >= $gap || ($latest ne "" && $latest > $limit)} {
                set master [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
                eco_skew::undo [[ord::get_db_block] findInst $buffer]
                load_parasitics $::spef
                set means [root_means]
                utl::info FLW 1034 [format "eco: %s root buffer %s taken out again: mean %.1f ps from its aim, latest\
                    sink %.1f ps against %.1f ps" $clock $master $after $latest $limit]
                break
            }
            incr added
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

# standard cells (no fill, taps or macros) that lie within dx and dy micrometres of one of the given cells
proc neighbour_insts {cells dx dy} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin [expr {5 * $dbu}]
    set mx [expr {round($dx * $dbu)}]
    set my [expr {round($dy * $dbu)}]
    set bins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
    }
    set found [dict create]
    set own [dict create]
    foreach inst $cells {
        dict set own [$inst getName] 1
    }
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $mx}]
        set x1 [expr {[$box xMax] + $mx}]
        set y0 [expr {[$box yMin] - $my}]
        set y1 [expr {[$box yMax] + $my}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins [list $bx $by]]} {
                    continue
                }
                foreach other [dict get $bins [list $bx $by]] {
                    set obox [$other getBBox]
                    if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1
                        && ![dict exists $own [$other getName]]} {
                        dict set found [$other getName] $other
                    }
                }
            }
        }
    }
    return [dict values $found]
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
    # The router keeps the wires of untouched nets and computes no pin access for their pins, yet rips such a net up
    # when a violation lies near it, and then stops with DRT-1231 (a pin without access point). The nets of every cell
    # that abuts a new or resized cell in its row or the rows above and below are routed again too, since those are
    # where the new cells' pins make violations. In a trial with 1.5 um across and two rows this did not prevent
    # DRT-1231 on a scan enable pin farther away and tripled the nets to route, so the margin is the abutting cells
    # only, and route_changes handles the stop. A neighbour's clock nets keep their wires: routed again, a branch net
    # of 18 leaf buffers came out 2.3 ps slower at its far end, which moved the latest clk_core sink from 428.7 to
    # 430.9 ps and its skew from 77.9 ps in the leaf step's session to 80.7 ps routed (runs/eco-stage.rst). A clock net
    # that the router then reports in violation still loses its wires in route_changes.
    set neighbours [neighbour_insts $changed 0.5 0.3]
    set kept_clock [dict create]
    foreach inst $neighbours {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                dict set kept_clock [$net getName] 1
            } else {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 962 "eco: [llength $changed] cells new or resized, [llength $neighbours] cells beside them,\
        [dict size $nets] nets without wires, [dict size $kept_clock] clock nets beside them kept"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${::name}_congestion.rpt
}

# The detailed router runs incrementally: it keeps the wires of every net that has them and routes the nets without
# wires (those on new or changed cells, and any left unrouted by an earlier round) from their guides.
proc unrouted_count {} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    return $unrouted
}

# violations in a router report, and the signal nets that they name (net names keep the database's escapes, so they
# are taken by pattern rather than as a Tcl list)
proc report_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 976 "eco: no router report $report"
    }
    set stream [open $report]
    set count 0
    set nets [dict create]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set nets $name 1
            }
        }
    }
    close $stream
    return [list $count [dict keys $nets]]
}

# One route: should the router stop with DRT-1231 on a pin of an untouched net, that net loses its wires as well and the
# route starts again, up to three times.
proc route_once {report} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![string match "*DRT-1231*" $message] || ![llength $pins] || $attempt >= 3} {
            utl::error FLW 973 "eco: detailed route failed ($message) in attempt $attempt"
        }
        set block [ord::get_db_block]
        foreach {match pin} $pins {
            # the router names the cell as the database does, with its brackets escaped
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 974 "eco: no cell for the pin $pin that DRT-1231 names"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            utl::info FLW 975 "eco: DRT-1231 on $pin, the wires of [$net getName] go, route again"
        }
    }
}

# The router does not rip up a wire that it kept: an incremental route of 350 changed cells stopped at 542 violations
# from its fourth iteration on, most between a new wire and a kept one (runs/eco-stage.rst). After each route, every
# signal net that the report names loses its wires and is routed again from its guides, up to ECO_ROUTE_PASSES routes
# in all. Violations left after the last pass stop the stage.
proc route_changes {} {
    set passes $::env(ECO_ROUTE_PASSES)
    set block [ord::get_db_block]
    for {set pass 1} {1} {incr pass} {
        utl::info FLW 970 "eco: route pass $pass: [unrouted_count] nets routed from their guides, every other wire kept"
        set report $::env(REPORTS_DIR)/eco_${::name}_drc_$pass.rpt
        route_once $report
        lassign [report_violations $report] count names
        utl::info FLW 977 "eco: route pass $pass ended with $count violations on [llength $names] nets"
        if {!$count} {
            break
        }
        if {$pass >= $passes} {
            utl::error FLW 978 "eco: $count router violations left after $pass route passes, see $report"
        }
        set destroyed 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 979 "eco: the router report names a net $name that the database lacks"
            }
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        if {!$destroyed} {
            utl::error FLW 980 "eco: $count router violations on supply nets only, which no route pass removes"
        }
    }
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
        late {
            eco_skew::late $late_limits $late_margin
        }
        skew {
            eco_skew::fix $skew_target
        }
        crossing {
            eco_skew::crossing $::env(ECO_CROSSING_TARGET)
        }
        setup {
            # Setup is repaired by sizing and Vt alone. On a database that an earlier round had routed, rebuffering
            # stopped on a net whose global route reached one of its three pins (RSZ-0074, the check round at SS of
            # the first run at 833.3 ps). In the balance round, after the late step had taken the wires of two trim
            # buffers' nets, repair stopped with GRT-0703 (no routing segment at a pin) both with rebuffering and with
            # pin swaps alone (runs of commits f792675 and d1b1830), so that round repairs no setup. In the check round
            # at SS of the run of commit e8fe630, on a routed database, repair with pin swaps and buffer removal stopped
            # with RSZ-0074 on a rebuffer net whose global route reached 1 of its 2 pins, so that no round swaps pins or
            # removes buffers either: connectivity stays as routed.
            set moves {-skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
            if {[sta::worst_slack_cmd max] < 0} {
                repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$moves -verbose
            }
        }
        hold {
            repair_timing -hold -hold_margin $hold_margin -verbose

            # Repair can leave a pin that it will not touch (RSZ-0064): a scan input in func at SS, -13.3 ps in the
            # first run at 833.3 ps. Each such pin gets one delay cell of its own, up to three times. The HB4xp67 took
            # that pin's setup window of 72 ps at 833.3 ps to -20.3 ps, so a pin with less than 150 ps of setup slack
            # gets a BUFx2 instead.
            for {set round 0} {$round < 3 && [sta::worst_slack_cmd min] < 0} {incr round} {
                foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
                    set pin [get_full_name [get_property $path endpoint]]
                    set room [get_property [get_pins $pin] slack_max]
                    set master [expr {$room ne "" && $room < 150 ? "BUFx2_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L"}]
                    incr ::hold_serial
                    set cell_name hold_${::name}_$::hold_serial
                    insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
                        -buffer_name $cell_name -net_name ${cell_name}_net
                    utl::info FLW 1029 [format "eco %s: %s at %s (setup slack %s ps)" $::name $master $pin $room]
                }
                repair_timing -hold -hold_margin $hold_margin
            }
        }
        ingress {
            ingress_buffers $::env(ECO_INGRESS_TARGET)
        }
    }
}
figures placed
place_changes $before
if {$::env(ECO_ROUTE) eq "all"} {
    route_changes
    write_db $::env(ECO_OUT)
    extract $::env(ECO_OUT) ${name}_out
    figures routed
} else {
    write_db $::env(ECO_OUT)
}

set repaired [expr {[llength $wanted] ? [join $wanted {, }] : "nothing"}]
utl::info FLW 963 "eco $name: $repaired repaired, route $::env(ECO_ROUTE), in $::env(ECO_OUT)"
