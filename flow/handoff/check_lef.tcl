set lef $::env(HANDOFF_LEF)
set name [file tail $lef]
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $lef

set master [[ord::get_db] findMaster akialoa_tsu]
if {$master eq "NULL"} {
    error "$name: no macro akialoa_tsu"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# every port of the pin order, on its layer and at its location
set channel [open $::env(HANDOFF_PINS)]
gets $channel
set count 0
while {[gets $channel line] >= 0} {
    lassign $line port direction side layer x y
    set mterm [$master findMTerm $port]
    if {$mterm eq "NULL"} {
        error "$name: no pin $port"
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
        error "$name: pin $port is [string tolower [$mterm getIoType]], the database has $direction"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set placed 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
                [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                set placed 1
            }
        }
    }
    if {!$placed} {
        error "$name: pin $port has no shape on $layer at the database's location"
    }
    incr count
}
close $channel

# signal pin count
set signals 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$signals != $count} {
    error "$name: $signals signal pins, the database has $count"
}

# supply pins: every shape of the database's M8 and M9 grid, and no other
set expected {}
set channel [open $::env(HANDOFF_SUPPLY)]
while {[gets $channel line] >= 0} {
    lassign $line net layer xmin ymin xmax ymax
    dict set expected [list $net $layer $xmin $ymin $xmax $ymax] 1
}
close $channel
if {![dict size $expected]} {
    error "$name: the database lists no supply pin shape"
}
set found {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set key [list [$mterm getName] [[$box getTechLayer] getName] {*}[lmap value \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]]
            if {![dict exists $expected $key]} {
                error "$name: supply pin shape $key is not in the database"
            }
            dict set found $key 1
        }
    }
}
if {[dict size $found] != [dict size $expected]} {
    error "$name: [dict size $found] supply pin shapes, the database has [dict size $expected]"
}
set supply_layers [lsort -unique [lmap key [dict keys $found] {lindex $key 1}]]
if {$supply_layers ne {M8 M9}} {
    error "$name: supply pins on $supply_layers, expected M8 and M9"
}
set supply_nets [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]

# obstructions: the whole outline on M1 to M7, nothing above
set outline [list 0 0 [$master getWidth] [$master getHeight]]
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        error "$name: obstruction on $layer"
    }
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $outline} {
        lappend covered $layer
    }
}
if {[lsort -unique $covered] ne {M1 M2 M3 M4 M5 M6 M7}} {
    error "$name: the outline is obstructed on [lsort -unique $covered], expected M1 to M7"
}

puts "handoff: $name has macro akialoa_tsu, [expr {[$master getWidth] / double($dbu)}] x\
    [expr {[$master getHeight] / double($dbu)}] um, with all $count signal pins in place,\
    [dict size $found] supply pin shapes of $supply_nets on M8 and M9 as in the database, and M1 to M7 obstructed"
