# The tracked beam in the tag, as a netlist change on the signed-off database of release 1.5. Six registers and their
# next-state logic are added by hand, the ingress beam select is moved to the tracker's beam register, and the
# readback of ID and TAG gets the new terms. The session also puts a buffer at each ingress register whose hold from
# the clk_core pin edge is under BEAM_INGRESS_TARGET at FF. Every start cell keeps its place. The new nets are given
# guides here and are routed by the first ECO round that follows.
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}
read_db $::env(BEAM_IN)
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
set ::clock_tree_built 1
read_sdc $::env(BEAM_SDC)
source $::env(BEAM_PIN_EDGE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The start database's extraction, with placement estimates for the nets that the buffers make. The estimator needs a
# first estimate of the whole block before it takes a single net.
estimate_parasitics -placement
read_spef $::env(BEAM_SPEF)
est::set_parasitics_src placement
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# a register of the start database, by its name without escapes
proc register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string first $name $plain] == 0 && [string index $plain [string length $name]] eq "\$"} {
            return $inst
        }
    }
    utl::error FLW 1001 "beam tag: no register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1002 "beam tag: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A new cell starts at an existing cell's place, or at a given point in database units, and the legalizer then finds
# it the nearest free sites.
proc cell {name master near pins} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        utl::error FLW 1015 "beam tag: cell $name would share a net's name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1003 "beam tag: cell $name of $master not created"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    if {[llength $near] == 2} {
        $inst setLocation {*}$near
    } else {
        $inst setLocation {*}[$near getLocation]
    }
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# A net must not share a cell's name, or read_spef and the netlist readers take the one for the other.
proc net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        utl::error FLW 1015 "beam tag: net $name would share a cell's name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 1004 "beam tag: net $name not created"
    }
    return $net
}

proc move_pin {iterm net} {
    lappend ::touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

# sequential pins reached from a net through combinational cells
proc endpoints {start} {
    set seen [dict create [$start getName] 1]
    set ends [dict create]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                regsub {\\\[.*} [$inst getName] {} register
                dict set ends "$register/[[$iterm getMTerm] getName]" 1
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
        foreach bterm [$net getBTerms] {
            dict set ends "port [$bterm getName]" 1
        }
    }
    return [dict keys $ends]
}

# the register behind a net, through buffers
proc source_register {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return [$inst getName]
        }
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set added {}
set touched {}
set chains [dict create]

# Ingress hold at the pin edge. The ECO stage of release 1.5 left +5.7 ps at FF, since its hold round repairs only
# below half its 10 ps margin, and a repair of every endpoint would also lengthen the clk_core paths that bind setup.
# Each ingress register under the target gets one buffer at its D pin, before any database edit, which the repair
# commands would otherwise refuse (EST-0104).
proc ingress_hold {limit} {
    set ends {}
    foreach path [find_timing_paths -from [get_ports {ingress_data[*] ingress_valid}] -path_delay min \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit] {
        lappend ends [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    }
    return $ends
}
sta::worst_slack_cmd min
set dbu [$block getDbUnitsPerMicron]
set serial 0
foreach end [ingress_hold $::env(BEAM_INGRESS_TARGET)] {
    lassign $end pin_name slack
    set pin [get_pins $pin_name]
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [get_nets -of_objects $pin]
    lappend touched [[$register findITerm D] getNet]
    lassign [$register getLocation] x y
    incr serial
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name beam_ingress_hold$serial -net_name beam_ingress_hold${serial}_net
    set buffer [[[[$register findITerm D] getNet] getFirstOutput] getInst]
    if {![string match beam_ingress_hold$serial* [$buffer getName]]} {
        utl::error FLW 1017 "beam tag: no hold buffer at $pin_name"
    }
    lappend added $buffer
    lappend touched [[$register findITerm D] getNet]
    utl::info FLW 1016 [format "beam tag: ingress hold buffer at %s (%.1f ps)" $pin_name $slack]
}

# A new register is linked into the chain of its neighbour, a scan flop of the same clock net, right after it, and
# takes that neighbour's clock and scan enable nets.
proc scan_register {name neighbour d qn} {
    set flop [cell $name SDFHx1_ASAP7_75t_L $neighbour [dict create D $d QN $qn]]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [pin_net $neighbour $pin]
    }
    lappend ::touched [pin_net $neighbour CLK] [pin_net $neighbour SE]
    set next [dict get $::successor [$neighbour getName]]
    if {[string match "port *" $next]} {
        utl::error FLW 1005 "beam tag: $name would end chain at [$neighbour getName]"
    }
    set link [[[ord::get_db_block] findInst $next] findITerm SI]
    [$flop findITerm SI] connect [$link getNet]
    lappend ::touched [$link getNet]
    move_pin $link $qn
    dict lappend ::inserted [$neighbour getName] $name
    return $flop
}

# chain order of the start database
set successor [dict create]
set inserted [dict create]
set order {}
set stream [open $::env(BEAM_CHAINS_IN)]
while {[gets $stream line] >= 0} {
    lappend order $line
}
close $stream
# The names keep the database's escapes, so a line is split by pattern rather than read as a Tcl list.
proc chain_entry {line} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        utl::error FLW 1014 "beam tag: unreadable chain order line '$line'"
    }
    return [list $chain $name]
}
for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [chain_entry [lindex $order $i]] chain name
    lassign {"" ""} next_chain next_name
    if {$i + 1 < [llength $order]} {
        lassign [chain_entry [lindex $order [expr {$i + 1}]]] next_chain next_name
    }
    dict set successor $name [expr {$next_chain eq $chain ? $next_name : "port scan_out\[$chain\]"}]
}

# signals of the start database
set reset_half_n [pin_net [register u_tagger.reset_q] QN]
set starting_n [pin_net [register u_tracker.starting_q] QN]
set end_n [pin_net [register {u_tracker.filter_valid_q[3]}] QN]
set fields_valid_n [pin_net [register u_tagger.fields_valid_q] QN]
set tag_neighbour [register {u_tagger.tag[25]}]
set egress_neighbour [register {u_egress.egress_tag[25]}]
set beam_neighbour [register {u_tracker.filter_valid_q[3]}]

# tracker: the beam of the occasion, loaded at the start of tracking and at the end of each occasion
set enable [net beam_enable_net]
set hold [net beam_hold_net]
cell beam_enable NAND3x1_ASAP7_75t_L $beam_neighbour [dict create A $reset_half_n B $starting_n C $end_n Y $enable]
cell beam_hold INVx1_ASAP7_75t_L $beam_neighbour [dict create A $enable Y $hold]
foreach bit {0 1} {
    set track_beam($bit) [register "u_config.track_beam\[$bit\]"]
    set track_beam_n($bit) [pin_net $track_beam($bit) QN]
    set beam_n($bit) [net beam_occasion_beam${bit}_n]
    set next [net beam_occasion_beam${bit}_next]
    cell beam_next$bit AOI22x1_ASAP7_75t_L $beam_neighbour \
        [dict create A1 $enable A2 $track_beam_n($bit) B1 $hold B2 $beam_n($bit) Y $next]
    scan_register "u_tracker.occasion_beam\\\[$bit\\\]\$_DFFE_PP_" $beam_neighbour $next $beam_n($bit)
}

# ingress: the sample select moves from TRACK_BEAM to the occasion's beam. A load of TRACK_BEAM that reaches only the
# tracker sample registers moves, with the buffers behind it; a load that reaches other registers stays.
set sample {u_ingress.track_sample/D}
foreach bit {0 1} {
    foreach iterm [$track_beam_n($bit) getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
            continue
        }
        set inst [$iterm getInst]
        set reached [endpoints [output_net $inst]]
        if {$sample ni $reached} {
            continue
        }
        move_pin $iterm $beam_n($bit)
        utl::info FLW 1006 "beam tag: [$inst getName] moves to the occasion's beam $bit"
        if {[llength $reached] == 1} {
            continue
        }
        # a buffer whose tree also feeds other registers: their loads go back to TRACK_BEAM
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            utl::error FLW 1007 "beam tag: [$inst getName] feeds the sample select and $reached"
        }
        set queue [list [output_net $inst]]
        while {[llength $queue]} {
            set queue [lassign $queue buffered]
            foreach load [$buffered getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell_inst [$load getInst]
                if {[string match "BUF*" [[$cell_inst getMaster] getName]]} {
                    lappend queue [output_net $cell_inst]
                    continue
                }
                set ends [endpoints [output_net $cell_inst]]
                if {$sample in $ends && [llength $ends] > 1} {
                    utl::error FLW 1007 "beam tag: [$cell_inst getName] feeds the sample select and $ends"
                }
                if {$sample ni $ends} {
                    move_pin $load $track_beam_n($bit)
                    utl::info FLW 1008 "beam tag: [$cell_inst getName] stays on TRACK_BEAM $bit ($ends)"
                }
            }
        }
    }
}

# tagger: tag bits 27:26 take the beam with the other fields, and clear with the tag
foreach bit {0 1} {
    set field [expr {26 + $bit}]
    set beam [net beam_tag_beam${bit}_net]
    set tag_n($bit) [net beam_tag${field}_n]
    set keep [net beam_tag${field}_keep]
    set next [net beam_tag${field}_next]
    cell beam_tag_beam$bit INVx1_ASAP7_75t_L $tag_neighbour [dict create A $beam_n($bit) Y $beam]
    cell beam_tag_keep$field NAND2x1_ASAP7_75t_L $tag_neighbour [dict create A $fields_valid_n B $tag_n($bit) Y $keep]
    cell beam_tag_next$field OA211x2_ASAP7_75t_L $tag_neighbour \
        [dict create A1 $fields_valid_n A2 $beam B $reset_half_n C $keep Y $next]
    scan_register "u_tagger.tag\\\[$field\\\]\$_SDFFE_PP0P_" $tag_neighbour $next $tag_n($bit)
}

# egress: the output register of each bit, cleared by the clk_qtr reset that its neighbour uses. The tie cells that
# held the pins low are left without a load.
set neighbour_next [[$egress_neighbour findITerm D] getNet]
set gate [[$neighbour_next getFirstOutput] getInst]
if {[[$gate getMaster] getName] ne "NOR2x1_ASAP7_75t_L"} {
    utl::error FLW 1009 "beam tag: [$egress_neighbour getName] is not loaded by a NOR2 of tag and reset"
}
if {[source_register [pin_net $gate A]] ne [$tag_neighbour getName]} {
    utl::error FLW 1009 "beam tag: [$gate getName]/A does not come from [$tag_neighbour getName]"
}
set reset_qtr [pin_net $gate B]
foreach bit {0 1} {
    set field [expr {26 + $bit}]
    set port [$block findBTerm "egress_tag\[$field\]"]
    set pin_net [$port getNet]
    foreach iterm [$pin_net getITerms] {
        lappend touched $pin_net
        $iterm disconnect
    }
    set out_n [net beam_egress_tag${field}_n]
    set next [net beam_egress_tag${field}_next]
    cell beam_egress_next$field NOR2x1_ASAP7_75t_L $egress_neighbour [dict create A $tag_n($bit) B $reset_qtr Y $next]
    scan_register "u_egress.egress_tag\\\[$field\\\]\$_SDFF_PP0_" $egress_neighbour $next $out_n
    set driver [cell beam_egress_port$field INVx2_ASAP7_75t_L $egress_neighbour [dict create A $out_n Y $pin_net]]
    set box [$port getBBox]
    $driver setLocation [$box xMin] [expr {max([$box yMin] - 1000, 0)}]
}

# readback: ID version 2 in bits 17:16, and the tag's BEAM in bits 27:26 at TAG (16'h0010)
set address_n {}
for {set bit 0} {$bit < 15} {incr bit} {
    lappend address_n [pin_net [register "u_config.address_a_q\[$bit\]"] QN]
}
# Synthesis merged address bit 15 with the ingress register of the same packet bit.
set packet_bit [$block findNet "packet_word\\\[79\\\]"]
set holders [lmap iterm [$packet_bit getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] ? [$iterm getInst] : [continue]}
}]
if {[llength $holders] != 1} {
    utl::error FLW 1010 "beam tag: [llength $holders] registers hold packet bit 79"
}
lappend address_n [pin_net [lindex $holders 0] QN]

# The decoder sits at the centre of the address registers, so that only its selects run to the readback registers,
# up to 100 um away, from cells of twice the drive.
set x 0
set y 0
foreach net $address_n {
    lassign [[[$net getFirstOutput] getInst] getLocation] cx cy
    incr x $cx
    incr y $cy
}
set read_neighbour [list [expr {$x / 16}] [expr {$y / 16}]]
set group0 [net beam_address_low_net]
set group1 [net beam_address_mid_net]
set group2 [net beam_address_high_net]
set other_zero [net beam_address_zero_net]
set address4 [net beam_address4_net]
set id_n [net beam_read_id_n_net]
set id [net beam_read_id_net]
set tag_select_n [net beam_read_tag_n_net]
cell beam_address_low AND5x1_ASAP7_75t_L $read_neighbour [dict create A [lindex $address_n 0] B [lindex $address_n 1] \
    C [lindex $address_n 2] D [lindex $address_n 3] E [lindex $address_n 5] Y $group0]
cell beam_address_mid AND5x1_ASAP7_75t_L $read_neighbour [dict create A [lindex $address_n 6] B [lindex $address_n 7] \
    C [lindex $address_n 8] D [lindex $address_n 9] E [lindex $address_n 10] Y $group1]
cell beam_address_high AND5x1_ASAP7_75t_L $read_neighbour [dict create A [lindex $address_n 11] \
    B [lindex $address_n 12] C [lindex $address_n 13] D [lindex $address_n 14] E [lindex $address_n 15] Y $group2]
cell beam_address_zero AND3x1_ASAP7_75t_L $read_neighbour [dict create A $group0 B $group1 C $group2 Y $other_zero]
cell beam_address4 INVx1_ASAP7_75t_L $read_neighbour [dict create A [lindex $address_n 4] Y $address4]
cell beam_read_id_n NAND2x2_ASAP7_75t_L $read_neighbour [dict create A $other_zero B [lindex $address_n 4] Y $id_n]
cell beam_read_id INVx2_ASAP7_75t_L $read_neighbour [dict create A $id_n Y $id]
cell beam_read_tag_n NAND2x2_ASAP7_75t_L $read_neighbour [dict create A $other_zero B $address4 Y $tag_select_n]

proc read_bit {bit} {
    set flop [register "u_config.read_data_b_q\[$bit\]"]
    set old [pin_net $flop D]
    set new [net beam_read_data${bit}_next]
    move_pin [$flop findITerm D] $new
    return [list $flop $old $new]
}
lassign [read_bit 16] flop old new
cell beam_read_version16 AND2x2_ASAP7_75t_L $flop [dict create A $old B $id_n Y $new]
lassign [read_bit 17] flop old new
cell beam_read_version17 OR2x2_ASAP7_75t_L $flop [dict create A $old B $id Y $new]
foreach bit {0 1} {
    set field [expr {26 + $bit}]
    lassign [read_bit $field] flop old new
    set term [net beam_read_tag${field}_net]
    cell beam_read_tag_term$field NOR2x1_ASAP7_75t_L $flop [dict create A $tag_select_n B $tag_n($bit) Y $term]
    cell beam_read_tag$field OR2x2_ASAP7_75t_L $flop [dict create A $old B $term Y $new]
}

global_connect

# Placement: only the new cells move. Each keeps a free site on either side, because in a trial without it the router
# left the same 111 violations after every pass, most of them shorts at the pins of abutting new cells.
foreach inst $added {
    dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net with a new, moved or lost pin loses its wires and is routed again from a new guide, and so does every
# signal net of a cell that abuts a new one in its row or the rows above and below, since the router does not rip up
# a kept wire that blocks a new pin. Clock nets of those cells keep their wires.
set nets [dict create]
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(0.5 * $dbu)}]
set reach_y [expr {round(0.3 * $dbu)}]
set boxes [lmap inst $added {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] [expr {[$box xMax] + $reach_x}] \
        [expr {[$box yMax] + $reach_y}]
}]
set neighbours 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$inst in $added || [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach reach $boxes {
        lassign $reach x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                    dict set nets [$net getName] $net
                }
            }
            break
        }
    }
}
foreach net $touched {
    dict set nets [$net getName] $net
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/beam_tag_congestion.rpt
write_db $::env(BEAM_OUT)

# chain order with the new registers after their neighbours
set stream [open $::env(BEAM_CHAINS_OUT) w]
foreach line $order {
    puts $stream $line
    lassign [chain_entry $line] chain name
    if {[dict exists $inserted $name]} {
        foreach flop [dict get $inserted $name] {
            puts $stream "$chain $flop"
        }
    }
}
close $stream

set sites {}
foreach inst $added {
    lappend sites "[$inst getName] ([[$inst getMaster] getName]) at [lmap c [$inst getLocation] {expr {$c / 1000.0}}]"
}
utl::info FLW 1011 "beam tag: [llength $added] cells added, $neighbours cells beside them, [dict size $nets] nets without wires"
foreach site $sites {
    utl::info FLW 1012 "beam tag: $site"
}
utl::info FLW 1013 "beam tag: written to $::env(BEAM_OUT) and $::env(BEAM_CHAINS_OUT)"
