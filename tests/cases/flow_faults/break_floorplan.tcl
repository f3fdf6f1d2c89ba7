# Writes a copy of a placed or synthesized database with the fault named by FAULT, for tools/check_floorplan.tcl or
# tools/spare_report.tcl to reject, or with a correct use of spares (spare_use) that the spare report must accept.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
    mirrored_window {
        set macro [$block findInst {g_window\[4\].u_window.u_macro}]
        $macro setPlacementStatus PLACED
        $macro setOrient MY
        $macro setPlacementStatus LOCKED
    }
    pin_off_edge {
        set bterm [$block findBTerm {ingress_data[5]}]
        set box [[$block findBTerm {egress_data[5]}] getBBox]
        set pin [lindex [$bterm getBPins] 0]
        $pin setPlacementStatus PLACED
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
        }
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
    cell_in_halo {
        set macro [$block findInst {g_window\[4\].u_window.u_macro}]
        set box [$macro getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} continue
            if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
                $inst setLocation [expr {[$box xMin] - 200}] [expr {[$box yMin] + 2160}]
                break
            }
        }
    }
    broken_chain {
        # one scan link taken off the chain: its SI goes back to the flop's own D net (a spare's D is a dont_touch tie)
        foreach inst [$block getInsts] {
            if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
                set si [$inst findITerm SI]
                set d [[$inst findITerm D] getNet]
                if {[$si getNet] ne $d} {
                    $si disconnect
                    $si connect $d
                    break
                }
            }
        }
    }
    netlist_overfilled {
        # the synthesized netlist with 750 um2 more in buffers, 3% of the fixed core (a synthesized database has none)
        set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set count [expr {int(750.0 / $area)}]
        for {set i 0} {$i < $count} {incr i} {
            odb::dbInst_create $block $master fault_filler_$i
        }
    }
    spare_cell_missing {
        set inst [$block findInst spare_03_nand3x1_0]
        [$block findNet spare_03_tielo_net] setDoNotTouch 0
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    spares_west_missing {
        # every group west of 60 um
        foreach inst [$block getInsts] {
            if {[string match "spare_*" [$inst getName]] && [[$inst getBBox] xMax] < 60000} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        [$iterm getNet] setDoNotTouch 0
                    }
                }
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
    }
    spare_use - spare_use_dont_touch - spare_use_wrong_tie {
        # A select mux into a spare register of group 17 and a buffer out of it, wired as a metal-only change would:
        # the select and data come from the QN of the design registers nearest the group, the buffer drives the D of
        # the fourth. The NAND2 inverts its data with B on the group's TIEHI, where the wrong tie leaves it on TIELO.
        set prefix spare_17
        set low [$block findNet ${prefix}_tielo_net]
        set high [$block findNet ${prefix}_tiehi_net]
        $low setDoNotTouch 0
        $high setDoNotTouch 0
        lassign [[$block findInst ${prefix}_ao22x1_0] getLocation] x y
        set nearby {}
        foreach inst [$block getInsts] {
            if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
                lassign [$inst getLocation] register_x register_y
                lappend nearby [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $inst]
            }
        }
        lassign [lmap entry [lrange [lsort -integer -index 0 $nearby] 0 3] {lindex $entry 1}] first second third sink
        set select [[$first findITerm QN] getNet]
        set data [[$second findITerm QN] getNet]
        set other [[$third findITerm QN] getNet]
        set select_n [odb::dbNet_create $block eco_spare_select_n]
        set data_n [odb::dbNet_create $block eco_spare_data_n]
        set next [odb::dbNet_create $block eco_spare_next]
        set out [odb::dbNet_create $block eco_spare_out]
        set register [$block findInst ${prefix}_core_reg_0]
        set tie [expr {$::env(FAULT) eq "spare_use_wrong_tie" ? $low : $high}]
        foreach {cell pin net} [list invx2_0 A $select invx2_0 Y $select_n nand2x1_0 A $data nand2x1_0 B $tie \
                nand2x1_0 Y $data_n ao22x1_0 A1 $select ao22x1_0 A2 $data_n ao22x1_0 B1 $select_n ao22x1_0 B2 $other \
                ao22x1_0 Y $next core_reg_0 D $next bufx2_0 A [[$register findITerm QN] getNet] bufx2_0 Y $out] {
            set inst [$block findInst ${prefix}_$cell]
            $inst setDoNotTouch 0
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
        [$sink findITerm D] disconnect
        [$sink findITerm D] connect $out
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        if {$::env(FAULT) eq "spare_use_dont_touch"} {
            [$block findInst ${prefix}_ao22x1_0] setDoNotTouch 1
        }
    }
    default {
        error "no fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_OUT)
