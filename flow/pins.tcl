set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set center_x [expr {($die_x0 + $die_x1) / 2 - $::env(CLOCK_AXIS_SHIFT)}]

# ports by query, each bus in bit order
proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 901 "pins: no port of bus $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port {block name} {
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 902 "pins: no port $name"
    }
    return $name
}

# Pins go on the routing tracks of their layer, spread evenly from first to last.
proc place_along {names edge first last} {
    lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    if {$edge in {west east}} {
        set layer M4
        set offset 0.012
        set pitch 0.048
        set size {0.24 0.024}
    } else {
        set layer M5
        set offset 0.012
        set pitch 0.048
        set size {0.024 0.24}
    }
    set i 0
    foreach name $names {
        set along [expr {$first + $i * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list $die_x0 $along] }
            east  { set location [list $die_x1 $along] }
            south { set location [list $along $die_y0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr i
    }
}

set corner 2.0

# ingress on the west edge, valid between beams 1 and 2
set ingress [bus_bits $block ingress_data]
set west [concat [lrange $ingress 0 63] [port $block ingress_valid] [lrange $ingress 64 end]]
place_along $west west [expr {$die_y0 + $corner}] [expr {$die_y1 - $corner}]

# egress on the east edge
set east [concat [bus_bits $block egress_data] [port $block egress_valid] [bus_bits $block egress_tag] \
    [bus_bits $block egress_rdata] [port $block egress_rvalid]]
place_along $east east [expr {$die_y0 + $corner}] [expr {$die_y1 - $corner}]

# clocks, div_sync, resets and scan control in the gap of the south macro row, clk_core at the centre
place_along [lmap name {rst_core_n rst_half_n scan_mode div_sync} {port $block $name}] south \
    [expr {$center_x - 6.0}] [expr {$center_x - 1.5}]
place_along [list [port $block clk_core]] south $center_x $center_x
place_along [lmap name {scan_clk scan_enable rst_qtr_n} {port $block $name}] south \
    [expr {$center_x + 1.5}] [expr {$center_x + 6.0}]

# scan data beside the macro rows, chains running west to east
place_along [bus_bits $block scan_in] south [expr {$die_x0 + $corner}] [expr {$die_x0 + $corner + 7.0}]
place_along [bus_bits $block scan_out] south [expr {$die_x1 - $corner - 7.0}] [expr {$die_x1 - $corner}]

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    utl::error FLW 903 "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}
