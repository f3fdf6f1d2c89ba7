# Writes a copy of a placed or synthesized database with the fault named by FAULT, for tools/check_floorplan.tcl or
# tools/spare_report.tcl to reject.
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
    default {
        error "no fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_OUT)
