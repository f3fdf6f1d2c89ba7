# Breaks each functional clock's insertion delay into the levels of its tree at one corner: the clock pin and trunk up
# to the hub, the hub (its muxes, and the divider for the divided clocks), the balance buffers at each root, then each
# level of the tree that clock tree synthesis built, down to the register and macro clock pins. Cell and wire delay of
# every stage are the timer's late arrivals, with the constraints' derates.
# Run as: LEVELS_DB=6_final.odb LEVELS_SPEF=6_final.spef LEVELS_LIBS="LIBERTY..." openroad -exit -no_init tools/clock_levels.tcl
# Without LEVELS_SPEF, parasitics come from global routing when the database has routing guides, else from placement.

proc setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}
set root [file dirname [file dirname [file normalize [info script]]]]
set database [setting LEVELS_DB ""]
set constraints [setting LEVELS_SDC $root/constraints/func.sdc]
set spef [setting LEVELS_SPEF ""]
set parasitics_from [setting LEVELS_PARASITICS placement]
set domains [setting LEVELS_DOMAINS "clk_core clk_half clk_qtr"]
set output [setting LEVELS_REPORT ""]
set lines {}
proc say {text} { lappend ::lines $text }
proc finish {status} {
    set text [join $::lines "\n"]
    puts $text
    if {$::output ne ""} {
        file mkdir [file dirname $::output]
        set channel [open $::output w]
        puts $channel $text
        close $channel
    }
    exit $status
}
set libraries {}
foreach pattern [setting LEVELS_LIBS ""] {
    set matches [glob -nocomplain $pattern]
    if {![llength $matches]} { say "FAIL  Liberty $pattern matches no file"; finish 1 }
    lappend libraries {*}$matches
}
if {![llength $libraries] || ![file isfile $database] || ![file isfile $constraints]} {
    say "FAIL  inputs: LEVELS_LIBS, LEVELS_DB and the constraints must name files"
    finish 1
}

if {[catch {
    foreach library $libraries { read_liberty $library }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $constraints
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF $spef"
    } else {
        source [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
        set clock_layer [setting LEVELS_CLOCK_LAYER ""]
        if {$clock_layer ne ""} { set_wire_rc -clock -layer $clock_layer }
        if {$parasitics_from eq "global_routing"} {
            set_global_routing_layer_adjustment M2-M7 0.25
            set_routing_layers -signal M2-M7 -clock M4-M7
            global_route -allow_congestion
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
        set parasitics "estimated from $parasitics_from"
    }
    foreach clock $domains { set_propagated_clock [get_clocks $clock] }
    set_clock_uncertainty 0 [all_clocks]
    sta::find_requireds
    set block [ord::get_db_block]

    proc late {pin clock} {
        set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        set arrival ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\d+ \S+ \^max (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
                set value [expr {[$path arrival] * 1e12 - $edge}]
                if {$arrival eq "" || $value > $arrival} { set arrival $value }
            }
        }
        $paths finish
        return $arrival
    }
    # the chain of pins from the clock port to a sink: for each stage the driver's input pin with the clock's latest
    # arrival, then its output pin
    proc chain {sink clock} {
        set stages {}
        set pin $sink
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} break
            set driver ""
            foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] { set driver $candidate }
            if {$driver eq ""} {
                set port [get_ports -quiet -of_objects $net]
                set stages [linsert $stages 0 [list [get_full_name $port] port "" "" 0.0 [late $pin $clock]]]
                break
            }
            set inst [$driver instance]
            # a divider's clock pin carries the master clock
            set best ""
            foreach source [list $clock clk_core] {
                foreach input [get_pins -of_objects $inst -filter "direction==input"] {
                    set time [late $input $source]
                    if {$time ne "" && ($best eq "" || $time > $best_time)} { set best $input; set best_time $time }
                }
                if {$best ne ""} break
            }
            set stages [linsert $stages 0 [list [get_full_name $inst] [get_property $inst ref_name] \
                [expr {$best eq "" ? "" : [get_full_name $best]}] [expr {$best eq "" ? "" : $best_time}] \
                [late $driver $clock] [late $pin $clock]]]
            if {$best eq ""} break
            if {$source ne $clock} { set clock $source }
            set pin $best
        }
        return $stages
    }
    # The level of a stage, from its cell's name.
    proc level {name master position count} {
        if {$master eq "port"} { return "pin" }
        if {[string match "u_clock_gen.u_hub.*" $name]} { return "hub" }
        if {[string match "*balance*" $name] || [string match "*shift_delay*" $name]} { return "balance" }
        if {[string match "macro_clock_buffer*" $name]} { return "macro" }
        if {[string match "*clk_core_port*" $name] || [string match "*clk_core_pin*" $name]} { return "pin" }
        if {$position == $count - 1} { return "leaf" }
        return "tree"
    }

    say "Clock levels at one corner"
    say ""
    say "Database     $database"
    say "Constraints  $constraints"
    say "Parasitics   $parasitics"
    say ""
    say "Times in ps, late arrivals from the clk_core edge with the constraints' derates. For each stage: the"
    say "driver's cell, the arrival at its input, the cell delay, and the wire delay from its output to the next stage."
    foreach clock $domains {
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[string match "u_clock_gen.u_hub.*" [get_full_name $pin]]} continue
            set time [late $pin $clock]
            if {$time ne ""} { lappend sinks [list $pin $time] }
        }
        set sinks [lsort -real -index 1 $sinks]
        set count [llength $sinks]
        if {!$count} { say "FAIL  $clock has no sinks"; continue }
        set mean [expr {[::tcl::mathop::+ {*}[lmap s $sinks {lindex $s 1}]] / $count}]
        say ""
        say [format "%s: %d sinks, earliest %.1f, mean %.1f, latest %.1f" $clock $count [lindex $sinks 0 1] $mean \
            [lindex $sinks end 1]]
        # depth histogram and per-level sums over every sink
        set depths [dict create]
        set level_sum [dict create]
        foreach entry $sinks {
            set stages [chain [lindex $entry 0] $clock]
            dict incr depths [llength $stages]
            set position 0
            foreach stage $stages {
                lassign $stage name master input at_input at_output at_next
                set lvl [level $name $master $position [llength $stages]]
                set delay [expr {$at_next - ($at_input eq "" ? 0 : $at_input)}]
                dict set level_sum $lvl [expr {([dict exists $level_sum $lvl] ? [dict get $level_sum $lvl] : 0) + $delay}]
                incr position
            }
        }
        set text {}
        foreach depth [lsort -integer [dict keys $depths]] { lappend text "$depth stages: [dict get $depths $depth]" }
        say "  chain lengths from the pin: [join $text {, }]"
        set text {}
        foreach lvl {pin hub balance tree leaf macro} {
            if {[dict exists $level_sum $lvl]} { lappend text [format "%s %.1f" $lvl [expr {[dict get $level_sum $lvl] / $count}]] }
        }
        say "  mean delay per level over all sinks (cell and wire): [join $text {, }]"
        foreach {label index} [list latest end median [expr {$count / 2}] earliest 0] {
            lassign [lindex $sinks $index] pin time
            say [format "  %s sink %s at %.1f" $label [get_full_name $pin] $time]
            set stages [chain $pin $clock]
            set position 0
            foreach stage $stages {
                lassign $stage name master input at_input at_output at_next
                set cell [expr {$at_input eq "" ? 0 : $at_output - $at_input}]
                say [format "    %-8s %-26s %-48s in %6.1f  cell %5.1f  wire %5.1f" \
                    [level $name $master $position [llength $stages]] $master $name \
                    [expr {$at_input eq "" ? 0 : $at_input}] $cell [expr {$at_next - $at_output}]]
                incr position
            }
        }
    }
} message]} {
    say "FAIL  $message"
    finish 1
}
finish 0
