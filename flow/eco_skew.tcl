# Leaf skew step of the ECO stage, sourced by eco.tcl in a session at SS in func with the extracted parasitics read.
#
# The skew of a domain is measured as the project's clock report measures it: the latest late arrival at a sink less
# the earliest early arrival, less the credit (late less early at the domain's root at the hub). The routed trees run
# late at the east edge and early in the west, and one clk_half register hangs on an H-tree branch buffer (run record
# Final run of the closure flow at commit b247f2f). The step raises the early end only: the sinks of one driver whose
# early arrival lies below the floor (latest late arrival less credit less the target) get a buffer between them and
# their driver, placed at their centroid. The driver's input net and every other net keep their extracted parasitics;
# only the driver's output net is estimated again. The buffer's master is the first of a list, ordered from the
# shortest delay, that lifts the group's earliest sink to the floor without making any of its sinks later than the
# domain's latest or the late step's aim (insertion limit less ECO_LATE_MARGIN); a buffer that cannot do so without
# lifting the group is taken out again. The latest arrival, and so the insertion delay, is not raised.
namespace eval eco_skew {
    # buffers first; the delay cells only where no buffer lifts a group far enough
    variable masters {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
        BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
    variable roots {clk_core u_clock_gen.u_hub.u_mux_core.u_mux/Y clk_half u_clock_gen.u_hub.u_mux_half.u_mux/Y
        clk_qtr u_clock_gen.u_hub.u_mux_qtr.u_mux/Y}
    variable count 0

    # arrival of the clock's rising edge at the pin, ps from that edge, early (min) or late (max)
    proc arrival {pin clock side} {
        set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        set found ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\d+ \S+ \^(?:min|max) (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
                set value [expr {[$path arrival] * 1e12 - $edge}]
                if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
                    set found $value
                }
            }
        }
        $paths finish
        return $found
    }

    # the registers that make the divided clocks sit ahead of the trees and are no sinks
    proc dividers {} {
        set found {}
        foreach clock [sta::all_clocks] {
            if {[$clock is_generated]} {
                foreach pin [sta::get_fanin -to [$clock sources] -startpoints_only -flat] {
                    lappend found [get_full_name $pin]
                }
            }
        }
        return $found
    }

    # {late early credit groups}: groups is a dict from the driver's odb iterm to a list of {sta pin, late, early}
    proc measure {clock} {
        variable roots
        sta::worst_slack_cmd max
        set skip [dividers]
        set groups [dict create]
        set late ""
        set early ""
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[get_full_name $pin] in $skip} {
                continue
            }
            set pin_late [arrival $pin $clock max]
            set pin_early [arrival $pin $clock min]
            if {$pin_late eq "" || $pin_early eq ""} {
                continue
            }
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            dict lappend groups $driver [list $pin $pin_late $pin_early]
            set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
            set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
        }
        set root [get_pins [dict get $roots $clock]]
        set credit [expr {[arrival $root $clock max] - [arrival $root $clock min]}]
        return [list $late $early $credit $groups]
    }

    # The timer brings arrivals up to date only when a slack is asked for, so one is asked for first.
    proc group_span {members clock} {
        sta::worst_slack_cmd max
        set late ""
        set early ""
        foreach member $members {
            set pin [lindex $member 0]
            set pin_late [arrival $pin $clock max]
            set pin_early [arrival $pin $clock min]
            if {$pin_late eq "" || $pin_early eq ""} {
                utl::error FLW 986 "eco skew: no $clock arrival at [get_full_name $pin]"
            }
            set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
            set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
        }
        return [list $late $early]
    }

    proc find_new {prefix} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match ${prefix}* [$inst getName]]} {
                return $inst
            }
        }
        return "NULL"
    }

    # takes an inserted buffer out again: its loads go back to the net that feeds it
    proc undo {buffer} {
        set input ""
        set output ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    # worst setup slack in ps of the paths that the members' registers launch
    proc launch_slack {members} {
        set cells [lmap member $members {get_cells -of_objects [lindex $member 0]}]
        set ends [find_timing_paths -from $cells -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            return 1e9
        }
        return [expr {[[lindex $ends 0] slack] * 1e12}]
    }

    # Puts a buffer in front of the group's early sinks; returns 1 if one is kept. A later clock at a register takes
    # its delay off every path that the register launches: in release 1.5 a buffer of this step on a correlator
    # register left the block's worst setup path at +5.1 ps. A master that would leave a launched path under the
    # launch margin, and worse than before, is not taken.
    proc lift {clock members floor latest} {
        variable masters
        variable count
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set early_members {}
        foreach member $members {
            if {[lindex $member 2] < $floor} {
                lappend early_members $member
            }
        }
        set target_net [get_nets -of_objects [lindex $members 0 0]]
        set driver [get_cells -of_objects [lindex [get_pins -of_objects $target_net -filter "direction==output"] 0]]
        set loads {}
        set x 0
        set y 0
        foreach member $early_members {
            lappend loads [lindex $member 0]
            lassign [[[sta::sta_to_db_pin [lindex $member 0]] getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set x [expr {$x / [llength $early_members]}]
        set y [expr {$y / [llength $early_members]}]
        lassign [group_span $early_members $clock] before_late before_early
        set launch_margin $::env(ECO_LAUNCH_MARGIN)
        set launch_before [launch_slack $early_members]
        incr count
        set name skew_delay_${clock}_$count
        insert_buffer -buffer_cell [lindex $masters 0] -net $target_net -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${name}_buffer -net_name ${name}_net
        set buffer [find_new ${name}_buffer]
        if {$buffer eq "NULL"} {
            utl::error FLW 981 "eco skew: no buffer found for $name"
        }
        set best ""
        foreach master $masters {
            replace_cell [$buffer getName] $master
            lassign [group_span $early_members $clock] group_late group_early
            if {$group_late > $latest} {
                break
            }
            set launch [launch_slack $early_members]
            if {$launch < $launch_margin && $launch < $launch_before} {
                utl::info FLW 1025 [format "eco skew: %s %s with %s would launch at %.1f ps of setup slack (%.1f before)" \
                    $clock [get_full_name $driver] $master $launch $launch_before]
                break
            }
            set best [list $master $group_late $group_early]
            if {$group_early >= $floor} {
                break
            }
        }
        if {$best eq "" || [lindex $best 2] < $before_early + 0.5} {
            undo $buffer
            utl::info FLW 982 [format "eco skew: %s %s left as it was: no master lifts it and keeps it under %.1f ps" \
                $clock [get_full_name $driver] $latest]
            return 0
        }
        replace_cell [$buffer getName] [lindex $best 0]
        utl::info FLW 983 [format "eco skew: %s %s, %d of %d sinks, %s, early %.1f to %.1f ps (floor %.1f), late %.1f ps" \
            $clock [get_full_name $driver] [llength $early_members] \
            [llength $members] [lindex $best 0] $before_early [lindex $best 2] $floor [lindex $best 1]]
        return 1
    }

    # the latest late arrival among the domain's sinks, as {pin ps}; with routed set, only sinks whose clock path up
    # to the hub or a clock gate has wires on every net, so that their arrival comes from the extraction
    proc latest {clock {routed 0}} {
        sta::worst_slack_cmd max
        set skip [dividers]
        set found [list "" ""]
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[get_full_name $pin] in $skip} {
                continue
            }
            if {$routed && [path_estimated $pin]} {
                continue
            }
            set value [arrival $pin $clock max]
            if {$value ne "" && ([lindex $found 1] eq "" || $value > [lindex $found 1])} {
                set found [list $pin $value]
            }
        }
        return $found
    }

    # 1 if a net on the sink's clock path has no wire, so that its delay is an estimate; the walk is that of path_pad
    proc path_estimated {pin} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set hop 0} {$hop < 24 && $net ne "NULL"} {incr hop} {
            if {[$net getWire] eq "NULL"} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(clock_(pad|leaf|region|trunk)_|macro_clock_buffer_|skew_delay_)} [$inst getName]]} {
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        return 0
    }

    # the delay buffer of the trim stage nearest the sink on its clock path, or NULL; the walk goes up through the
    # tree's own buffers only and stops at a clock gate, a head buffer or the hub
    proc path_pad {pin} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set hop 0} {$hop < 24 && $net ne "NULL"} {incr hop} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[string match clock_pad_* $name]} {
                return $inst
            }
            if {![regexp {^(clock_(leaf|region|trunk)_|macro_clock_buffer_|skew_delay_)} $name]} {
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        return "NULL"
    }

    # Late step. The trim stage gives delay buffers (clock_pad_*) to the branches that were early on placement
    # estimates at SS. On the routed extraction a branch can come out later than that estimate: in the final run of
    # commit 4b2bb2c the trunk net to one east region was routed over 171 um with 37 um on M2 and M3 against a
    # 101 um span and took 53.2 ps against 18.7 ps at global route, so the clk_core sinks below it, which also had a
    # delay buffer, arrived up to 351.1 ps against the limit of 350 ps. While a domain's latest sink is later than its
    # insertion limit less the margin, the delay buffer nearest that sink on its path comes out: its loads go back to
    # the net that fed it, whose wires go, so that the route pass routes it again from its guides, and whose
    # parasitics are estimated until then (load_parasitics in eco.tcl). The step judges only sinks whose clock path is
    # routed: in the balance round of the repaired RTL's run (commit 80a2f22), after two buffers came out, it read a
    # spare register below such a net at 364.9 ps on the estimate and stopped, and the routed database then had
    # clk_core's latest sink at 351.9 ps, under a path that still held a delay buffer. A domain still above the aim
    # then goes to the speed step. Returns the number of buffers taken out or resized.
    proc late {limits margin} {
        set removed 0
        foreach clock {clk_core clk_half clk_qtr} {
            set aim [expr {[dict get $limits $clock] - $margin}]
            for {set round 0} {$round < 48} {incr round} {
                lassign [latest $clock 1] pin value
                if {$value eq "" || $value <= $aim} {
                    break
                }
                set pad [path_pad $pin]
                if {$pad eq "NULL"} {
                    utl::info FLW 998 [format "eco late: %s latest sink %s at %.1f ps, no delay buffer on its path" \
                        $clock [get_full_name $pin] $value]
                    break
                }
                set input [[$pad findITerm A] getNet]
                set output [[$pad findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $pad} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                set pad_name [$pad getName]
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $output
                if {[$input getWire] ne "NULL"} {
                    odb::dbWire_destroy [$input getWire]
                }
                ::load_parasitics $::spef
                incr removed
                utl::info FLW 989 [format "eco late: %s latest sink %s at %.1f ps (aim %.1f), %s taken out" \
                    $clock [get_full_name $pin] $value $aim $pad_name]
            }
            lassign [latest $clock 1] pin value
            if {$value ne "" && $value > $aim} {
                incr removed [speed $clock $aim]
                lassign [latest $clock 1] pin value
            }
            utl::info FLW 990 [format "eco late: %s after: latest %.1f ps at %s on routed paths" $clock $value \
                [get_full_name $pin]]
            lassign [latest $clock] pin value
            utl::info FLW 990 [format "eco late: %s after: latest %.1f ps at %s on all paths" $clock $value \
                [get_full_name $pin]]
        }
        return $removed
    }

    # the insertion limit of the domain less the late margin, in ps
    proc aim {clock} {
        return [expr {[dict get $::env(ECO_INSERTION_LIMITS) $clock] - $::env(ECO_LATE_MARGIN)}]
    }

    # the tree's buffers on the sink's clock path, nearest first, up to a clock gate, a head buffer or the hub: trim
    # buffers, leaf and region buffers, trunk and macro clock buffers
    proc path_buffers {pin} {
        set found {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set hop 0} {$hop < 24 && $net ne "NULL"} {incr hop} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(clock_(pad|leaf|region|trunk)_|macro_clock_buffer_)} [$inst getName]]} {
                break
            }
            lappend found $inst
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        return $found
    }

    # worst crossing spread in ps, as the crossing step reads it
    proc crossing_worst {} {
        lassign [crossing_pairs] pairs credit
        set worst 0.0
        dict for {pair clocks} $pairs {
            lassign $pair first second
            lassign $clocks first_clock second_clock
            set first_pin [get_pins $first]
            set second_pin [get_pins $second]
            set spread [expr {max([arrival $first_pin $first_clock max] - [arrival $second_pin $second_clock min], \
                [arrival $second_pin $second_clock max] - [arrival $first_pin $first_clock min]) - $credit}]
            set worst [expr {max($worst, $spread)}]
        }
        return $worst
    }

    # Speed step of the late step, for a domain whose latest sink stays above the aim once no delay buffer on its path
    # is left to take out. In the database of record of the repaired RTL (ECO flow of commit 7e5bb0b), clk_core's
    # latest sink arrived at 351.6 ps below two trim buffers, and taking more trim buffers out moves their loads onto
    # the net above them, which does not make the sink earlier. Here each buffer of the tree on the latest sink's path,
    # nearest first, is tried at the next three larger drive strengths of its own Vt, and the size that makes that
    # sink earliest is kept if it gains at least 0.5 ps there, makes no sink of the domain later than that sink was,
    # and leaves the domain's skew (as the leaf skew step measures it) and the worst crossing spread each within its
    # target or no worse than before; the step then goes on with the domain's new latest sink. Judged by the domain's
    # latest sink alone, the step resized nothing on the routed database of commit 196638d's RTL, whose clk_core
    # sinks stood within 0.5 ps of each other in several branches. The resized cell is legalized and its nets routed
    # again with the round's other changes (place_changes and route_changes in eco.tcl). Up to twelve buffers are
    # resized. Returns the number resized.
    variable sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    proc speed {clock aim} {
        variable sizes
        set resized 0
        set tried {}
        lassign [measure $clock] late early credit groups
        set skew_before [expr {$late - $early - $credit}]
        set crossing_before [crossing_worst]
        set skew_limit [expr {max($::env(ECO_SKEW_TARGET), $skew_before)}]
        set crossing_limit [expr {max($::env(ECO_CROSSING_TARGET), $crossing_before)}]
        while {$resized < 12} {
            lassign [latest $clock 1] pin value
            if {$value eq "" || $value <= $aim} {
                break
            }
            set kept 0
            foreach inst [path_buffers $pin] {
                set name [$inst getName]
                if {$name in $tried} {
                    continue
                }
                lappend tried $name
                set original [[$inst getMaster] getName]
                if {![regexp {^(BUFx\d+f?)_(ASAP7_75t_\w+)$} $original -> size vt]} {
                    continue
                }
                set index [lsearch -exact $sizes $size]
                if {$index < 0} {
                    continue
                }
                set best ""
                foreach bigger [lrange $sizes [expr {$index + 1}] [expr {$index + 3}]] {
                    set master ${bigger}_$vt
                    if {[[ord::get_db] findMaster $master] eq "NULL"} {
                        continue
                    }
                    replace_cell $name $master
                    set domain [lindex [latest $clock 1] 1]
                    set own [arrival $pin $clock max]
                    if {$own < $value - 0.5 && $domain <= $value && ($best eq "" || $own < [lindex $best 1])} {
                        set best [list $master $own]
                    }
                }
                replace_cell $name $original
                if {$best eq ""} {
                    continue
                }
                replace_cell $name [lindex $best 0]
                lassign [measure $clock] late early credit groups
                set skew [expr {$late - $early - $credit}]
                set crossing [crossing_worst]
                if {$skew > $skew_limit || $crossing > $crossing_limit} {
                    replace_cell $name $original
                    utl::info FLW 1031 [format "eco late: %s %s %s left: %s took the latest sink from %.1f to %.1f ps but\
                        skew to %.1f ps or the worst crossing to %.1f ps" $clock $name $original [lindex $best 0] \
                        $value [lindex $best 1] $skew $crossing]
                    continue
                }
                utl::info FLW 1032 [format "eco late: %s latest sink %s at %.1f ps (aim %.1f), %s %s to %s: %.1f ps,\
                    skew %.1f ps, worst crossing %.1f ps" $clock [get_full_name $pin] $value $aim $name $original \
                    [lindex $best 0] [lindex $best 1] $skew $crossing]
                incr resized
                set kept 1
                break
            }
            if {!$kept} {
                utl::info FLW 1033 [format "eco late: %s latest sink %s at %.1f ps, no buffer on its path resized" \
                    $clock [get_full_name $pin] $value]
                break
            }
        }
        return $resized
    }

    # Moving part of a group behind a buffer takes load off its driver, so the sinks left on that driver arrive earlier,
    # by up to 3 ps on the final run of 527b47b, where four sinks of clkbuf_leaf_10_u_peak.gated_clk fell from above the
    # floor to 342.5 ps and held clk_core at 81.4 ps (runs/eco-stage.rst). The domain is therefore measured again after
    # each pass, and the groups still under the floor get a buffer of their own, up to three passes; a driver that no
    # master could lift is not tried again. Returns the number of buffers added.
    proc fix {target} {
        set added 0
        foreach clock {clk_core clk_half clk_qtr} {
            set refused {}
            for {set pass 1} {$pass <= 3} {incr pass} {
                lassign [measure $clock] late early credit groups
                set skew [expr {$late - $early - $credit}]
                set floor [expr {$late - $credit - $target}]
                utl::info FLW 984 [format "eco skew: %s pass %d: skew %.1f ps (late %.1f, early %.1f, credit %.1f),\
                    floor %.1f ps" $clock $pass $skew $late $early $credit $floor]
                if {$skew <= $target} {
                    break
                }
                set lifted 0
                dict for {driver members} $groups {
                    set group_early [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
                    if {$group_early < $floor && $driver ni $refused} {
                        if {[lift $clock $members $floor [expr {min($late, [aim $clock])}]]} {
                            incr lifted
                        } else {
                            lappend refused $driver
                        }
                    }
                }
                incr added $lifted
                if {!$lifted} {
                    break
                }
            }
            lassign [measure $clock] late early credit groups
            utl::info FLW 985 [format "eco skew: %s after: skew %.1f ps (late %.1f, early %.1f)" $clock \
                [expr {$late - $early - $credit}] $late $early]
        }
        return $added
    }
    # Crossing pairs as the clock report reads them: {launch capture} clock pins, with the credit of the path that
    # every pair shares, from the clk_core pin to the clk_core mux, whose output clocks the dividers too.
    proc crossing_pairs {} {
        variable roots
        sta::worst_slack_cmd max
        set skip [dividers]
        set domain_of [dict create]
        set register_of [dict create]
        foreach clock {clk_core clk_half clk_qtr} {
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                set name [get_full_name $pin]
                if {$name in $skip} {
                    continue
                }
                dict set domain_of $name $clock
                dict set register_of "[get_full_name [$pin instance]] $clock" $name
            }
        }
        set limit [expr {max(1, [llength [all_registers -data_pins]])}]
        set pairs [dict create]
        foreach launch_clock {clk_core clk_half clk_qtr} {
            foreach capture_clock {clk_core clk_half clk_qtr} {
                if {$launch_clock eq $capture_clock} {
                    continue
                }
                foreach end [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                        -path_delay max -group_path_count $limit -endpoint_path_count 1] {
                    set endpoint [get_property $end endpoint]
                    set key "[get_full_name [$endpoint instance]] $capture_clock"
                    if {![dict exists $register_of $key]} {
                        continue
                    }
                    set capture [dict get $register_of $key]
                    foreach start [sta::get_fanin -to $endpoint -startpoints_only -flat] {
                        set launch [get_full_name $start]
                        if {[dict exists $domain_of $launch] && [dict get $domain_of $launch] eq $launch_clock} {
                            dict set pairs [list $launch $capture] [list $launch_clock $capture_clock]
                        }
                    }
                }
            }
        }
        set root [get_pins [dict get $roots clk_core]]
        set credit [expr {[arrival $root clk_core max] - [arrival $root clk_core min]}]
        return [list $pairs $credit]
    }

    # Crossing step. A pair spreads by the later clock's late arrival less the earlier clock's early arrival, less
    # the shared credit, in whichever direction the two are apart. For each sink that lies too early for one of its
    # partners, the floor is the earliest arrival that brings every such pair within the target, and the ceiling the
    # latest late arrival that keeps every pair in the other direction within it. The early sinks of one driver are
    # lifted together, as in the leaf skew step, to the highest floor among them, never past their lowest ceiling nor
    # past their domain's latest sink, so the insertion delay and the skew do not grow, nor past the late step's aim.
    # In the database of record of the repaired RTL (ECO flow of commit 7e5bb0b), whose clk_core latest sink was at
    # 351.6 ps, a lift had taken u_correlator.replica_wdata[42] to 350.7 ps. Returns the buffers added.
    proc crossing {target} {
        set added 0
        set refused {}
        for {set pass 1} {$pass <= 3} {incr pass} {
            lassign [crossing_pairs] pairs credit
            set late [dict create]
            set early [dict create]
            set clock_of [dict create]
            dict for {pair clocks} $pairs {
                foreach pin $pair clock $clocks {
                    if {![dict exists $late $pin]} {
                        dict set late $pin [arrival [get_pins $pin] $clock max]
                        dict set early $pin [arrival [get_pins $pin] $clock min]
                        dict set clock_of $pin $clock
                    }
                }
            }
            set floor [dict create]
            set ceiling [dict create]
            set worst 0.0
            set over 0
            dict for {pair clocks} $pairs {
                lassign $pair first second
                set spread [expr {max([dict get $late $first] - [dict get $early $second], \
                    [dict get $late $second] - [dict get $early $first]) - $credit}]
                set worst [expr {max($worst, $spread)}]
                if {$spread > $target} {
                    incr over
                }
                foreach {pin partner} [list $first $second $second $first] {
                    set need [expr {[dict get $late $partner] - $credit - $target}]
                    set room [expr {[dict get $early $partner] + $credit + $target}]
                    if {![dict exists $floor $pin] || $need > [dict get $floor $pin]} {
                        dict set floor $pin $need
                    }
                    if {![dict exists $ceiling $pin] || $room < [dict get $ceiling $pin]} {
                        dict set ceiling $pin $room
                    }
                }
            }
            utl::info FLW 1030 [format "eco crossing: pass %d: %d pairs, %d over %.1f ps, worst %.1f ps (credit %.1f)" \
                $pass [dict size $pairs] $over $target $worst $credit]
            if {!$over} {
                break
            }
            set groups [dict create]
            dict for {pin pin_floor} $floor {
                if {[dict get $early $pin] < $pin_floor - 0.5} {
                    set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
                    dict lappend groups $driver [list [get_pins $pin] [dict get $late $pin] [dict get $early $pin]]
                }
            }
            set lifted 0
            dict for {driver members} $groups {
                if {$driver in $refused} {
                    continue
                }
                set names [lmap member $members {get_full_name [lindex $member 0]}]
                set clock [dict get $clock_of [lindex $names 0]]
                set group_floor [tcl::mathfunc::max {*}[lmap name $names {dict get $floor $name}]]
                set cap [expr {min([lindex [latest $clock] 1], [aim $clock])}]
                foreach name $names {
                    set cap [expr {min($cap, [dict get $ceiling $name])}]
                }
                if {[lift $clock $members $group_floor $cap]} {
                    incr lifted
                } else {
                    lappend refused $driver
                }
            }
            incr added $lifted
            if {!$lifted} {
                break
            }
        }
        return $added
    }
}
