# SATURATED in tag bit 28 and ID version 3 as a metal-only change on release 2.0's final database. The spares named in
# the change plan leave their ties and join the design's nets, the changed nets lose their wires and are routed again,
# and every other wire is kept. No cell is added, removed, moved or resized, and the fill stays as it is.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SATURATED_IN)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set used {}

proc fail {message} {
    utl::error FLW 1101 "saturated: $message"
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}

# a register of the start database, by its name without escapes and the suffix that synthesis gave it
proc register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string first $name $plain] == 0 && [string index $plain [string length $name]] eq "\$"} {
            return $inst
        }
    }
    fail "no register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net master} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        fail "[$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {![string match "${master}_ASAP7*" [[$inst getMaster] getName]]} {
        fail "[$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not a $master"
    }
    return $inst
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        fail "the name $name is taken"
    }
    return [odb::dbNet_create $block $name]
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# A spare is used only if it is the planned cell and every input is still on its group's tie (a register's D only,
# since its clock and scan pins are connected from the start).
proc use_spare {name master pins} {
    set inst [instance $name]
    if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_L"} {
        fail "$name is a [[$inst getMaster] getName], the plan has a $master"
    }
    regexp {^(spare_\d+)_} $name -> group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isSequential] && $pin ne "D"} {
            continue
        }
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match "${group}_tie*_net" [$net getName]]} {
            fail "$name/$pin is on [$net getName], so it is in use already"
        }
    }
    $inst setDoNotTouch 0
    dict for {pin net} $pins {
        join_pin $inst $pin $net
    }
    lappend ::used $inst
    return $inst
}

# the register behind a net, through buffers
proc source_register {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set inst [[$net getFirstOutput] getInst]
        if {[[$inst getMaster] isSequential]} {
            return [$inst getName]
        }
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            return ""
        }
        set net [pin_net $inst A]
    }
    return ""
}

# design nets of the start database, found by their structure
set tag_next [driver [pin_net [register {u_tagger.tag[40]}] D] AOI21x1]
set correction [driver [pin_net $tag_next A2] AO21x1]
set below_high [pin_net $correction A2]
set low_or_idle [pin_net $correction B]
set reset_half [pin_net $tag_next B]
set fields_idle [pin_net [driver [pin_net $tag_next A1] NAND2x1] A]
if {[source_register $fields_idle] ne [[register u_tagger.fields_valid_q] getName]} {
    fail "[$fields_idle getName] does not come from u_tagger.fields_valid_q"
}
set reset_qtr [pin_net [driver [pin_net [register {u_egress.egress_tag[27]}] D] NOR2x1] B]

set address4_n [pin_net [register {u_config.address_a_q[4]}] QN]
set not_tag ""
foreach iterm [$address4_n getITerms] {
    set inst [$iterm getInst]
    if {[string match OR2x2_* [[$inst getMaster] getName]] && [pin_net $inst A] eq $address4_n} {
        set not_tag [pin_net $inst Y]
        set not_low [pin_net $inst B]
    }
}
if {$not_tag eq ""} {
    fail "no OR2x2 of address bit 4 and the other address bits"
}
driver $not_low OR3x1

proc read_buffer {bit} {
    set flop [register "u_config.read_data_b_q\[$bit\]"]
    set inverter [driver [pin_net $flop D] INVx1]
    return [driver [pin_net $inverter A] BUFx2]
}
set read16_buffer [read_buffer 16]
set read28_buffer [read_buffer 28]
set read16_low [pin_net $read16_buffer A]
set read28_low [pin_net $read28_buffer A]

# tagger: SATURATED loads with the tag and clears with it
set tag28 spare_30_half_reg_0
set tag28_n [pin_net [instance $tag28] QN]
set low_n [new_net saturated_low_n]
set clear [new_net saturated_tag28_clear]
set tag28_next [new_net saturated_tag28_next]
use_spare spare_30_invx2_0 INVx2 [dict create A $low_or_idle Y $low_n]
use_spare spare_30_ao22x1_0 AO22x1 [dict create A1 $below_high A2 $low_n B1 $fields_idle B2 $tag28_n Y $clear]
use_spare spare_30_nor2x1_0 NOR2x1 [dict create A $clear B $reset_half Y $tag28_next]
use_spare $tag28 SDFHx1 [dict create D $tag28_next]

# egress: the port register in clk_qtr, cleared by the egress reset, and the pin driver from its QN
set egress28_next [new_net saturated_egress28_next]
set egress28_far [new_net saturated_egress28_far]
use_spare spare_30_nor2x1_1 NOR2x1 [dict create A $tag28_n B $reset_qtr Y $egress28_next]
use_spare spare_30_bufx4_0 BUFx4 [dict create A $egress28_next Y $egress28_far]
set egress28 spare_34_qtr_reg_0
use_spare $egress28 SDFHx1 [dict create D $egress28_far]
# The tie that held the pin low keeps its place, with its output on a net of its own, since a cell without a
# connected pin drops out of the netlist.
set port [$block findBTerm "egress_tag\[28\]"]
set port_net [$port getNet]
set tie_open [new_net saturated_tie28_open]
foreach iterm [$port_net getITerms] {
    if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        fail "egress_tag\[28\] has a load or driver [[$iterm getInst] getName] besides its tie"
    }
    join_pin [$iterm getInst] L $tie_open
}
dict unset touched [$tie_open getName]
use_spare spare_34_invx2_0 INVx2 [dict create A [pin_net [instance $egress28] QN] Y $port_net]

# readback: TAG bit 28, and ID bit 16 for version 3
set read28 [new_net saturated_read28]
set read28_n [new_net saturated_read28_n]
use_spare spare_30_oai22x1_0 OAI22x1 [dict create A1 $not_tag A2 $tag28_n B1 $read28_low B2 $read28_low Y $read28]
use_spare spare_30_invx2_1 INVx2 [dict create A $read28 Y $read28_n]
join_pin $read28_buffer A $read28_n

set address4 [new_net saturated_address4]
set read16 [new_net saturated_read16]
set read16_n [new_net saturated_read16_n]
use_spare spare_25_invx2_0 INVx2 [dict create A $address4_n Y $address4]
use_spare spare_25_oai22x1_0 OAI22x1 [dict create A1 $not_low A2 $address4 B1 $read16_low B2 $read16_low Y $read16]
use_spare spare_25_invx2_1 INVx2 [dict create A $read16 Y $read16_n]
join_pin $read16_buffer A $read16_n

foreach inst $used {
    utl::info FLW 1102 "saturated: [$inst getName] in use:[join [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] :
            " [[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
    }] {}]"
}

# Only the changed nets are routed again. Their pins are the spares' own, which the tie nets reached before, so the
# router finds access to every one of them.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 1103 "saturated: [llength $used] spares in use, [dict size $touched] nets without wires"
if {$::env(SATURATED_ROUTE) eq "none"} {
    write_db $::env(SATURATED_OUT)
    utl::info FLW 1104 "saturated: netlist change only, in $::env(SATURATED_OUT)"
    exit 0
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/saturated_congestion.rpt

# The router reports its violations after each pass. A net that it names loses its wires and is routed again, up to
# SATURATED_ROUTE_PASSES routes in all.
proc violations {report} {
    if {![file exists $report]} {
        fail "no router report $report"
    }
    set stream [open $report]
    set count 0
    set nets [dict create]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set nets $name 1
            }
        }
    }
    close $stream
    return [list $count [dict keys $nets]]
}

set named {}
for {set pass 1} {1} {incr pass} {
    set report $::env(REPORTS_DIR)/saturated_drc_$pass.rpt
    detailed_route -output_drc $report -verbose 1
    lassign [violations $report] count names
    utl::info FLW 1105 "saturated: route pass $pass ended with $count violations on [llength $names] nets"
    if {!$count} {
        break
    }
    if {$pass >= $::env(SATURATED_ROUTE_PASSES)} {
        fail "$count router violations left after $pass passes, see $report"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            fail "the router names $name, which is no signal net of the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {$name ni $named} {
            lappend named $name
        }
    }
}
write_db $::env(SATURATED_OUT)
set stream [open [file rootname $::env(SATURATED_OUT)]_nets.txt w]
puts $stream [join [lsort [concat [dict keys $touched] $named]] "\n"]
close $stream
utl::info FLW 1106 "saturated: [dict size $touched] nets opened, [llength $named] more named by the router, in\
    $::env(SATURATED_OUT)"
