# Holds a database to the spare cell plan of the specification (Spare cells): the mix of every group, the total, the
# reach from every register to the nearest spare of each type, how unused spares are tied, connected and placed, and
# how a metal-only change has connected the spares it uses.
# Run as: SPARE_DB=build/.../6_final.odb SPARE_REPORT=build/spare_report.txt openroad -exit -no_init tools/spare_report.tcl
# SPARE_TAKEN="spare_30_invx2_0 spare_30_bufx4_0 ..." also counts the named spares as used in the reach over the unused
# spares, which gives the reach that a change taking them would leave.

set failures 0
proc expect {name ok detail} {
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

foreach variable {SPARE_DB SPARE_REPORT} {
    if {![info exists ::env($variable)]} {
        puts "FAIL  inputs           $variable is not set"
        exit 1
    }
}
if {![file exists $::env(SPARE_DB)]} {
    puts "FAIL  inputs           no database $::env(SPARE_DB)"
    exit 1
}

# the plan
set reach 30.0
set share_low 1.0
set share_high 2.5
set planned_mix [dict create INVx2 4 NAND2x1 2 NOR2x1 2 NAND3x1 1 AOI22x1 1 OAI22x1 2 AO22x1 1 XOR2x1 1 BUFx2 3 \
    BUFx4 1 TIELOx1 1 TIEHIx1 1]
set registers_per_domain 2
set hub u_clock_gen.u_hub
set roots [dict create $hub.u_mux_core.u_mux core $hub.u_mux_half.u_mux half $hub.u_mux_qtr.u_mux qtr]
set functions [dict create INVx2 {!$A} BUFx2 {$A} BUFx4 {$A} XOR2x1 {$A != $B} NAND2x1 {!($A && $B)} \
    NOR2x1 {!($A || $B)} NAND3x1 {!($A && $B && $C)} AOI22x1 {!(($A1 && $A2) || ($B1 && $B2))} \
    OAI22x1 {!(($A1 || $A2) && ($B1 || $B2))} AO22x1 {($A1 && $A2) || ($B1 && $B2)}]

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the hub clock behind a clock pin, through buffers and inverters; a clock gate on the way makes it gated
proc clock_of {iterm} {
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[dict exists $::roots [$inst getName]]} {
            return [list [dict get $::roots [$inst getName]] $gated]
        }
        set master [[$inst getMaster] getName]
        if {[string match "ICG*" $master]} {
            set gated 1
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set net [$input getNet]
    }
    return [list none $gated]
}

# The pins a net reaches, through the design's buffers (the hold repair puts them on scan links), as MASTER/PIN or
# port:NAME.
proc reached_pins {net {depth 0}} {
    set pins [lmap bterm [$net getBTerms] {string cat "port:" [$bterm getName]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|HB)} $master] && ![string match "spare_*" [$inst getName]] && $depth < 16 \
            && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pins {*}[reached_pins [$output getNet] [expr {$depth + 1}]]
        } else {
            lappend pins $master/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# a spare input pin: 0 or 1 on its group's ties, open, foreign (another group's tie or a supply) or net:NAME
proc pin_state {iterm prefix} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    set name [$net getName]
    if {$name eq "${prefix}_tielo_net"} {
        return 0
    }
    if {$name eq "${prefix}_tiehi_net"} {
        return 1
    }
    if {[$net getSigType] in {POWER GROUND} || [regexp {^spare_\d+_tie(lo|hi)_net$} $name]} {
        return foreign
    }
    return net:$name
}

# a cell function with its tied pins at their constants and the design nets at the bits of one assignment
proc evaluate {function pins nets bits} {
    dict for {pin state} $pins {
        set index [lsearch -exact $nets $state]
        set $pin [expr {$index < 0 ? $state : ($bits >> $index) & 1}]
    }
    expr $function
}

# spares by group and type, and the design's registers
set groups [dict create]
set spares [dict create]
set registers {}
set placed_cells 0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} continue
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr placed_cells
    }
    if {[regexp {^spare_(\d+)_} $name -> group]} {
        if {[$master isSequential]} {
            lassign [clock_of [$inst findITerm CLK]] clock gated
            set type register_$clock
            dict set register_gated $name $gated
        } else {
            set type [regsub {_ASAP7_75t_.*$} [$master getName] ""]
        }
        dict lappend groups $group $type
        dict lappend spares $type $inst
        incr spare_count
    } elseif {[$master isSequential] && ![string match "ICG*" [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers [list $inst [lindex [clock_of [$inst findITerm CLK]] 0]]
    }
}
expect inputs [expr {[llength $registers] > 0}] "[llength $registers] registers, [dict size $groups] spare groups"

# spares taken for the reach alone
set taken [dict create]
if {[info exists ::env(SPARE_TAKEN)]} {
    set spare_types [dict create]
    dict for {type members} $spares {
        foreach inst $members {
            dict set spare_types [$inst getName] $type
        }
    }
    set names [regexp -all -inline {[^\s,]+} $::env(SPARE_TAKEN)]
    set unknown [lmap name $names {expr {[dict exists $spare_types $name] ? [continue] : $name}}]
    if {![llength $names] || [llength $unknown]} {
        puts "FAIL  taken            SPARE_TAKEN names [llength $names] cells, [llength $unknown] of them no spare of\
            the database [lrange $unknown 0 4]"
        exit 1
    }
    foreach name $names {
        dict set taken $name [dict get $spare_types $name]
    }
}

# mix of each group: the planned gates, buffers and ties, and two registers of each domain it holds
set wrong_groups {}
foreach group [lsort [dict keys $groups]] {
    set counts [dict create]
    foreach type [dict get $groups $group] {
        dict incr counts $type
    }
    set gates [dict filter $counts script {type count} {expr {![string match "register_*" $type]}}]
    set group_registers [dict filter $counts script {type count} {string match "register_*" $type}]
    set registers_ok [expr {![dict exists $group_registers register_none]}]
    dict for {type count} $group_registers {
        if {$count != $registers_per_domain} {
            set registers_ok 0
        }
    }
    if {[lsort -stride 2 $gates] ne [lsort -stride 2 $planned_mix] || !$registers_ok} {
        lappend wrong_groups "spare_$group ($counts)"
    }
}
expect group_mix [expr {[dict size $groups] > 0 && ![llength $wrong_groups]}] \
    "[expr {[dict size $groups] - [llength $wrong_groups]}] of [dict size $groups] groups hold the planned mix\
    [lrange $wrong_groups 0 2]"
set share [expr {$placed_cells ? 100.0 * $spare_count / $placed_cells : 0}]
expect count [expr {$share >= $share_low && $share <= $share_high}] \
    [format "%d spare cells, %.2f%% of %d placed cells (plan %g to %g%%)" $spare_count $share $placed_cells \
        $share_low $share_high]

# Used and unused spares. A gate or buffer is in use when an input has left its group's ties or its output has a
# load, a register when its D has left the ties or its QN has a load besides its scan link, and a tie when a cell of
# another group or of the design hangs on it. Registers always keep their clock and scan pins, used or not.
set loose {}
set used_loose {}
set untouched_missing {}
set untouched_left {}
set loose_placement {}
set wrong_master {}
set used [dict create]
set gated_spares 0
set named_masters {core SDFHx1 half SDFHx1 qtr SDFHx1 tielo TIELOx1 tiehi TIEHIx1}
dict for {type members} $spares {
    foreach inst $members {
        set name [$inst getName]
        regexp {^(spare_\d+)_([a-z0-9]+)} $name -> prefix kind
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend loose_placement $name
        }
        if {[dict exists $named_masters $kind]} {
            set planned_master [dict get $named_masters $kind]
        } else {
            set planned_master [lsearch -inline -nocase -exact [dict keys $planned_mix] $kind]
        }
        if {$master ne "${planned_master}_ASAP7_75t_L"} {
            lappend wrong_master "$name ($master)"
        }
        set problems {}

        if {[string match "register_*" $type]} {
            set d [pin_state [$inst findITerm D] $prefix]
            set qn [[$inst findITerm QN] getNet]
            set ends [expr {$qn eq "NULL" ? {} : [reached_pins $qn]}]
            set scan_ends [lsearch -all -inline -regexp $ends {^(SDFH\w*/SI|port:scan_out)}]
            set loads [expr {[llength $ends] - [llength $scan_ends]}]
            set in_use [expr {[string match "net:*" $d] || $d eq "foreign" || $loads > 0}]
            set se [[$inst findITerm SE] getNet]
            if {![regexp {^spare_\d+_([a-z]+)_reg_\d+$} $name -> named] || $type ne "register_$named"} {
                lappend problems clock
            } elseif {[[$inst findITerm SI] getNet] eq "NULL" || $se eq "NULL" \
                || ![string match "scan_enable*" [$se getName]] || ![llength $scan_ends]} {
                lappend problems scan
            } elseif {!$in_use && $d ne "1"} {
                lappend problems D
            } elseif {$in_use && ![string match "net:*" $d]} {
                lappend problems [dict get {0 "D on a tie" 1 "D on a tie" open "D open" foreign "D on a foreign net"} \
                    $d]
            } elseif {$in_use && !$loads} {
                lappend problems "no load"
            }
            if {[dict get $register_gated $name]} {
                incr gated_spares
            }
        } elseif {$type in {TIELOx1 TIEHIx1}} {
            set output [$inst findITerm [expr {$type eq "TIELOx1" ? "L" : "H"}]]
            set net [$output getNet]
            set loads 0
            if {$net eq "NULL" || [$net getName] ne "${prefix}_[string tolower [string range $type 0 4]]_net"} {
                lappend problems "[[$output getMTerm] getName] off its tie net"
            } else {
                set loads [llength [$net getBTerms]]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && ![string match "${prefix}_*" [[$iterm getInst] getName]]} {
                        incr loads
                    }
                }
            }
            set in_use [expr {$loads > 0}]
        } else {
            set pins [dict create]
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    dict set pins [[$iterm getMTerm] getName] [pin_state $iterm $prefix]
                } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set loads [llength [[$iterm getNet] getBTerms]]
                    foreach load [[$iterm getNet] getITerms] {
                        incr loads [$load isInputSignal]
                    }
                }
            }
            set states [dict values $pins]
            set in_use [expr {$loads > 0 || "foreign" in $states || [lsearch -glob $states "net:*"] >= 0}]
            if {!$in_use} {
                dict for {pin state} $pins {
                    if {$state ne "0"} {
                        lappend problems $pin
                        break
                    }
                }
            } elseif {"open" in $states || "foreign" in $states} {
                lappend problems "[dict keys [dict filter $pins value open foreign]] open or on a foreign net"
            } elseif {!$loads} {
                lappend problems "no load"
            } elseif {![dict exists $functions $type]} {
                lappend problems "no function for $type"
            } else {
                # every design net on the inputs must be able to switch the output, which a wrong tie prevents
                set nets [lsort -unique [lsearch -all -inline -glob $states "net:*"]]
                set function [dict get $functions $type]
                set masked {}
                for {set index 0} {$index < [llength $nets]} {incr index} {
                    set switches 0
                    for {set bits 0} {$bits < (1 << [llength $nets]) && !$switches} {incr bits} {
                        set flipped [expr {$bits ^ (1 << $index)}]
                        if {[evaluate $function $pins $nets $bits] != [evaluate $function $pins $nets $flipped]} {
                            set switches 1
                        }
                    }
                    if {!$switches} {
                        set net [lindex $nets $index]
                        lappend masked {*}[dict keys [dict filter $pins script {pin state} {expr {$state eq $net}}]]
                    }
                }
                if {![llength $nets]} {
                    lappend problems "constant"
                } elseif {[llength $masked]} {
                    lappend problems "[lsort $masked] masked by the ties"
                }
            }
        }

        if {$in_use} {
            set connections [list $prefix $master]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                lappend connections [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
            }
            dict set used $name $connections
            if {[$inst isDoNotTouch]} {
                lappend untouched_left $name
            }
            if {[llength $problems]} {
                lappend used_loose "$name ([join $problems {, }])"
            }
        } else {
            if {![string match "register_*" $type] && ![$inst isDoNotTouch]} {
                lappend untouched_missing $name
            }
            if {[llength $problems]} {
                lappend loose "$name ([join $problems {, }])"
            }
        }
    }
}
expect master [expr {![llength $wrong_master]}] \
    "[llength $wrong_master] spares not of the master their name gives [lrange $wrong_master 0 4]"
expect connections [expr {![llength $loose]}] \
    "[llength $loose] unused spares with a pin off the plan [lrange $loose 0 4]"
expect dont_touch [expr {![llength $untouched_missing]}] \
    "[llength $untouched_missing] unused spare gates without dont_touch [lrange $untouched_missing 0 4]"
expect fixed [expr {![llength $loose_placement]}] \
    "[llength $loose_placement] spares not fixed in place [lrange $loose_placement 0 4]"
expect used_connections [expr {![llength $used_loose]}] \
    "[llength $used_loose] of [dict size $used] used spares connected off the plan [lrange $used_loose 0 4]"
expect used_dont_touch [expr {![llength $untouched_left]}] \
    "[llength $untouched_left] used spares still dont_touch [lrange $untouched_left 0 4]"
puts "      gated            $gated_spares spare registers behind a clock gate, on the net of their nearest register"

# used and remaining cells of every group
set summary [dict create]
foreach group [lsort [dict keys $groups]] {
    set used_types [dict create]
    set left_types [dict create]
    dict for {type members} $spares {
        foreach inst $members {
            if {![string match "spare_${group}_*" [$inst getName]]} continue
            if {[dict exists $used [$inst getName]]} {
                dict incr used_types $type
            } else {
                dict incr left_types $type
            }
        }
    }
    dict set summary spare_$group [list [lsort -stride 2 $used_types] [lsort -stride 2 $left_types]]
}
puts "      used             [dict size $used] spares in use"
foreach name [lsort [dict keys $used]] {
    puts "      used             $name [join [dict get $used $name]]"
}
dict for {group counts} $summary {
    lassign $counts used_types left_types
    if {[dict size $used_types]} {
        puts "      used             $group used $used_types, remaining $left_types"
    }
}
if {[dict size $taken]} {
    set taken_groups [dict create]
    dict for {name type} $taken {
        regexp {^(spare_\d+)_} $name -> prefix
        dict lappend taken_groups $prefix $type
    }
    set already [llength [lmap name [dict keys $taken] {expr {[dict exists $used $name] ? $name : [continue]}}]]
    puts "      taken            [dict size $taken] spares taken for the remaining reach, $already of them in use"
    foreach prefix [lsort [dict keys $taken_groups]] {
        set counts [dict create]
        foreach type [dict get $taken_groups $prefix] {
            dict incr counts $type
        }
        puts "      taken            $prefix [lsort -stride 2 $counts]"
    }
}

# Reach: every register to the nearest spare of each type, in x plus y between cell centres, over all spares (the
# plan's check) and over the unused ones that SPARE_TAKEN does not name (a figure). Spare registers count for the
# registers of their own clock domain only; every other type for every register. A tie in use or taken still counts as
# remaining, since it can take more loads. Groups in reach are those with a cell within the reach.
set types [lsort [concat [dict keys $planned_mix] register_core register_half register_qtr]]
set positions [dict create]
set left_positions [dict create]
foreach type $types {
    set members [expr {[dict exists $spares $type] ? [dict get $spares $type] : {}}]
    dict set positions $type [lmap inst $members {center $inst}]
    dict set left_positions $type [lmap inst $members {
        set name [$inst getName]
        set gone [expr {[dict exists $used $name] || [dict exists $taken $name]}]
        expr {$gone && $type ni {TIELOx1 TIEHIx1} ? [continue] : [center $inst]}
    }]
}
set group_positions [dict create]
dict for {type members} $spares {
    foreach inst $members {
        regexp {^spare_(\d+)_} [$inst getName] -> group
        dict lappend group_positions $group [center $inst]
    }
}
proc nearest {positions x y} {
    set best 1e9
    foreach position $positions {
        set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

set report [open $::env(SPARE_REPORT) w]
puts $report "# spares in use: name, group, master, then every signal pin with its net"
foreach name [lsort [dict keys $used]] {
    puts $report "$name [join [dict get $used $name]]"
}
if {[dict size $taken]} {
    puts $report "# spares taken for the remaining reach: [lsort [dict keys $taken]]"
}
puts $report "# spares of every group: group, then the used and the remaining cells by type"
dict for {group counts} $summary {
    lassign $counts used_types left_types
    puts $report "$group used [expr {[dict size $used_types] ? $used_types : "none"}] remaining $left_types"
}
puts $report "# Registers: name, domain, x, y, groups in reach, then the distance in um to the nearest spare of each\
    type. Where the nearest unused spare is farther than the nearest spare, its distance follows after a slash. A dash\
    stands for the spare registers of another domain."
puts $report "# register domain x y groups_in_reach $types"
set worst [dict create]
set over [dict create]
set left_worst [dict create]
set left_over [dict create]
foreach type $types {
    dict set worst $type [list 0 ""]
    dict set over $type 0
    dict set left_worst $type [list 0 ""]
    dict set left_over $type 0
}
set fewest_groups ""
set stranded 0
foreach entry $registers {
    lassign $entry inst domain
    lassign [center $inst] x y
    set in_reach 0
    dict for {group members} $group_positions {
        foreach position $members {
            if {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y) <= $reach} {
                incr in_reach
                break
            }
        }
    }
    if {$fewest_groups eq "" || $in_reach < [lindex $fewest_groups 0]} {
        set fewest_groups [list $in_reach [$inst getName]]
    }
    set line [format "%s %s %.2f %.2f %d" [$inst getName] $domain $x $y $in_reach]
    set short 0
    foreach type $types {
        if {[string match "register_*" $type] && $type ne "register_$domain"} {
            append line " -"
            continue
        }
        set best [nearest [dict get $positions $type] $x $y]
        set left_best [nearest [dict get $left_positions $type] $x $y]
        append line [format " %.1f" $best]
        if {$left_best > $best} {
            append line [format "/%.1f" $left_best]
        }
        if {$best > [lindex [dict get $worst $type] 0]} {
            dict set worst $type [list $best [$inst getName]]
        }
        if {$best > $reach} {
            dict incr over $type
        }
        if {$left_best > [lindex [dict get $left_worst $type] 0]} {
            dict set left_worst $type [list $left_best [$inst getName]]
        }
        if {$left_best > $reach} {
            dict incr left_over $type
            set short 1
        }
    }
    incr stranded $short
    puts $report $line
}
close $report
foreach type $types {
    lassign [dict get $worst $type] distance register
    set count [llength [dict get $positions $type]]
    expect reach_$type [expr {$count > 0 && [dict get $over $type] == 0}] \
        [format "%d spares, worst %.1f um (%s), %d registers beyond %.0f um" $count $distance $register \
            [dict get $over $type] $reach]
}
foreach type $types {
    lassign [dict get $left_worst $type] distance register
    set count [llength [dict get $left_positions $type]]
    set worst_text [expr {$count ? [format "worst %.1f um (%s)" $distance $register] : "none left"}]
    puts [format "%-5s %-16s %d unused spares, %s, %d registers beyond %.0f um" "" remaining_$type $count $worst_text \
        [dict get $left_over $type] $reach]
}
puts "      remaining        $stranded of [llength $registers] registers without an unused spare of some type within\
    [format %.0f $reach] um"
puts "      groups_in_reach  at least [lindex $fewest_groups 0] (at [lindex $fewest_groups 1])"

puts [expr {$failures ? "spare_report: $failures failed" : "spare_report: all passed"}]
exit [expr {$failures ? 1 : 0}]
