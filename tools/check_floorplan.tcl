# Holds a placed database and the flow's settings to the floorplan and scan targets of the specification.
# Run as: CHECK_DB=build/.../3_place.odb CHECK_SYNTH=build/.../1_synth.odb CHECK_CONFIG=flow/config.mk \
#     openroad -exit -no_init tools/check_floorplan.tcl
# CHECK_CHAINS=1 also requires the scan chains to be stitched; CHECK_PLACED names the placed database of a final one.

set failures 0
proc expect {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

foreach variable {CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL  inputs                 $variable names no file"
        exit 1
    }
}

# flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
proc setting {key} {
    return [expr {[dict exists $::settings $key] ? [dict get $::settings $key] : "(unset)"}]
}
expect settings_die [expr {[setting DIE_AREA] eq "0 0 228.26 114.13"}] "DIE_AREA [setting DIE_AREA]"
expect settings_core [expr {[setting CORE_AREA] eq "2.16 1.08 226.098 112.86"}] "CORE_AREA [setting CORE_AREA]"
expect settings_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
    "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set center_x [expr {[um [expr {([$die xMin] + [$die xMax]) / 2}]] - [setting CLOCK_AXIS_SHIFT]}]
set center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]

# outline and utilization
set ratio [expr {$die_width / $die_height}]
expect outline [expr {abs($ratio - 2.0) <= 0.04}] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
expect placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Utilization over the core, of standard cells and macros. The synthesized netlist must start at 52% of the fixed
# outline within one point either way (specification, Floorplan), with and without the spare groups; the placed and
# final figures leave out tap, fill and decap cells.
proc areas {block} {
    set cells 0.0
    set macros 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set cells [expr {$cells + $area}]
            if {[string match "spare_*" [$inst getName]]} {
                set spares [expr {$spares + $area}]
            }
        }
    }
    return [list $cells $macros $spares]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [areas $block] cell_area macro_area spare_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {![info exists ::env(CHECK_SYNTH)] || ![file exists $::env(CHECK_SYNTH)]} {
    expect utilization 0 "CHECK_SYNTH names no synthesized database"
} else {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $::env(CHECK_SYNTH)
    lassign [areas [[$synth_db getChip] getBlock]] synth_cells synth_macros
    set start [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]
    set start_spares [expr {100.0 * ($synth_cells + $spare_area + $synth_macros) / $core_area}]
    set band_ok [expr {$start >= 51.0 && $start <= 53.0 && $start_spares >= 51.0 && $start_spares <= 53.0}]
    expect utilization $band_ok [format "start %.2f%%, %.2f%% with %.0f um2 of spares (51 to 53%%);\
        this database %.2f%% (%.0f um2 of cells, %.0f um2 of macros, no tap, fill or decap)" \
        $start $start_spares $spare_area $utilization $cell_area $macro_area]
}
if {[info exists ::env(CHECK_PLACED)]} {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $::env(CHECK_PLACED)
    lassign [areas [[$placed_db getChip] getBlock]] placed_cells placed_macros
    puts [format "      %-22s placed %.2f%%, final %.2f%% of the core" utilization_stages \
        [expr {100.0 * ($placed_cells + $placed_macros) / $core_area}] $utilization]
}

# macros, orientation and the channels their pins face
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set counts [dict create fakeregfile_128x64 0 fakeram_256x64 0 fakeram7_256x32 0]
set channel 9.9
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts $master
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set allowed [expr {$master eq "fakeregfile_128x64" ? {R0 MY} : {R0}}]
    set pins_west [expr {$orient in {R0 MX}}]
    if {[regexp {^g_window\\?\[(\d+)\\?\]} $name -> index]} {
        set allowed [expr {$index % 2 ? "MY" : "R0"}]
    }
    set ok [expr {$orient in $allowed}]
    # the strip beside the pin edge, as tall as the macro, holds no other macro
    if {$pins_west} {
        set x0 [expr {[um [$box xMin]] - $channel}]
        set x1 [um [$box xMin]]
    } else {
        set x0 [um [$box xMax]]
        set x1 [expr {[um [$box xMax]] + $channel}]
    }
    if {$x0 < [um [$core xMin]] || $x1 > [um [$core xMax]]} {
        set ok 0
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [um [$other_box xMin]] < $x1 && [um [$other_box xMax]] > $x0 \
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set ok 0
        }
    }
    if {!$ok} {
        expect macro_orientation 0 "$name is $orient, pins [expr {$pins_west ? "west" : "east"}], allowed $allowed with a clear channel"
    }
}
expect macro_count [expr {[dict values $counts] eq {16 2 2}}] "windows, replicas, profiles: [dict values $counts]"
expect macro_orientation 1 "checked [llength $macros] macros"

# keep-outs: a halo on every macro with no cell inside it, and the south gap free of macros
set intruders {}
set halo_missing {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend halo_missing [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            lappend intruders [$cell getName]
        }
    }
}
expect halos [expr {![llength $halo_missing]}] "[llength $halo_missing] macros without a halo [lrange $halo_missing 0 3]"
expect halo_clear [expr {![llength $intruders]}] "[llength $intruders] cells inside macro halos [lrange $intruders 0 3]"
set gap_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $center_x) < 1.0 && [$box yMin] <= [$core yMin] + 1} {
        set gap_blockage 1
        set gap_x0 [$box xMin]
        set gap_x1 [$box xMax]
        set gap_y1 [$box yMax]
    }
}
set gap_clear $gap_blockage
if {$gap_blockage} {
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < $gap_x1 && [$box xMax] > $gap_x0 && [$box yMin] < $gap_y1} {
            set gap_clear 0
        }
    }
}
expect south_gap [expr {$gap_blockage && $gap_clear}] \
    [expr {$gap_blockage ? [format "%.1f um blockage at the centre of the south edge" [um [expr {$gap_x1 - $gap_x0}]]] : "no blockage at the centre of the south edge"}]

# hub cells within 10 um of the centre
set hub_far {}
foreach inst [$block getInsts] {
    if {[string match "u_clock_gen.u_hub.*" [$inst getName]]} {
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {abs($x - $center_x) > 10 || abs($y - $center_y) > 10} {
            lappend hub_far [$inst getName]
        }
    }
}
expect hub [expr {![llength $hub_far]}] "[llength $hub_far] hub cells more than 10 um from the centre"

# pin sides, bus order and the clock pins at the south centre
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong_side {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        ingress_* { set side west }
        egress_* { set side east }
        default { set side south }
    }
    if {[edge_of $bterm] ne $side} {
        lappend wrong_side "$name ([edge_of $bterm])"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
expect pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"
set misordered {}
foreach bus {ingress_data egress_data egress_tag egress_rdata scan_in scan_out} {
    set last -1e9
    for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
        set box [$bterm getBBox]
        set along [expr {[edge_of $bterm] eq "south" ? [$box xMin] : [$box yMin]}]
        if {$along <= $last} {
            lappend misordered "$bus\[$bit\]"
        }
        set last $along
    }
}
expect bus_order [expr {![llength $misordered]}] "[llength $misordered] bits out of order [lrange $misordered 0 4]"
set far {}
foreach name {clk_core div_sync scan_clk rst_core_n rst_half_n rst_qtr_n} {
    set box [[$block findBTerm $name] getBBox]
    set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $center_x)}]
    if {$offset > ($name eq "clk_core" ? 1.0 : 10.0)} {
        lappend far [format "%s %.1f um" $name $offset]
    }
}
expect clock_pins [expr {![llength $far]}] "clock, div_sync and reset pins within 10 um of the south centre, clk_core within 1 um [lrange $far 0 3]"

# layers: signal pins on M2 to M7, supplies on M8 and M9 at the top
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set high [lmap layer [lsort -unique $pin_layers] {expr {[lsearch $layer_order $layer] > 6 || [lsearch $layer_order $layer] < 1 ? $layer : [continue]}}]
expect pin_layers [expr {![llength $high]}] "signal pins on [lsort -unique $pin_layers]"
set signal_high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # decoder opcodes 0 to 3 start a path on a layer, and 12 ends the wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3 && [lsearch $layer_order [[$decoder getLayer] getName]] > 6} {
            lappend signal_high [$net getName]
            break
        }
    }
}
expect signal_layers [expr {![llength $signal_high]}] "[llength $signal_high] signal nets with wires above M7"
set supply_layers {}
set supply_pins {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pins [lsort -unique $supply_pins]
expect supply_mesh [expr {"M8" in $supply_layers && "M9" in $supply_layers && $supply_pins eq {M8 M9}}] \
    "grid on $supply_layers, block supply pins on $supply_pins"

# scan: every flop but the hub counter and the first synchronizer stages is an SDFH with SE on scan_enable
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set scan_flops {}
set unscanned {}
set loose_enable {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
        lappend scan_flops $inst
        if {[driver_through_buffers [[$inst findITerm SE] getNet]] ne "scan_enable"} {
            lappend loose_enable [$inst getName]
        }
    } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
        set name [$inst getName]
        if {!([string match "u_clock_gen.u_hub.*" $name] || [regexp {stage_q\\?\[0\\?\]} $name])} {
            lappend unscanned "$name ($master)"
        }
    }
}
expect scan_flops [expr {![llength $unscanned] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $unscanned] other flops outside the exceptions [lrange $unscanned 0 3]"
expect scan_enable [expr {![llength $loose_enable]}] "[llength $loose_enable] scan flops with SE off scan_enable"

# scan flops whose SI a net reaches, and the ports it reaches, through repair and hold buffers
proc scan_loads {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match "SDFH*" $master]} {
                lappend loads $cell
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                lappend pending [[$cell findITerm Y] getNet]
            }
        }
    }
    return [list $loads $ports]
}

# Chains: each scan_in bit starts one, and every scan flop's SI is driven by the previous flop of its chain.
set stitched 0
set placeholder 0
set chain_faults {}
foreach inst $scan_flops {
    set si [[$inst findITerm SI] getNet]
    if {$si ne "NULL" && $si eq [[$inst findITerm D] getNet]} {
        incr placeholder
    }
}
if {$placeholder == [llength $scan_flops]} {
    set ok [expr {!([info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS))}]
    expect scan_chains $ok "not stitched: SI shares D on all [llength $scan_flops] scan flops"
} else {
    set visited [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {1} {
            lassign [scan_loads $net] loads ports
            if {[llength $loads] != 1} {
                if {"scan_out\[$chain\]" ni $ports} {
                    lappend chain_faults "chain $chain ends short of scan_out\[$chain\] after $length flops"
                }
                break
            }
            set next [lindex $loads 0]
            if {[dict exists $visited $next]} {
                lappend chain_faults "chain $chain loops at [$next getName]"
                break
            }
            dict set visited $next $chain
            incr length
            set net [[$next findITerm QN] getNet]
        }
    }
    set missing [expr {[llength $scan_flops] - [dict size $visited]}]
    expect scan_chains [expr {![llength $chain_faults] && !$missing}] \
        "[dict size $visited] flops on 8 chains, $missing off every chain [lrange $chain_faults 0 3]"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
