# Hold at the fast corner alone, under the func constraints, after the shift stage. With both corners in one session the
# divided clocks take the slow corner's latency up to the divider at the fast corner too, so the flow's own repair
# works on misses that sign-off does not see and leaves some that it does.
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# div_sync has a window, hold at FF against setup at SS, that HB4xp67 cells, about twice as slow at SS as at FF, leave
# only at 1.0 GHz. SLVT buffers, about 1.6 times as slow, give its hold delay ahead of the general repair, which then
# finds the pin above its margin.
set margin $::env(HOLD_SLACK_MARGIN)
set div_sync_pin [get_pins -of_objects [get_cells {u_clock_gen.div_sync_q*}] -filter "direction == input && name == D"]
set div_sync_buffers 0
while {$div_sync_buffers < 40} {
    set slack [get_property $div_sync_pin slack_min]
    if {$slack >= $margin} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $div_sync_pin \
        -buffer_name "div_sync_hold_[incr div_sync_buffers]" -net_name "div_sync_hold_net_$div_sync_buffers"
    estimate_parasitics -placement
}
utl::info FLW 1028 [format "hold finish: %d SLVT buffers on div_sync, hold slack %.1f ps at FF" $div_sync_buffers $slack]

repair_timing -hold -hold_margin $margin -verbose

# Repair can stop at a few endpoints (RSZ-0064), mostly port paths that need several delay cells. Each endpoint still
# under zero gets one delay cell at its pin in a round, and repair runs again.
set serial 0
for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        utl::info FLW 996 "hold finish: round $round, delay cell at $pin"
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
            -buffer_name "hold_finish_[incr serial]" -net_name "hold_finish_net_$serial"
    }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $margin
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/4_cts.odb
utl::info FLW 997 "hold finish: $serial delay cells at endpoints, written to 4_cts.odb"
