# Spare cell groups for metal-only changes (specification, Spare cells). The groups go in after global placement and
# before the scan stitch, so that their registers join the chains, and the detailed placement legalises them with the
# design, which then fixes them in place. Each group stands on a staggered lattice over the standard-cell rows; where no
# lattice site reaches a part of the rows (the channels between macros, the south gap), the sample point that reaches
# the most of that part gets one.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_radius [expr {$::env(SPARE_RADIUS) * $dbu}]
set radius $::spare_radius
set step [expr {$::env(SPARE_SAMPLE_STEP) * $dbu}]

# gates and buffers of every group
set group_gates {
    INVx2_ASAP7_75t_L 4
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    NAND3x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 3
    BUFx4_ASAP7_75t_L 1
}
set register_master [$db findMaster SDFHx1_ASAP7_75t_L]
set registers_per_domain 2
set low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
foreach {name count} $group_gates {
    if {[$db findMaster $name] eq "NULL"} {
        utl::error FLW 1021 "spares: no master $name"
    }
}

# the design's registers by clock domain, each with the clock net of its pin: the hub mux behind it, through clock
# gates, names the domain
set hub u_clock_gen.u_hub
set domains [dict create $hub.u_mux_core.u_mux core $hub.u_mux_half.u_mux half $hub.u_mux_qtr.u_mux qtr]
set ::spare_registers [dict create core {} half {} qtr {}]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || [string match "ICG*" [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set domain ""
    set gated 0
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[dict exists $domains [$driver_inst getName]]} {
            set domain [dict get $domains [$driver_inst getName]]
            break
        }
        if {![string match "ICG*" [[$driver_inst getMaster] getName]]} break
        set gated 1
        set net [[$driver_inst findITerm CLK] getNet]
    }
    if {$domain ne ""} {
        lassign [$inst getLocation] x y
        dict lappend ::spare_registers $domain [list $x $y [$clock_pin getNet] $gated]
    }
}

# standard-cell area: the rows, which the floorplan cut around each macro and its halo
set ::spare_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    utl::error FLW 1023 "spares: hard placement blockage at $hard_blockages is not handled"
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}

# sample points over the rows, every step in x and about every step in y
set ::spare_points {}
set last_y -1
foreach segment [lsort -integer -index 1 $::spare_segments] {
    lassign $segment x0 y0 x1 y1
    if {$last_y >= 0 && $y0 < $last_y + $step && $y0 != $last_y} continue
    set last_y $y0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend ::spare_points [list $x [expr {($y0 + $y1) / 2}]]
    }
}
proc in_rows {x y} {
    foreach segment $::spare_segments {
        lassign $segment x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc nearest_point {x y limit} {
    set best ""
    set best_distance $limit
    foreach point $::spare_points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance <= $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# staggered lattice: rows of sites one radius apart, sites two radii apart, every other row shifted by one radius,
# which leaves no point of the plane more than one radius from a site, counted in x plus y
set core [$block getCoreArea]
set sites {}
set lattice_row 0
for {set y [expr {[$core yMin] + $radius / 2}]} {$y < [$core yMax]} {incr y $radius} {
    set shift [expr {($lattice_row % 2) * $radius}]
    for {set x [expr {[$core xMin] + $radius / 2 + $shift}]} {$x < [$core xMax]} {incr x [expr {2 * $radius}]} {
        if {[in_rows $x $y]} {
            lappend sites [list $x $y]
        } else {
            set point [nearest_point $x $y [expr {$radius / 2}]]
            if {$point ne ""} {
                lappend sites $point
            }
        }
    }
    incr lattice_row
}
set lattice_sites [llength $sites]

# added sites for the sample points that no lattice site reaches
proc reached {point sites} {
    lassign $point x y
    foreach site $sites {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $::spare_radius} {
            return 1
        }
    }
    return 0
}
set points $::spare_points
set uncovered [lmap point $points {expr {[reached $point $sites] ? [continue] : $point}}]
while {[llength $uncovered]} {
    set best ""
    set best_count 0
    foreach candidate $points {
        lassign $candidate cx cy
        set count 0
        foreach point $uncovered {
            if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $radius} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    lappend sites $best
    set uncovered [lmap point $uncovered {expr {[reached $point [list $best]] ? [continue] : $point}}]
}

# Groups: cells in a block of four rows around the site. Gate and buffer inputs go to the group's TIELO, register D
# pins to its TIEHI, so that each group offers both constants. A group takes two registers of each clock domain that
# has a register within the reach of its site, on the clock net of the nearest such register that no clock gate drives,
# or of the nearest gated one where there is none, so that the tree build gives them a leaf among that register's
# neighbours. Gates, buffers and ties are dont_touch, so that repair neither
# removes nor resizes them; the registers stay free, because the tree build must move their clock pins onto its leaves.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set report [open $::env(RESULTS_DIR)/spare_groups.txt w]
set group 0
set cells 0
set spare_registers 0
set untouched {}
set untouched_nets {}
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
    lassign $site site_x site_y
    set prefix [format "spare_%02d" $group]
    set low [odb::dbInst_create $block $low_master ${prefix}_tielo]
    set low_net [odb::dbNet_create $block ${prefix}_tielo_net]
    [$low findITerm L] connect $low_net
    set high [odb::dbInst_create $block $high_master ${prefix}_tiehi]
    set high_net [odb::dbNet_create $block ${prefix}_tiehi_net]
    [$high findITerm H] connect $high_net
    set members [list $low $high]
    lappend untouched $low $high
    lappend untouched_nets $low_net $high_net

    set domains_here {}
    foreach domain {core half qtr} {
        set nearest ""
        set nearest_key ""
        foreach register [dict get $::spare_registers $domain] {
            lassign $register x y net gated
            set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
            if {$distance > $reach} continue
            if {$nearest_key eq "" || $gated < [lindex $nearest_key 0]
                    || ($gated == [lindex $nearest_key 0] && $distance < [lindex $nearest_key 1])} {
                set nearest $net
                set nearest_key [list $gated $distance]
            }
        }
        if {$nearest eq ""} continue
        lappend domains_here $domain
        for {set copy 0} {$copy < $registers_per_domain} {incr copy} {
            set inst [odb::dbInst_create $block $register_master ${prefix}_${domain}_reg_$copy]
            [$inst findITerm CLK] connect $nearest
            [$inst findITerm D] connect $high_net
            lappend members $inst
            incr spare_registers
        }
    }
    foreach {name count} $group_gates {
        set master [$db findMaster $name]
        set kind [string tolower [regsub {_ASAP7_75t_L$} $name ""]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend untouched $inst
            lappend members $inst
        }
    }

    # a block of four rows, west to east, centred on the site
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / 4 + 1}]
    set x [expr {$site_x - $row_width / 2}]
    set y [expr {$site_y - 2 * $row_height}]
    foreach inst $members {
        set master_width [[$inst getMaster] getWidth]
        if {$x + $master_width > $site_x + $row_width / 2} {
            set x [expr {$site_x - $row_width / 2}]
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $master_width
    }
    puts $report [format "%s %.2f %.2f %d %s" $prefix [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] \
        [llength $members] [join $domains_here ,]]
    incr cells [llength $members]
    incr group
}
close $report

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $untouched {
    $inst setDoNotTouch 1
}
foreach net $untouched_nets {
    $net setDoNotTouch 1
}
utl::info FLW 1024 [format "spares: %d groups (%d on the lattice, %d added), %d cells, %d of them registers, %d sample\
    points, lattice radius %.1f um, %d macros" $group $lattice_sites [expr {$group - $lattice_sites}] $cells \
    $spare_registers [llength $points] $::env(SPARE_RADIUS) $macros]
