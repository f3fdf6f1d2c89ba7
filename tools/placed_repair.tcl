# setup at one corner on a placed database with ideal clocks, before and after one setup repair in memory, with the
# SLVT share after it; the database is not written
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
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
report_wns
report_tns

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
estimate_parasitics -placement
report_wns
report_tns

# SLVT share of the standard cells, taps, fill and decap left out
set slvt 0
set cells 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAP|DECAP|FILL)} $master] || ![string match *_ASAP7_75t_* $master]} {
        continue
    }
    incr cells
    if {[string match *_75t_SL $master]} {
        incr slvt
    }
}
puts [format "SLVT %d of %d standard cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
