set liberty $::env(HANDOFF_LIBERTY)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set reference [dict get {func clk_core shift scan_clk} $mode]
# inputs with setup and hold arcs; scan_enable is held low in func
set synchronous [dict get {func {ingress_* div_sync scan_in*} shift {ingress_* div_sync scan_in* scan_enable}} $mode]
set library $::env(HANDOFF_LIBRARY)
set name [file tail $liberty]
read_liberty $liberty

if {[llength [get_libs *]] != 1 || [get_libs -quiet $library] eq ""} {
    error "$name: expected one library, $library"
}
set cell [get_lib_cells -quiet $library/akialoa_tsu]
if {$cell eq ""} {
    error "$name: no cell akialoa_tsu"
}

# operating point of the corner's own cell library
proc nominal {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] ||
        ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
        error "[file tail $file]: no nom_voltage or nom_temperature"
    }
    return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}
set operating [nominal $liberty]
if {$operating ne [nominal $::env(HANDOFF_REFERENCE_LIB)]} {
    error "$name: written at $operating (V, C), not at the corner of [file tail $::env(HANDOFF_REFERENCE_LIB)]"
}

set channel [open $liberty]
set text [read $channel]
close $channel

# a func view names its speed grade, that of the hand-off
if {$mode eq "func"} {
    if {![regexp {Speed grade [0-9.]+ GHz: clk_core at ([0-9.]+) ps} $text -> grade]} {
        error "$name: no speed grade in the header"
    }
    if {abs($grade - $::env(HANDOFF_PERIOD)) > 0.01} {
        error "$name: written for clk_core at $grade ps, the hand-off's grade is $::env(HANDOFF_PERIOD) ps"
    }
}

# Every arc is a table, and the load index spans the outputs' stated range of 5 to 30 fF.
if {[regexp {\(scalar\)} $text]} {
    error "$name: scalar arcs, expected tables over transition and load"
}
if {![regexp {lu_table_template \(delay_template\) \{[^\}]*index_2 \("([^"]*)"\)} $text -> loads]} {
    error "$name: no load index in delay_template"
}
set loads [lsort -real [split [string map {" " ""} $loads] ,]]
if {[lindex $loads 0] > 5 || [lindex $loads end] < 30} {
    error "$name: the load index [join $loads {, }] fF does not span 5 to 30 fF"
}

# ports against the pin order of the database
set expected {}
set channel [open $::env(HANDOFF_PINS)]
gets $channel
while {[gets $channel line] >= 0} {
    dict set expected [lindex $line 0] [lindex $line 1]
}
close $channel
set found {}
foreach port [get_lib_pins $library/akialoa_tsu/*] {
    if {[$port is_bus] || [get_name $port] in {VDD VSS}} continue
    dict set found [get_name $port] [get_property $port direction]
}
dict for {port direction} $expected {
    if {![dict exists $found $port]} {
        error "$name: no port $port"
    }
    if {[dict get $found $port] ne $direction} {
        error "$name: port $port is [dict get $found $port], the database has $direction"
    }
}
if {[dict size $found] != [dict size $expected]} {
    error "$name: [dict size $found] ports, the database has [dict size $expected]"
}

# arcs by role, rise and fall, at each port
set constant {}
set channel [open $::env(HANDOFF_CONSTANT)]
while {[gets $channel line] >= 0} {
    lappend constant [lindex $line 0]
}
close $channel
set arcs {}
set tree {}
foreach arc [$cell timing_arc_sets] {
    set role [$arc role]
    if {[string match {*clock tree path} $role]} {
        lappend tree $role
        continue
    }
    if {$role ne "width" && [[$arc from] name] ne $reference} {
        error "$name: arc $role from [[$arc from] name] to [[$arc to] name], expected from $reference"
    }
    foreach timing [$arc timing_arcs] {
        dict set arcs [[$arc to] name] $role [$timing to_edge_name] 1
    }
}
if {[llength [lsort -unique $tree]] != 2} {
    error "$name: the clock port lacks its minimum and maximum clock tree path"
}
if {![dict exists $arcs $reference width]} {
    error "$name: $reference has no pulse width check"
}

# every synchronous input needs setup and hold for both data edges, every reset a setup bound, and every egress and
# scan output a clock-to-output arc for both edges unless the layout ties it
proc require {port role} {
    upvar arcs arcs name name missing missing
    foreach edge {rise fall} {
        if {![dict exists $arcs $port $role $edge]} {
            lappend missing "$port $role $edge"
        }
    }
}
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set missing {}
set counts {}
dict for {port direction} $expected {
    regsub {\[\d+\]$} $port {} group
    if {[matches $synchronous $port]} {
        require $port setup
        require $port hold
        dict incr counts $group
    } elseif {$port in {rst_core_n rst_half_n rst_qtr_n}} {
        require $port setup
        dict incr counts $group
    } elseif {[string match egress_* $port] || [string match scan_out* $port]} {
        if {$port in $constant} {
            if {[dict exists $arcs $port]} {
                lappend missing "$port is tied in the layout but has an arc"
            }
            continue
        }
        require $port {Reg Clk to Q}
        dict incr counts $group
    } elseif {[dict exists $arcs $port] && $port ne $reference} {
        lappend missing "$port has an arc, but is not a timed port"
    }
}
if {[llength $missing]} {
    foreach line [lrange $missing 0 19] {
        puts "handoff: $name: $line"
    }
    error "$name: [llength $missing] arcs missing or out of place"
}
puts "handoff: $name loads as $library at $operating (V, C), [dict size $found] ports,\
    [llength [$cell timing_arc_sets]] arc sets, tables over loads of [join $loads {, }] fF"
puts "handoff: $name times [join [lmap {group count} $counts {expr {$count > 1 ? "$group ($count bits)" : $group}}] {, }];\
    tied outputs without arcs: [expr {[llength $constant] ? [join $constant { }] : "none"}]"
