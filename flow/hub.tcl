# Cells of the clock structure are placed by hand after the taps and fixed: the hub at the centre of the die, and the
# registers of div_sync and the reset pins in the gap of the south macro row beside their pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2 - round($::env(CLOCK_AXIS_SHIFT) * [$block getDbUnitsPerMicron])}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set core [$block getCoreArea]

proc is_register {inst} {
    return [regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]
}

# The cells are packed on site from the given x westwards-to-eastwards, in the rows nearest to y that span the given
# half width around x, stepping over taps and cells fixed before.
proc pack_cells {block cells x y half_width} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x - $half_width && [$box xMax] >= $x + $half_width} {
            lappend rows [list [expr {abs([$box yMin] + [$box yMax] - 2 * $y)}] $row]
        }
    }
    set queue $cells
    foreach entry [lsort -integer -index 0 $rows] {
        if {![llength $queue]} break
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set taken {}
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$inst isPlaced] && [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]} {
                lappend taken [list [$bbox xMin] [$bbox xMax]]
            }
        }
        set left [expr {[$box xMin] + (($x - $half_width - [$box xMin]) / $site) * $site}]
        set right_end [expr {$x + $half_width}]
        while {[llength $queue] && $left < $right_end} {
            set inst [lindex $queue 0]
            set right [expr {$left + [[$inst getMaster] getWidth]}]
            if {$right > $right_end} break
            set clash 0
            foreach span $taken {
                if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                    set clash [lindex $span 1]
                }
            }
            if {$clash} {
                set left [expr {[$box xMin] + (($clash - [$box xMin] + $site - 1) / $site) * $site}]
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            set queue [lrange $queue 1 end]
            set left $right
        }
    }
    if {[llength $queue]} {
        utl::error FLW 942 "clock cells: [llength $queue] cells found no site near ($x, $y)"
    }
}

# hub: the named cells, and the counter's next-state gates, which lost their names in flat synthesis and are found as
# the unnamed drivers of the counter's D pins
set hub_cells {}
foreach inst [$block getInsts] {
    if {[string match "u_clock_gen.u_hub.*" [$inst getName]]} {
        lappend hub_cells $inst
    }
}
if {![llength $hub_cells]} {
    utl::error FLW 941 "clock cells: no cell named u_clock_gen.u_hub.*"
}
set pending {}
foreach inst $hub_cells {
    set d [$inst findITerm D]
    if {$d ne "NULL" && [$d getNet] ne "NULL"} {
        lappend pending [$d getNet]
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [is_register $cell] || $cell in $hub_cells} continue
    lappend hub_cells $cell
    foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
        }
    }
}
set width 0
foreach inst $hub_cells {
    incr width [[$inst getMaster] getWidth]
}
pack_cells $block $hub_cells $center_x $center_y $width
utl::info FLW 943 "clock cells: [llength $hub_cells] hub cells fixed at the centre of the die"

# Pin registers: the registers that div_sync and the reset pins reach, directly or through one inverter, and the
# second stage behind each of them.
proc registers_behind {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[string match "INV*" [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    return $found
}
set pin_registers {}
foreach port {div_sync rst_core_n rst_half_n rst_qtr_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 944 "clock cells: no port $port"
    }
    foreach inst [registers_behind [$bterm getNet]] {
        if {$inst ni $pin_registers} {
            lappend pin_registers $inst
        }
    }
}
foreach inst $pin_registers {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach next [registers_behind [$output getNet]] {
        if {$next ni $pin_registers} {
            lappend pin_registers $next
        }
    }
}
set width 0
foreach inst $pin_registers {
    incr width [[$inst getMaster] getWidth]
}
pack_cells $block $pin_registers $center_x [$core yMin] [expr {max($width / 4, 4000)}]
utl::info FLW 945 "clock cells: [llength $pin_registers] pin registers fixed in the gap of the south row"

# scan_clk is held by case analysis in func, so the flow's port buffering passes it by
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net scan_clk -buffer_name scan_clk_buffer -net_name scan_clk_hub \
    -location [list [expr {$center_x / double($dbu) + 2.0}] [expr {[$core yMin] / double($dbu) + 2.0}]]
utl::info FLW 946 "clock cells: scan_clk buffered at its pin"
