# Measures the clock trees of a database after clock tree synthesis against the specification's clock and Vt targets.
# Run as: CLOCK_DB=4_cts.odb CLOCK_LIBS="LIBERTY..." openroad -exit -no_init -threads 4 tools/clock_report.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set report {}
set failures {}
proc say {text} {
    lappend ::report $text
}
proc fail {text} {
    lappend ::failures $text
}

# Everything goes to the report, which is written once at the end, so that a tool error still leaves a report that
# names it and ends in FAIL.
proc finish {} {
    say ""
    foreach text $::failures {
        say "FAIL  $text"
    }
    say [expr {[llength $::failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
    set text [join $::report "\n"]
    puts $text
    set path [setting CLOCK_REPORT ""]
    if {$path ne ""} {
        file mkdir [file dirname $path]
        set channel [open $path w]
        puts $channel $text
        close $channel
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set database [setting CLOCK_DB ""]
set constraints [setting CLOCK_SDC $root/constraints/func.sdc]
set spef [setting CLOCK_SPEF ""]
set domains [setting CLOCK_DOMAINS "clk_core clk_half clk_qtr"]
set skew_limit [setting CLOCK_SKEW_PS 80]
set spread_limit [setting CLOCK_SPREAD_PS 80]
set insertion_limits [setting CLOCK_INSERTION_PS "clk_core 350 clk_half 420 clk_qtr 420"]
set slvt_limit [setting CLOCK_SLVT_PCT 32]
set roots [setting CLOCK_ROOTS "clk_core u_clock_gen.u_hub.u_mux_core.u_mux/Y clk_half u_clock_gen.u_hub.u_mux_half.u_mux/Y\
    clk_qtr u_clock_gen.u_hub.u_mux_qtr.u_mux/Y"]

# inputs
set libraries {}
foreach pattern [setting CLOCK_LIBS ""] {
    set matches [glob -nocomplain $pattern]
    if {![llength $matches]} {
        fail "inputs: Liberty $pattern matches no file"
    }
    lappend libraries {*}$matches
}
if {![llength $libraries]} {
    fail "inputs: CLOCK_LIBS names no Liberty file"
}
foreach {label path} [list database $database constraints $constraints] {
    if {$path eq "" || ![file isfile $path]} {
        fail "inputs: the $label \"$path\" is not a file"
    }
}
if {$spef ne ""} {
    if {![file isfile $spef]} {
        fail "inputs: the SPEF \"$spef\" is not a file"
    }
    set parasitics "SPEF $spef"
} else {
    set flow_home [setting FLOW_HOME /opt/orfs/flow]
    set rc [setting CLOCK_RC $flow_home/platforms/asap7/setRC.tcl]
    if {![file isfile $rc]} {
        fail "inputs: the layer RC file \"$rc\" is not a file"
    }
    set parasitics "estimated from placement with $rc"
    if {[setting CLOCK_PARASITICS placement] eq "global_routing"} {
        set parasitics "from a global route, with $rc"
    }
}
foreach clock $domains {
    if {![dict exists $insertion_limits $clock]} {
        fail "inputs: no insertion limit for $clock"
    }
    if {![dict exists $roots $clock]} {
        fail "inputs: no root pin for $clock"
    }
}
say "Clock report"
say ""
say "Database     $database"
say "Constraints  $constraints"
say "Parasitics   $parasitics"
say "Liberty      [llength $libraries] files"
if {[llength $failures]} {
    finish
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $constraints
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $rc
        if {[setting CLOCK_PARASITICS placement] eq "global_routing"} {
            set_global_routing_layer_adjustment M2-M7 0.25
            set_routing_layers -signal M2-M7 -clock M4-M7
            global_route -allow_congestion
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
    set block [ord::get_db_block]
    say "Design       [$block getName]"
    say ""
    say "Times are in ps. Clock arrivals are the timer's, from the clock edge at the clk_core pin through the"
    say "dividers, and include the delay of the driving cell that the constraints set on that pin. They carry the"
    say "derates of the constraints: late for the latest sink, early for the earliest sink, and both for each"
    say "register of a crossing pair."

    foreach clock $domains {
        if {![llength [get_clocks -quiet $clock]]} {
            error "the constraints define no clock $clock"
        }
        set_propagated_clock [get_clocks $clock]
    }
    # Uncertainty is set to zero because the timer's clock skew of a path, used below for the common path
    # pessimism, includes it. No figure here is a slack.
    set_clock_uncertainty 0 [all_clocks]
    sta::find_requireds

    # The arrival of the rising edge of a clock at a pin, in ps from that edge, taken from the timer's clock paths
    # at the pin. The tag of a clock path reads "index scene ^max clock ^ (clock ...".
    proc clock_arrival {pin clock min_max} {
        set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise $min_max]
        set arrival ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\d+ \S+ \^(?:min|max) (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
                set value [expr {[$path arrival] * 1e12 - $edge}]
                if {$arrival eq "" || ($min_max eq "max" ? $value > $arrival : $value < $arrival)} {
                    set arrival $value
                }
            }
        }
        $paths finish
        return $arrival
    }

    # The registers that make a generated clock sit ahead of the trees on purpose, so they are left out of the
    # domains and the pairs, and listed.
    set dividers {}
    foreach clock [all_clocks] {
        if {[$clock is_generated]} {
            foreach pin [sta::get_fanin -to [$clock sources] -startpoints_only -flat] {
                lappend dividers [get_full_name $pin]
            }
        }
    }

    # sinks of each domain
    set late [dict create]
    set early [dict create]
    set latest_sink [dict create]
    set domain_of [dict create]
    set register_of [dict create]
    say ""
    say "Domains"
    say ""
    set credit_of [dict create]
    say [format "%-10s %6s %9s %9s %9s %7s %7s %6s %10s %6s  %s" clock sinks earliest latest mean credit skew limit \
        insertion limit result]
    foreach clock $domains {
        set count 0
        set sum 0.0
        set earliest ""
        set latest ""
        set latest_pin ""
        set missing 0
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            if {$name in $dividers} {
                continue
            }
            set pin_late [clock_arrival $pin $clock max]
            set pin_early [clock_arrival $pin $clock min]
            if {$pin_late eq "" || $pin_early eq ""} {
                incr missing
                continue
            }
            dict set late $name $pin_late
            dict set early $name $pin_early
            dict set domain_of $name $clock
            dict set register_of "[get_full_name [$pin instance]] $clock" $name
            incr count
            set sum [expr {$sum + $pin_late}]
            if {$earliest eq "" || $pin_early < $earliest} {
                set earliest $pin_early
            }
            if {$latest eq "" || $pin_late > $latest} {
                set latest $pin_late
                set latest_pin $name
            }
        }
        if {$missing} {
            fail "$clock: $missing register clock pins have no arrival of the rising edge"
        }
        if {!$count} {
            fail "$clock: no register clock pins"
            say [format "%-10s %6d %9s %9s %9s %7s %7s %6s %10s %6s  %s" $clock 0 - - - - - $skew_limit - \
                [dict get $insertion_limits $clock] FAIL]
            continue
        }
        # Every sink of a domain shares the path from the clk_core pin to the domain's root at the hub, so the
        # derates' difference on that path is removed from the skew.
        set root_pin [get_pins -quiet [dict get $roots $clock]]
        if {![llength $root_pin]} {
            fail "$clock: no root pin [dict get $roots $clock]"
            continue
        }
        set root_late [clock_arrival $root_pin $clock max]
        set root_early [clock_arrival $root_pin $clock min]
        if {$root_late eq "" || $root_early eq ""} {
            fail "$clock: no arrival at the root pin [dict get $roots $clock]"
            continue
        }
        set root_credit [expr {$root_late - $root_early}]
        dict set credit_of $clock $root_credit
        set skew [expr {$latest - $earliest - $root_credit}]
        set insertion_limit [dict get $insertion_limits $clock]
        set result PASS
        if {$skew > $skew_limit} {
            fail [format "%s: skew %.1f ps over %s ps" $clock $skew $skew_limit]
            set result FAIL
        }
        if {$latest > $insertion_limit} {
            fail [format "%s: insertion %.1f ps over %s ps at %s" $clock $latest $insertion_limit $latest_pin]
            set result FAIL
        }
        say [format "%-10s %6d %9.1f %9.1f %9.1f %7.1f %7.1f %6s %10.1f %6s  %s" $clock $count $earliest $latest \
            [expr {$sum / $count}] $root_credit $skew $skew_limit $latest $insertion_limit $result]
        dict set latest_sink $clock $latest_pin
    }
    say ""
    say "Sinks are the clock pins of edge-triggered registers and macros. Skew is the latest late arrival less the"
    say "earliest early arrival in the domain, less the credit: the late less the early arrival at the domain's root"
    say "at the hub, which every sink of the domain shares. Deeper shared branches earn no credit. Mean is of the late"
    say "arrivals."
    say "Insertion is the late arrival at the latest sink."
    foreach clock $domains {
        if {[dict exists $latest_sink $clock]} {
            say "Latest sink of $clock: [dict get $latest_sink $clock]"
        }
    }
    foreach name $dividers {
        say "Divider register left out: $name"
    }

    # The timer's clock skew of a path leaves a generated clock's source latency out of the launch side, so the
    # common path pessimism is found from that skew with the arrival at the clock's source pin added back, late for
    # a setup check and early for a hold check.
    set source_latency [dict create]
    foreach clock $domains {
        set object [sta::find_clock $clock]
        foreach min_max {max min} {
            set latency 0.0
            if {[$object is_generated]} {
                set latency [clock_arrival [lindex [$object sources] 0] $clock $min_max]
                if {$latency eq ""} {
                    error "no arrival at the source pin of $clock"
                }
            }
            dict set source_latency $clock $min_max $latency
        }
    }

    # crossing pairs
    set endpoint_limit [expr {max(1, [llength [all_registers -data_pins]])}]
    set pairs [dict create]
    set other_endpoints {}
    foreach launch_clock $domains {
        foreach capture_clock $domains {
            if {$launch_clock eq $capture_clock} {
                continue
            }
            set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1]
            foreach end $ends {
                set endpoint [get_property $end endpoint]
                set key "[get_full_name [$endpoint instance]] $capture_clock"
                if {![dict exists $register_of $key]} {
                    lappend other_endpoints "[get_full_name $endpoint] ($launch_clock to $capture_clock)"
                    continue
                }
                set capture [dict get $register_of $key]
                foreach start [sta::get_fanin -to $endpoint -startpoints_only -flat] {
                    set launch [get_full_name $start]
                    if {[dict exists $domain_of $launch] && [dict get $domain_of $launch] eq $launch_clock} {
                        dict lappend pairs "$launch $capture" [get_full_name $endpoint]
                    }
                }
            }
        }
    }

    set rows {}
    set untimed 0
    dict for {pair endpoints} $pairs {
        lassign $pair launch capture
        set endpoint [lindex $endpoints 0]
        set launch_clock [dict get $domain_of $launch]

        # The setup check gives the launch register late and the capture register early, the hold check the
        # reverse, and each has its own common path pessimism, found from that check's clock skew.
        set terms {}
        foreach {check launch_arrivals capture_arrivals source_side} {max late early max min early late min} {
            set ends [find_timing_paths -from [get_pins $launch] -to [get_pins $endpoint] -path_delay $check]
            if {![llength $ends] || ![[lindex $ends 0] is_check]} {
                break
            }
            set end [lindex $ends 0]
            set launch_arrival [dict get [set $launch_arrivals] $launch]
            set capture_arrival [dict get [set $capture_arrivals] $capture]
            set target [expr {[$end target_clk_delay] * 1e12}]
            if {abs($target - $capture_arrival) > 0.5} {
                fail [format "pair %s to %s: the timer's %s capture arrival %.1f ps differs from %.1f ps" \
                    $launch $endpoint $capture_arrivals $target $capture_arrival]
            }
            set crpr [expr {$launch_arrival - [dict get $source_latency $launch_clock $source_side] - $target \
                - [$end clk_skew] * 1e12}]
            if {$crpr < -0.5} {
                fail [format "pair %s to %s: negative common path pessimism %.1f ps" $launch $endpoint $crpr]
            }
            set difference [expr {$launch_arrival - $capture_arrival}]
            if {$check eq "min"} {
                set difference [expr {-$difference}]
            }
            lappend terms $launch_arrival $capture_arrival $crpr [expr {$difference - $crpr}]
        }
        if {[llength $terms] != 8} {
            incr untimed
            set kind [expr {[llength $terms] ? "hold" : "setup"}]
            fail "pair $launch to $endpoint has no timed $kind check"
            continue
        }
        set late_launch [lindex $terms 3]
        set late_capture [lindex $terms 7]
        set spread [expr {max($late_launch, $late_capture)}]
        set binding [expr {$late_capture > $late_launch ? "capture" : "launch"}]
        regexp {^(.*)/[^/]+$} $endpoint -> capture_register
        set ports [lmap pin $endpoints {lindex [split $pin /] end}]
        lappend rows [list $spread $binding $launch $launch_clock $capture_register/[join $ports ,] \
            [dict get $domain_of $capture] {*}$terms]
    }
    set rows [lsort -real -decreasing -index 0 $rows]

    say ""
    say "Crossing pairs"
    say ""
    set over 0
    foreach row $rows {
        if {[lindex $row 0] > $spread_limit} {
            incr over
        }
    }
    foreach launch_clock $domains {
        foreach capture_clock $domains {
            if {$launch_clock ne $capture_clock} {
                set count [llength [lsearch -all -exact -index 3 \
                    [lsearch -all -inline -exact -index 5 $rows $capture_clock] $launch_clock]]
                say [format "%-10s to %-10s %6d pairs" $launch_clock $capture_clock $count]
            }
        }
    }
    say ""
    say [string trimright [format "%-5s %8s %-7s  %-33s  %s" "" "" "" "launch late, capture early" \
        "capture late, launch early"]]
    say [format "%-5s %8s %-7s  %8s %8s %6s %8s  %8s %8s %6s %8s  %-10s %-10s  %s" rank spread late launch capture \
        crpr spread capture launch crpr spread from to "launch clock pin / capture pins"]
    set rank 0
    foreach row $rows {
        lassign $row spread binding launch launch_clock endpoint capture_clock \
            launch_late capture_early launch_crpr late_launch launch_early capture_late capture_crpr late_capture
        incr rank
        say [format "%5d %8.1f %-7s  %8.1f %8.1f %6.1f %8.1f  %8.1f %8.1f %6.1f %8.1f  %-10s %-10s  %s / %s%s" $rank \
            $spread $binding $launch_late $capture_early $launch_crpr $late_launch $capture_late $launch_early \
            $capture_crpr $late_capture $launch_clock $capture_clock $launch $endpoint \
            [expr {$spread > $spread_limit ? "  over" : ""}]]
    }
    say ""
    say "A pair is a launch register and a capture register in different functional clocks that the timer links by a"
    say "setup path. The spread is the larger of two differences, each less the common path pessimism of its own"
    say "check: the launch late arrival less the capture early arrival (setup check), and the capture late arrival"
    say "less the launch early arrival (hold check). Late names the register whose late arrival gives the spread."
    say "The capture pins are those that the launch register reaches. A pair captured only on a scan input (SI) is"
    say "listed too, because the timer checks that input in functional mode."
    say "Pairs: [llength $rows], over $spread_limit ps: $over."
    foreach name $other_endpoints {
        say "Crossing endpoint that is no register or macro pin, left out: $name"
    }
    if {![llength $rows] && !$untimed} {
        fail "no crossing pairs found"
    }
    if {$over} {
        fail "$over crossing pairs over $spread_limit ps"
    }

    # cells
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            incr physical
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            incr physical
            continue
        }
        incr cells
        if {[regexp {_SL$} [$master getName]]} {
            incr slvt
        }
    }
    say ""
    say "Cells"
    say ""
    set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]
    say [format "Utilization  %.1f%% (%.1f um2 of standard cells and %.1f um2 of macros in %.1f um2 of core)" \
        $utilization $cell_area $macro_area $core_area]
    if {$cells} {
        set share [expr {100.0 * $slvt / $cells}]
        set result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
        say [format "SLVT         %.1f%% (%d of %d standard cells), limit %s%%  %s" $share $slvt $cells \
            $slvt_limit $result]
        if {$result eq "FAIL"} {
            fail [format "SLVT share %.1f%% over %s%%" $share $slvt_limit]
        }
    } else {
        fail "no standard cells"
    }
    say "Standard cells exclude macros, taps, end caps, fill and decap ($physical instances). Utilization counts"
    say "taps but not fill or decap. An SLVT cell is a master whose name ends in _SL."
} message]} {
    fail "could not complete: [string map {\n " "} $message]"
}
finish
