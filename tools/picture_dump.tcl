read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_OUT) w]
set d [$block getDieArea]
puts $out "die [$d xMin] [$d yMin] [$d xMax] [$d yMax]"
set c [$block getCoreArea]
puts $out "core [$c xMin] [$c yMin] [$c xMax] [$c yMax]"
foreach b [$block getBlockages] { set x [$b getBBox]; puts $out "blockage [$x xMin] [$x yMin] [$x xMax] [$x yMax]" }
foreach inst [$block getInsts] {
    set x [$inst getBBox]
    set m [$inst getMaster]
    if {[$m isBlock]} {
        puts $out "macro [$x xMin] [$x yMin] [$x xMax] [$x yMax] [$inst getOrient] [$m getName]"
    } elseif {[string match "u_clock_gen.u_hub.*" [$inst getName]]} {
        puts $out "hub [$x xMin] [$x yMin] [$x xMax] [$x yMax]"
    } elseif {[$inst isPlaced]} {
        puts $out "cell [$x xMin] [$x yMin] [$x xMax] [$x yMax] [string match SDFH* [$m getName]]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set x [$bterm getBBox]
    set n [$bterm getName]
    set kind [expr {[string match ingress* $n] ? 1 : [string match egress* $n] ? 2 : [string match "clk_core" $n] ? 3 : 4}]
    puts $out "pin [$x xMin] [$x yMin] [$x xMax] [$x yMax] $kind"
}
# cells to mark, by the start of their names without escapes (PICTURE_MARKS, optional)
set marks [expr {[info exists ::env(PICTURE_MARKS)] ? $::env(PICTURE_MARKS) : {}}]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $marks {
        if {[string first $prefix $name] == 0} {
            set x [$inst getBBox]
            puts $out "mark [$x xMin] [$x yMin] [$x xMax] [$x yMax]"
            break
        }
    }
}
# wires of the nets to draw, by exact name (PICTURE_NETS, optional)
set nets [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : {}}]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts stderr "picture_dump: no routed net $name"
        exit 1
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                puts $out "wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
}
close $out
