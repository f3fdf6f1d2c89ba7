# one line per setup endpoint under TIMING_BOUND ps of slack, at one corner: slack, arrival, required, clocks, start,
# end and path length; ideal clocks and placement parasitics without TIMING_SPEF
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
foreach tag {LVT SLVT} {
    foreach flavour {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${flavour}_${tag}_${corner}_nldm_*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built [info exists ::env(TIMING_SPEF)]
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}

set out [open $::env(TIMING_OUT) w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 400000 -endpoint_path_count 1 \
        -slack_max $::env(TIMING_BOUND)] {
    set path [$path_end path]
    set pins [$path pins]

    # the launching register's clock pin, or the input port
    set start [get_full_name [lindex $pins end]]
    foreach pin [lreverse $pins] {
        if {[get_property $pin is_register_clock]} {
            set start [get_full_name $pin]
            break
        }
    }

    set launch "-"
    regexp {(clk_core|clk_half|clk_qtr|scan_clk)} [$path tag] launch
    set capture [$path_end target_clk]
    set capture [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
    puts $out [format "%.1f %.1f %.1f %s %s %s %s %d" [expr {[$path_end slack] * 1e12}] \
        [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end data_required_time] * 1e12}] \
        $launch $capture $start [get_full_name [$path_end pin]] [llength $pins]]
}
close $out
report_wns
report_tns
