foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
source $::env(HANDOFF_FACTS)
set channel [open $::env(HANDOFF_CONSTANT)]
while {[gets $channel line] >= 0} {
    dict set facts tied {*}$line
}
close $channel
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
# every arc of a mode counts from the one clock pin that the mode times
set reference [dict get {func clk_core shift scan_clk} $mode]

# The block's constraints without the driving cells, so that every arc starts at the pin and the integrator's own
# driver adds its delay into the pin capacitance.
set ::clock_tree_built [expr {$::env(HANDOFF_STAGE) eq "routed"}]
read_sdc $::env(HANDOFF_SDC)

# Table indices, transitions in ps and loads in fF. The clock and load indices are the kit's own table breakpoints.
# The inputs are specified for drivers from BUFx2_ASAP7_75t_L to BUFx8_ASAP7_75t_L and the outputs for 5 to 30 fF.
# The data index reaches 40 ps: BUFx2_ASAP7_75t_L at SS drives an input of 2.5 fF or more past 20 ps, the last point
# of an index that ended there, and ingress_valid of the layout of commit a839417's RTL takes 2.66 fF at SS (its first
# cell lies 11.4 um from the pin), so the integration trial found it beyond the abstract's max_transition.
set clock_transitions {5 10 20 40 80}
set data_transitions {4 10 20 40}
set loads {1.44 2.88 5.76 11.52 23.04 46.08}
set load_limit 30

# signal ports only; the supplies are in the LEF
proc signal_ports {} {
    set block [ord::get_db_block]
    set ports {}
    foreach port [get_ports *] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
        lappend ports $port
    }
    return $ports
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# The worst path end from or to a port for one data edge, or "" where none is constrained.
proc worst_end {port direction edge side} {
    set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    set worst ""
    foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Setup uncertainty of each clock in the constraints. The top level times the scan inputs in func against clk_core
# alone, so their setup arcs carry the excess of a divided capture clock's uncertainty over clk_core's.
set channel [open $::env(HANDOFF_SDC)]
set uncertainty {}
foreach {-> value clock} [regexp -all -inline {set_clock_uncertainty -setup (\S+) \[get_clocks (\w+)\]} [read $channel]] {
    dict set uncertainty $clock $value
}
close $channel
if {![dict exists $uncertainty $reference]} {
    error "no setup uncertainty of $reference in $::env(HANDOFF_SDC)"
}

set resets {rst_core_n rst_half_n rst_qtr_n}

# The arc of one port, edge and side at the present transitions and load, stored under the table point. A port with
# no constrained path gets no arc, and returns 0.
proc measure_arc {port direction edge side point} {
    global inputs outputs clocks resets uncertainty reference
    set name [get_full_name $port]
    set end [worst_end $port $direction $edge $side]
    if {$end eq ""} {
        return 0
    }
    set points [get_property $end points]
    # Point arrivals count from the launch edge, which is not at 0 where a clk_core launch meets a slower capture
    # clock, so every figure below is taken from the points.
    set arrival [get_property [lindex $points end] arrival]
    if {$direction eq "input"} {
        # pin to register, less the capture clock's insertion from the clk_core pin. A port timed against a reference
        # pin has that pin's clock path ahead of it in the points.
        set start ""
        foreach step $points {
            if {[get_full_name [get_property $step pin]] eq $name} {
                set start [get_property $step arrival]
            }
        }
        if {$start eq ""} {
            error "$name: the $side path does not pass the port"
        }
        set internal [expr {$arrival - $start}]
        set margin [ps [$end margin]]
        set insertion [ps [$end target_clk_delay]]
        set capture [get_full_name [$end target_clk]]
        if {$name in $resets} {
            # bounded by set_max_delay -ignore_clock_latency, so the arc carries no insertion
            if {$side eq "min"} {
                return 0
            }
            set value [expr {$internal + $margin}]
        } elseif {$side eq "max"} {
            set value [expr {$internal + $margin - $insertion}]
            if {[string match scan_in* $name]} {
                set value [expr {$value + [dict get $uncertainty $capture] - [dict get $uncertainty $reference]}]
            }
        } else {
            set value [expr {$insertion + $margin - $internal}]
        }
        dict set inputs $name [expr {$side eq "max" ? "setup" : "hold"}] $edge $point $value
        dict set clocks $name $capture
    } else {
        # launch register's insertion from the clk_core pin, clock to output, wire and output buffer
        set launch [get_full_name [get_property $end startpoint_clock]]
        if {$arrival < 0 || $arrival >= 2 * $::env(HANDOFF_PERIOD)} {
            error "$name: $side arrival $arrival ps is not counted from the launch edge at 0"
        }
        dict set outputs $name $side $edge $point $arrival
        dict set outputs $name slew $side $edge $point [get_property [sta::get_port_pin $port] slew_${side}_$edge]
        dict set clocks $name $launch
    }
    return 1
}

# clock insertion to the sinks, the divider's own two flops aside
proc insertion {} {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock_pins] {
        if {[string match u_clock_gen.u_hub.count* [get_full_name $pin]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early == 0 && $late == 0} continue
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    return [list $earliest $latest]
}

# The timer reduces each port net's parasitics once, with the load of that moment, and keeps the reduction through a
# later set_load, so the parasitics are read again at every load. A changed input transition does not reach the
# arrivals beyond the pin until every delay is invalidated.
set clock_port [get_ports $reference]
set data_ports {}
foreach port [signal_ports] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ne $reference} {
        lappend data_ports $port
    }
}
set inputs {}
set outputs {}
set clocks {}
set earliest {}
set latest {}
set timed {}
foreach load $loads load_index [lsearch -all $loads *] {
    set_load $load [all_outputs]
    read_spef $::env(HANDOFF_SPEF)
    foreach clock_transition $clock_transitions clock_index [lsearch -all $clock_transitions *] {
        set_input_transition $clock_transition $clock_port
        # the input tables once, at the first load; the outputs at the first data transition
        set data_points [expr {$load_index == 0 ? [llength $data_transitions] : 1}]
        for {set data_index 0} {$data_index < $data_points} {incr data_index} {
            set_input_transition [lindex $data_transitions $data_index] $data_ports
            sta::delays_invalid
            if {$load_index == 0 && $data_index == 0} {
                lassign [insertion] early late
                lappend earliest $early
                lappend latest $late
            }
            if {$load_index == 0 && $clock_index == 0 && $data_index == 0} {
                # every signal port once, to find the arcs
                foreach port [signal_ports] {
                    set direction [get_property $port direction]
                    set index [expr {$direction eq "input" ? $data_index : $load_index}]
                    foreach edge {rise fall} {
                        foreach side {max min} {
                            if {[measure_arc $port $direction $edge $side [list $clock_index $index]]} {
                                lappend timed [list $port $direction $edge $side]
                            }
                        }
                    }
                }
                continue
            }
            foreach arc $timed {
                lassign $arc port direction edge side
                if {$direction eq "input" && $load_index > 0} continue
                if {$direction eq "output" && $data_index > 0} continue
                set index [expr {$direction eq "input" ? $data_index : $load_index}]
                if {![measure_arc $port $direction $edge $side [list $clock_index $index]]} {
                    error "[get_full_name $port]: no $side $edge arc at clock transition $clock_transition ps,\
                        data transition [lindex $data_transitions $data_index] ps and load $load fF"
                }
            }
        }
    }
    puts "handoff: $mode arcs at $corner measured at $load fF"
}
report_worst_slack -max
report_worst_slack -min

# operating point of the corner's own cell library
set channel [open $::env(HANDOFF_REFERENCE_LIB)]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
regexp {nom_process\s*:\s*([0-9.]+)} $text -> process

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set buses {}
foreach port [signal_ports] {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    }
}

set period [format %.2f [expr {[[get_clocks $reference] period] * 1e12}]]
set pulse [dict get $facts pulse]
set minimum_pulse [format %.2f [expr {$period / 2.0 - ([dict get $pulse actual] - [dict get $pulse required])}]]
set minimum_period [format %.2f [expr {max([dict get $facts period minimum], $period - [dict get $facts internal_setup])}]]

# One table, a row for each clock transition and a column for each data transition or load, as Liberty lines.
# values holds the figures by table point, or is a plain list for a table over the clock transition alone.
proc table {name template values rows columns} {
    set text {}
    for {set row 0} {$row < $rows} {incr row} {
        if {$columns} {
            set figures {}
            for {set column 0} {$column < $columns} {incr column} {
                lappend figures [format %.2f [dict get $values [list $row $column]]]
            }
            lappend text "\"[join $figures {, }]\""
        } else {
            lappend text [format %.2f [lindex $values $row]]
        }
    }
    if {!$columns} {
        return [list "$name ($template) \{ values (\"[join $text {, }]\"); \}"]
    }
    set lines [list "$name ($template) \{"]
    foreach line $text position [lsearch -all $text *] {
        set lead [expr {$position == 0 ? "  values (" : "          "}]
        set tail [expr {$position == [llength $text] - 1 ? ");" : ", \\"}]
        lappend lines "$lead$line$tail"
    }
    lappend lines "\}"
    return $lines
}

proc pin_text {name direction side} {
    global inputs outputs facts minimum_pulse minimum_period earliest latest resets reference clock_transitions \
        data_transitions loads load_limit
    set rows [llength $clock_transitions]
    set lines {}
    lappend lines "pin (\"$name\") \{" "  direction : $direction;"
    if {$direction eq "input"} {
        lappend lines [format "  capacitance : %.4f;" [dict get $facts capacitance $name]]
    }
    if {$name in {clk_core scan_clk}} {
        lappend lines "  clock : true;"
    }
    if {$name eq $reference} {
        lappend lines "  max_transition : [lindex $clock_transitions end];" \
            "  min_pulse_width_high : $minimum_pulse;" "  min_pulse_width_low : $minimum_pulse;" \
            "  min_period : $minimum_period;"
        foreach type {min_clock_tree_path max_clock_tree_path} values [list $earliest $latest] {
            lappend lines "  timing () \{" "    timing_type : $type;" "    timing_sense : positive_unate;"
            foreach edge {rise fall} {
                foreach line [table cell_$edge clock_template $values $rows 0] {
                    lappend lines "    $line"
                }
            }
            lappend lines "  \}"
        }
    }
    if {[dict exists $inputs $name]} {
        lappend lines "  max_transition : [lindex $data_transitions end];"
        foreach check {setup hold} {
            if {![dict exists $inputs $name $check]} continue
            lappend lines "  timing () \{" "    related_pin : \"$reference\";" "    timing_type : ${check}_rising;"
            foreach edge {rise fall} {
                if {![dict exists $inputs $name $check $edge]} continue
                foreach line [table ${edge}_constraint check_template [dict get $inputs $name $check $edge] $rows \
                        [llength $data_transitions]] {
                    lappend lines "    $line"
                }
            }
            lappend lines "  \}"
        }
    }
    if {[dict exists $facts tied $name]} {
        lappend lines "  function : \"[dict get $facts tied $name]\";"
    }
    if {[dict exists $outputs $name]} {
        lappend lines "  max_capacitance : $load_limit;" "  timing () \{" "    related_pin : \"$reference\";" \
            "    timing_type : rising_edge;" "    timing_sense : non_unate;"
        foreach edge {rise fall} {
            foreach line [concat \
                    [table cell_$edge delay_template [dict get $outputs $name $side $edge] $rows [llength $loads]] \
                    [table ${edge}_transition delay_template [dict get $outputs $name slew $side $edge] $rows \
                        [llength $loads]]] {
                lappend lines "    $line"
            }
        }
        lappend lines "  \}"
    }
    lappend lines "\}"
    return $lines
}

proc write_library {file side} {
    global corner voltage temperature process area buses inputs outputs clocks mode reference clock_transitions \
        data_transitions loads
    set channel [open $file w]
    puts $channel "/* akialoa_tsu timing abstract, $mode mode, $corner, [expr {$side eq "max" ? "late (setup) delays" : "early (hold) delays"}]."
    puts $channel "   Written by flow/handoff/abstract.tcl from the routed database and its extracted parasitics. Read it with"
    puts $channel "   read_liberty -$side, beside akialoa_tsu_${mode}_${corner}_[expr {$side eq "max" ? "min" : "max"}].lib for the other side."
    puts $channel ""
    if {$mode eq "shift"} {
        write_shift_header $channel
    } else {
        write_func_header $channel
    }
    puts $channel "library (akialoa_tsu_${mode}_${corner}_$side) \{"
    foreach line {
        "delay_model : table_lookup;"
        "time_unit : \"1ps\";"
        "voltage_unit : \"1V\";"
        "current_unit : \"1mA\";"
        "pulling_resistance_unit : \"1kohm\";"
        "leakage_power_unit : \"1pW\";"
        "capacitive_load_unit (1, ff);"
        "input_threshold_pct_rise : 50;"
        "input_threshold_pct_fall : 50;"
        "output_threshold_pct_rise : 50;"
        "output_threshold_pct_fall : 50;"
        "slew_lower_threshold_pct_rise : 10;"
        "slew_lower_threshold_pct_fall : 10;"
        "slew_upper_threshold_pct_rise : 90;"
        "slew_upper_threshold_pct_fall : 90;"
        "slew_derate_from_library : 1.0;"
    } {
        puts $channel "  $line"
    }
    puts $channel "  nom_process : $process;"
    puts $channel "  nom_temperature : $temperature;"
    puts $channel "  nom_voltage : $voltage;"
    foreach {template variables indices} [list \
            check_template {related_pin_transition constrained_pin_transition} [list $clock_transitions $data_transitions] \
            delay_template {input_net_transition total_output_net_capacitance} [list $clock_transitions $loads] \
            clock_template {input_net_transition} [list $clock_transitions]] {
        puts $channel "  lu_table_template ($template) \{"
        foreach variable $variables number {1 2} {
            if {$variable ne ""} {
                puts $channel "    variable_$number : $variable;"
            }
        }
        foreach index $indices number {1 2} {
            if {$index ne ""} {
                puts $channel "    index_$number (\"[join $index {, }]\");"
            }
        }
        puts $channel "  \}"
    }
    dict for {bus bits} $buses {
        set high [tcl::mathfunc::max {*}$bits]
        puts $channel "  type (\"$bus\") \{ base_type : array; data_type : bit; bit_width : [expr {$high + 1}];\
            bit_from : $high; bit_to : 0; downto : true; \}"
    }
    puts $channel "  cell (\"akialoa_tsu\") \{"
    puts $channel [format "    area : %.4f;" $area]
    puts $channel "    is_macro_cell : true;"
    puts $channel "    dont_touch : true;"
    puts $channel "    dont_use : true;"
    puts $channel "    interface_timing : true;"
    set done {}
    foreach port [signal_ports] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
            if {$bus in $done} continue
            lappend done $bus
            set domain {}
            foreach bit [dict get $buses $bus] {
                if {[dict exists $clocks "$bus\[$bit\]"]} {
                    lappend domain [dict get $clocks "$bus\[$bit\]"]
                }
            }
            set domain [lsort -unique $domain]
            if {![llength $domain]} {
                set domain none
            }
            puts $channel "    /* $bus: [edge_note $domain] */"
            puts $channel "    bus (\"$bus\") \{"
            puts $channel "      bus_type : \"$bus\";"
            puts $channel "      direction : $direction;"
            foreach bit [lsort -integer [dict get $buses $bus]] {
                foreach line [pin_text "$bus\[$bit\]" $direction $side] {
                    puts $channel "      $line"
                }
            }
            puts $channel "    \}"
        } else {
            set domain [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "none"}]
            puts $channel "    /* $name: [edge_note $domain] */"
            foreach line [pin_text $name $direction $side] {
                puts $channel "    $line"
            }
        }
    }
    puts $channel "  \}"
    puts $channel "\}"
    close $channel
}

proc write_func_header {channel} {
    global minimum_period
    set grade $::env(HANDOFF_PERIOD)
    puts $channel "   Speed grade [format %.1f [expr {1000.0 / $grade}]] GHz: clk_core at [format %g $grade] ps, clk_half at\
        [format %g [expr {2 * $grade}]] ps and clk_qtr at [format %g [expr {4 * $grade}]] ps. Take the constraints,"
    puts $channel "   port figures and power of this grade from the same hand-off folder. min_period ($minimum_period ps) is the"
    puts $channel "   grade's period less the worst setup slack between the block's registers at this corner, or the cells' own"
    puts $channel "   minimum period where that is larger, so it lies above the grade's period where the block misses setup."
    puts $channel ""
    puts $channel "   Every arc counts from a rising edge of clk_core at the pin. clk_qtr rises on the clk_core edge k + 1 + 4n,"
    puts $channel "   where k is the first edge that samples div_sync low after a pulse, and clk_half on k + 1 + 2n. The"
    puts $channel "   ingress and egress arcs hold only at the clk_qtr edges, and the top level must time them as multicycle"
    puts $channel "   paths of four clk_core periods (setup) and three (hold). div_sync and the scan ports in func count from"
    puts $channel "   every clk_core edge. The reset arcs carry the delay to the first synchronizer stage only and serve a"
    puts $channel "   set_max_delay -ignore_clock_latency bound. The scan_in setup arcs include the setup uncertainty of a"
    puts $channel "   divided capture clock in excess of clk_core's."
    puts $channel ""
    puts $channel "   The arcs include the divided clocks' insertion from the clk_core pin, the 5% cell and net derates and the"
    puts $channel "   10% macro derates of the block's sign-off, so no derate is applied to them again. Each arc is a table over"
    puts $channel "   the transition at clk_core and the transition at the data pin (setup and hold) or the load on the output"
    puts $channel "   (clock to output), measured on the routed block at every point. The driver's own delay is left to the"
    puts $channel "   top level. */"
    puts $channel ""
}

proc write_shift_header {channel} {
    puts $channel "   Every arc counts from a rising edge of scan_clk at the pin, with scan_mode held high, which selects scan_clk"
    puts $channel "   at every clock root and holds the divider, and with clk_core held low. The scan ports, and the data ports"
    puts $channel "   that the tester drives and samples in shift, count from every scan_clk edge. The reset arcs carry the delay"
    puts $channel "   to the first synchronizer stage only and serve a set_max_delay -ignore_clock_latency bound."
    puts $channel ""
    puts $channel "   The arcs include the insertion of scan_clk from its pin, the 5% cell and net derates and the 10% macro"
    puts $channel "   derates of the block's sign-off, so no derate is applied to them again. Each arc is a table over the"
    puts $channel "   transition at scan_clk and the transition at the data pin (setup and hold) or the load on the output"
    puts $channel "   (clock to output), measured on the routed block at every point. The driver's own delay is left to the"
    puts $channel "   top level. */"
    puts $channel ""
}

proc edge_note {domain} {
    global mode
    switch -- $domain {
        clk_qtr { return "registered on clk_qtr, arcs at the clk_core edges k + 1 + 4n" }
        clk_half { return "registered on clk_half, arcs at the clk_core edges k + 1 + 2n" }
        clk_core { return "registered on clk_core, arcs at every clk_core edge" }
        tied { return "tied in the layout, no arc" }
        reset { return "asynchronous, delay to the first synchronizer stage for a max-delay bound" }
        scan { return "scan data in func, timed at one clk_core period from every clk_core edge" }
        clock { return "clock, from which clk_half and clk_qtr are divided on the block" }
        shift { return "registered on scan_clk in shift, arcs at every scan_clk edge" }
        scan_clock { return "scan clock, selected at every clock root while scan_mode is high" }
        none { return "no arc in $mode" }
        default {
            if {$mode eq "shift"} {
                return "registered on scan_clk in shift where not tied in the layout, arcs at every scan_clk edge"
            }
            return "registered on [join $domain {, }], arcs at the clk_core edges of the slowest"
        }
    }
}

# The top level times ingress and egress in func over four clk_core periods, which holds only for clk_qtr registers.
foreach name [dict keys $clocks] {
    if {$mode eq "func" && ([string match ingress_* $name] || [string match egress_* $name]) &&
            [dict get $clocks $name] ne "clk_qtr"} {
        error "$name is registered on [dict get $clocks $name], not on clk_qtr"
    }
}

# A reset pin is captured in its own domain, but its arc serves only the delay bound, and the scan ports in func are
# timed at one clk_core period whichever domain their chain starts or ends in.
dict set clocks $reference [expr {$mode eq "shift" ? "scan_clock" : "clock"}]
if {[dict exists $facts tied]} {
    foreach name [dict keys [dict get $facts tied]] {
        dict set clocks $name tied
    }
}
foreach name [dict keys $clocks] {
    if {$name in $resets} {
        dict set clocks $name reset
    } elseif {$mode eq "shift" && [dict get $clocks $name] eq $reference} {
        dict set clocks $name shift
    } elseif {$mode eq "func" && [string match scan_* $name]} {
        dict set clocks $name scan
    }
}

write_library $::env(HANDOFF_LIBERTY_MAX) max
write_library $::env(HANDOFF_LIBERTY_MIN) min
puts "handoff: $mode abstract at $corner, [dict size $inputs] inputs and [dict size $outputs] outputs with arcs,\
    clock insertion [format %.1f [lindex $earliest 0]] to [format %.1f [lindex $latest 0]] ps at\
    [lindex $clock_transitions 0] ps and [format %.1f [lindex $earliest end]] to [format %.1f [lindex $latest end]] ps at\
    [lindex $clock_transitions end] ps"
