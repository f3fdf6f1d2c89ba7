# Late arrival at the input of every clock tree buffer that the project's tree, trim, balance and ECO stages name, the
# buffer's delay, and the worst wire delay of its output net, at one corner with the func constraints.
# Run as: ND_DB=6_final.odb ND_SPEF=6_final.spef ND_LIBS="LIBERTY..." ND_OUT=file openroad -exit -no_init tools/tree_net_delays.tcl
# Without ND_SPEF the parasitics come from a global route made in the session, as the clock report makes one.
# Comparing the output of a routed database with that of its global route finds the nets that routing made slower.
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {ND_DB ND_LIBS ND_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL  tree_net_delays: $name is not set"
        exit 1
    }
}
foreach library $::env(ND_LIBS) {
    if {![file isfile $library]} { puts "FAIL  tree_net_delays: no Liberty $library"; exit 1 }
    read_liberty $library
}
if {![file isfile $::env(ND_DB)]} { puts "FAIL  tree_net_delays: no database $::env(ND_DB)"; exit 1 }
read_db $::env(ND_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
if {[info exists ::env(ND_SPEF)] && $::env(ND_SPEF) ne ""} {
    read_spef $::env(ND_SPEF)
} else {
    source [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/setRC.tcl
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
foreach clock {clk_core clk_half clk_qtr} { set_propagated_clock [get_clocks $clock] }
set_clock_uncertainty 0 [all_clocks]
sta::worst_slack_cmd max
proc late {pinname} {
    set pin [sta::find_pin $pinname]
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set value [expr {[[$paths next] arrival] * 1e12}]
            if {$best eq "" || $value > $best} { set best $value }
        }
        $paths finish
    }
    return $best
}
set out [open $::env(ND_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(clock_(head|trunk|region|leaf|pad)|macro_clock_buffer|clk_.*_balance|skew_delay)} $name]} continue
    set in ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { set in $iterm } elseif {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$in eq "" || $output eq ""} continue
    set a_in [late "$name/[[$in getMTerm] getName]"]
    set a_out [late "$name/[[$output getMTerm] getName]"]
    set worst ""
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        incr loads
        set a [late "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$a ne "" && ($worst eq "" || $a > $worst)} { set worst $a }
    }
    if {$a_in eq "" || $a_out eq "" || $worst eq ""} continue
    puts $out [format "%-45s %-22s in %7.1f cell %6.1f wire %6.1f loads %3d" $name [[$inst getMaster] getName] $a_in \
        [expr {$a_out - $a_in}] [expr {$worst - $a_out}] $loads]
    incr count
}
close $out
if {!$count} {
    puts "FAIL  tree_net_delays: no clock tree buffer timed"
    exit 1
}
puts "tree_net_delays: $count buffers in $::env(ND_OUT)"
