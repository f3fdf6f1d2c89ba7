read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Obstructions on the signal layers M1 to M7 only, each over the whole die. The SoC's M8 and M9 grid lands on the
# block's supply pins there, and the implant layers are no routing obstruction.
set channel [open $::env(HANDOFF_LEF)]
set lines [split [read $channel] \n]
close $channel
set die [$block getDieArea]
set box [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} {
    utl::error FLW 935 "handoff: no OBS section in the abstract"
}
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstruction "    LAYER $layer ;" "     RECT  $box ;"
}
lappend obstruction "  END"
set lines [lreplace $lines $start $end {*}$obstruction]
set channel [open $::env(HANDOFF_LEF) w]
puts -nonewline $channel [join $lines \n]
close $channel

# supply pin shapes of the database, for the LEF check
set channel [open $::env(HANDOFF_SUPPLY) w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            puts $channel [list [$bterm getName] [[$shape getTechLayer] getName] \
                {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                    format %.3f [expr {$value / double($dbu)}]}]]
        }
    }
}
close $channel

# netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals || [string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# pin order, by edge and then along it
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        utl::error FLW 932 "handoff: port [$bterm getName] has [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] == [$die xMin]} {
        set side west
        set order [list 0 $y]
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set order [list 1 $x]
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set order [list 2 $y]
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set order [list 3 $x]
    } else {
        utl::error FLW 933 "handoff: port [$bterm getName] is not on the die edge"
    }
    lappend rows [list {*}$order [$bterm getName] [string tolower [$bterm getIoType]] $side \
        [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

# outputs driven by a tie cell, which carry no arc in the timing abstract
set channel [open $::env(HANDOFF_CONSTANT) w]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match TIE* [$master getName]]} {
            puts $channel [list [$bterm getName] [expr {[string match TIEHI* [$master getName]] ? 1 : 0}]]
        }
    }
}
close $channel
set file [open $::env(HANDOFF_PINS) w]
puts $file [format "%-20s %-7s %-6s %-6s %10s %10s" port dir side layer x_um y_um]
foreach row $rows {
    lassign $row edge along name direction side layer x y
    puts $file [format "%-20s %-7s %-6s %-6s %10.3f %10.3f" $name $direction $side $layer $x $y]
}
close $file
puts "handoff: [llength $rows] ports, [llength $physical] physical-only masters left out of the netlist"
