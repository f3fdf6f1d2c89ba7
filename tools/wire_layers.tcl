# Wire length and via count by layer over the signal and clock nets of a routed database, and the same for a list of
# nets (WIRES_NETS, a file of net names, optional).
# Run as: WIRES_DB=build/.../6_final.odb [WIRES_NETS=nets.txt] openroad -exit -no_init -threads 1 tools/wire_layers.tcl
read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tally {nets} {
    set lengths [dict create]
    set vias [dict create]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set name [expr {$via eq "NULL" ? [[[$shape getVia] getTopLayer] getName] : [[$via getBottomLayer] getName]}]
                    dict incr vias $name
                } else {
                    set layer [[$shape getTechLayer] getName]
                    set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                    dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
                }
            }
        }
    }
    return [list $lengths $vias]
}

proc show {label nets} {
    lassign [tally $nets] lengths vias
    foreach layer [lsort [dict keys $lengths]] {
        puts [format "%s wire %-4s %12.1f um" $label $layer [expr {[dict get $lengths $layer] / double($::dbu)}]]
    }
    foreach layer [lsort [dict keys $vias]] {
        puts [format "%s vias from %-4s %9d" $label $layer [dict get $vias $layer]]
    }
}

show all [$block getNets]
if {[info exists ::env(WIRES_NETS)]} {
    set stream [open $::env(WIRES_NETS)]
    set nets {}
    foreach name [split [string trim [read $stream]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts stderr "wire_layers: no net $name"
            exit 1
        }
        lappend nets $net
    }
    close $stream
    show listed $nets
}
