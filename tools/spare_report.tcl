# Holds a database to the spare cell plan of the specification (Spare cells): the mix of every group, the total, the
# reach from every register to the nearest spare of each type, and how unused spares are tied, connected and placed.
# Run as: SPARE_DB=build/.../6_final.odb SPARE_REPORT=build/spare_report.txt openroad -exit -no_init tools/spare_report.tcl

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
set share_high 2.0
set planned_mix [dict create INVx2 2 NAND2x1 2 NOR2x1 2 NAND3x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 BUFx2 3 \
    BUFx4 1 TIELOx1 1 TIEHIx1 1]
set registers_per_domain 2
set hub u_clock_gen.u_hub
set roots [dict create $hub.u_mux_core.u_mux core $hub.u_mux_half.u_mux half $hub.u_mux_qtr.u_mux qtr]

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
    [format "%d spare cells, %.2f%% of %d placed cells (plan %.0f to %.0f%%)" $spare_count $share $placed_cells \
        $share_low $share_high]

# Unused spares: gate and buffer inputs on the group's TIELO net, no load on the output, register D on its TIEHI net;
# registers on a clock of the domain their name gives, and in a scan chain; every spare fixed in place. A spare whose
# output has a load, or a register whose D has left the tie, is in use and is listed.
set loose {}
set used {}
set untouched_missing {}
set gated_spares 0
set loose_placement {}
dict for {type members} $spares {
    foreach inst $members {
        set name [$inst getName]
        regexp {^(spare_\d+)_} $name -> prefix
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend loose_placement $name
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && ![string match "${prefix}_*" [[$load getInst] getName]] \
                        && ![string match "SDFH*" [[[$load getInst] getMaster] getName]]} {
                        set loaded 1
                    }
                }
            }
        }
        if {[string match "register_*" $type]} {
            set si [$inst findITerm SI]
            set se [$inst findITerm SE]
            set qn [$inst findITerm QN]
            if {![regexp {^spare_\d+_([a-z]+)_reg_\d+$} $name -> named] || $type ne "register_$named"} {
                lappend loose "$name (clock)"
            } elseif {[$si getNet] eq "NULL" || [$qn getNet] eq "NULL" || [$se getNet] eq "NULL" \
                || ![string match "scan_enable*" [[$se getNet] getName]]} {
                lappend loose "$name (scan)"
            } elseif {[[$inst findITerm D] getNet] eq "NULL"} {
                lappend loose "$name (D)"
            } elseif {[[[$inst findITerm D] getNet] getName] ne "${prefix}_tiehi_net"} {
                lappend used $name
            }
            if {[dict get $register_gated $name]} {
                incr gated_spares
            }
            continue
        }
        if {![$inst isDoNotTouch]} {
            lappend untouched_missing $name
        }
        if {$loaded} {
            lappend used $name
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${prefix}_tielo_net")} {
                lappend loose "$name ([[$iterm getMTerm] getName])"
                break
            }
        }
    }
}
expect connections [expr {![llength $loose]}] "[llength $loose] spares with a pin off the plan [lrange $loose 0 4]"
expect dont_touch [expr {![llength $untouched_missing]}] \
    "[llength $untouched_missing] spare gates without dont_touch [lrange $untouched_missing 0 4]"
expect fixed [expr {![llength $loose_placement]}] \
    "[llength $loose_placement] spares not fixed in place [lrange $loose_placement 0 4]"
puts "      used             [llength $used] spares in use [lrange $used 0 9]"
puts "      gated            $gated_spares spare registers behind a clock gate, on the net of their nearest register"

# Reach: every register to the nearest spare of each type, in x plus y between cell centres. Spare registers count
# for the registers of their own clock domain only; every other type for every register. Groups in reach are those
# with a cell within the reach.
set types [lsort [concat [dict keys $planned_mix] register_core register_half register_qtr]]
set positions [dict create]
foreach type $types {
    dict set positions $type [lmap inst [expr {[dict exists $spares $type] ? [dict get $spares $type] : {}}] {center $inst}]
}
set group_positions [dict create]
dict for {type members} $spares {
    foreach inst $members {
        regexp {^spare_(\d+)_} [$inst getName] -> group
        dict lappend group_positions $group [center $inst]
    }
}
set report [open $::env(SPARE_REPORT) w]
puts $report "# register domain x y groups_in_reach, then the distance in um to the nearest spare of each type: $types"
set worst [dict create]
set over [dict create]
foreach type $types {
    dict set worst $type [list 0 ""]
    dict set over $type 0
}
set fewest_groups ""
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
    foreach type $types {
        if {[string match "register_*" $type] && $type ne "register_$domain"} {
            append line " -"
            continue
        }
        set best 1e9
        foreach position [dict get $positions $type] {
            set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        append line [format " %.1f" $best]
        if {$best > [lindex [dict get $worst $type] 0]} {
            dict set worst $type [list $best [$inst getName]]
        }
        if {$best > $reach} {
            dict incr over $type
        }
    }
    puts $report $line
}
close $report
foreach type $types {
    lassign [dict get $worst $type] distance register
    set count [expr {[dict exists $spares $type] ? [llength [dict get $spares $type]] : 0}]
    expect reach_$type [expr {$count > 0 && [dict get $over $type] == 0}] \
        [format "%d spares, worst %.1f um (%s), %d registers beyond %.0f um" $count $distance $register \
            [dict get $over $type] $reach]
}
puts "      groups_in_reach  at least [lindex $fewest_groups 0] (at [lindex $fewest_groups 1])"

puts [expr {$failures ? "spare_report: $failures failed" : "spare_report: all passed"}]
exit [expr {$failures ? 1 : 0}]
