set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
# The centre is taken on the database grid, since a macro column that starts half a unit off is rounded by
# place_macro towards its neighbour and then overlaps it.
set center_x [expr {(([$die xMin] + [$die xMax]) / 2 - round($::env(CLOCK_AXIS_SHIFT) * $dbu)) / double($dbu)}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# macros by master and instance name
set windows [dict create]
set replicas [dict create]
set profiles [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_128x64" && [regexp {^g_window\\?\[(\d+)\\?\]} $name -> index]} {
        dict set windows $index $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {^g_replica\\?\[(\d+)\\?\]} $name -> index]} {
        dict set replicas $index $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {^g_profile\\?\[(\d+)\\?\]} $name -> index]} {
        dict set profiles $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 911 "floorplan: macro $name ($master) has no place in the floorplan"
    }
}
foreach {kind found expected} [list window $windows 16 replica $replicas 2 profile $profiles 2] {
    if {[dict size $found] != $expected} {
        utl::error FLW 912 "floorplan: found [dict size $found] $kind macros, expected $expected"
    }
}

foreach {kind found} [list window $windows replica $replicas profile $profiles] {
    set master [[dict get $found 0] getMaster]
    set ${kind}_width [expr {[$master getWidth] / double($dbu)}]
    set ${kind}_height [expr {[$master getHeight] / double($dbu)}]
}
set channel 10.0
set gap 20.0
set pair_width [expr {2 * $window_width}]
set block_width [expr {2 * $pair_width + $channel}]

# Window rows: beams 0 and 1 along the north edge, beams 2 and 3 along the south edge, west to east. A beam block is
# two back-to-back pairs (R0 with its pins west, MY with its pins east) with a channel between them and beside them.
# The blocks stand either side of the gap at the centre of the south edge, and the north row keeps the same columns.
set west_block_x [expr {$center_x - $gap / 2 - $block_width}]
set east_block_x [expr {$center_x + $gap / 2}]
# place_macro puts the pins on the M4 tracks, so the rows are set on that pitch inside the core edges
set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set south_y [expr {ceil($core_y0 / $pitch) * $pitch}]
set north_y [expr {floor(($core_y1 - $window_height) / $pitch) * $pitch}]
foreach beam {0 1 2 3} {
    set block_x [expr {$beam % 2 ? $east_block_x : $west_block_x}]
    set row_y [expr {$beam < 2 ? $north_y : $south_y}]
    foreach part {0 1 2 3} {
        set x [expr {$block_x + ($part / 2) * ($pair_width + $channel) + ($part % 2) * $window_width}]
        set orient [expr {$part % 2 ? "MY" : "R0"}]
        place_macro -macro_name [[dict get $windows [expr {4 * $beam + $part}]] getName] \
            -location [list $x $row_y] -orientation $orient
    }
}
set rows_east [expr {$east_block_x + $block_width}]

# Replicas close the east end of the band, their pins facing the lanes across the rows' east channel. The profile
# macros follow east of them across a channel of their own. SSB and lags 0 to 255 go north of the centre line.
set column_gap 2.0
set replica_x [expr {$rows_east + $channel}]
set profile_x [expr {$replica_x + $replica_width + $channel}]
foreach index {0 1} {
    set y [expr {$index == 0 ? $center_y + $column_gap / 2 : $center_y - $column_gap / 2 - $replica_height}]
    place_macro -macro_name [[dict get $replicas $index] getName] -location [list $replica_x $y] -orientation R0
    set y [expr {$index == 0 ? $center_y + $column_gap / 2 : $center_y - $column_gap / 2 - $profile_height}]
    place_macro -macro_name [[dict get $profiles $index] getName] -location [list $profile_x $y] -orientation R0
}

set east_space [expr {$core_x1 - $profile_x - $profile_width}]
set west_space [expr {$west_block_x - $channel - $core_x0}]
utl::info FLW 913 [format "floorplan: %.1f um west of the window rows, %.1f um east of the profile macros" \
    $west_space $east_space]
if {$west_space < $channel || $east_space < $channel} {
    utl::error FLW 914 "floorplan: the macro columns do not fit the core ([format %.1f [expr {$core_x1 - $core_x0}]] um wide)"
}

# The tracker takes the replicas' read data and the peak results from the east and sends its delay to the tagger at the
# east edge, so global placement holds its registers east of the profile macros. The placer keeps every other cell out
# of the region, so it is released before the first legalization (region_release.tcl), and the cells that repair adds
# there later stay legal.
if {$::env(TRACKER_REGION) eq "east"} {
    set region [odb::dbRegion_create $block tracker]
    $region setRegionType INCLUSIVE
    set region_x [expr {$profile_x + $profile_width + 1.0}]
    odb::dbBox_create $region [expr {round($region_x * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
    set group [odb::dbGroup_create $region tracker]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_tracker.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    utl::info FLW 915 [format "floorplan: %d tracker cells held east of x = %.1f um" $members $region_x]
}

# keep-outs around every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round(1.0 * $dbu)}]
        $inst setHalo $halo $halo $halo $halo 0
        $inst setPlacementStatus LOCKED
    }
}

# The gap in the south row is kept free of macros, and a soft blockage keeps the placer's other cells out of it, so
# that the clock pins' registers and the reset synchronizers, which hub.tcl fixes there, stay beside their pins. Its
# edges are taken from the placed macros, which place_macro has put on the placement grid.
set gap_x0 [[[dict get $windows 11] getBBox] xMax]
set gap_x1 [[[dict get $windows 12] getBBox] xMin]
create_blockage -region [list [expr {$gap_x0 / double($dbu)}] $core_y0 [expr {$gap_x1 / double($dbu)}] \
    [expr {$south_y + $window_height}]] -soft
