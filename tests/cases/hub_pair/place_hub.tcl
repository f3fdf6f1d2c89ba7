# Writes a placed database of the clock hub's shape with one register pair crossing from clk_core into clk_half, or
# from clk_half into clk_core when HUB_LAUNCH is clk_half.
set core_stages $env(HUB_CORE_STAGES)
set half_stages $env(HUB_HALF_STAGES)
set platform $env(FLOW_HOME)/platforms/asap7
set buffer BUFx2_ASAP7_75t_L
set root BUFx4_ASAP7_75t_L
set flop DFFHQNx1_ASAP7_75t_L

# netlist, each tree a chain of buffers from its root
set lines {}
lappend lines "module hub_pair (clk_core, data_in, data_out);"
lappend lines "  input clk_core;" "  input data_in;" "  output data_out;"
lappend lines "  wire core_root, half_source, half_root, crossing;"
lappend lines "  $root u_core_root (.A(clk_core), .Y(core_root));"
lappend lines "  $flop u_divider (.CLK(core_root), .D(half_source), .QN(half_source));"
lappend lines "  $root u_half_root (.A(half_source), .Y(half_root));"
set order {u_core_root u_divider u_half_root}
foreach {side stages} [list core $core_stages half $half_stages] {
    set previous ${side}_root
    for {set i 0} {$i < $stages} {incr i} {
        lappend lines "  wire ${side}_tree_$i;"
        lappend lines "  $buffer u_${side}_buffer_$i (.A($previous), .Y(${side}_tree_$i));"
        set previous ${side}_tree_$i
        lappend order u_${side}_buffer_$i
    }
    dict set leaf $side $previous
}
lassign {core half} launch_side capture_side
if {[info exists env(HUB_LAUNCH)] && $env(HUB_LAUNCH) eq "clk_half"} {
    lassign {half core} launch_side capture_side
}
lappend lines "  $flop u_launch (.CLK([dict get $leaf $launch_side]), .D(data_in), .QN(crossing));"
lappend lines "  $flop u_capture (.CLK([dict get $leaf $capture_side]), .D(crossing), .QN(data_out));"
lappend lines "endmodule"
lappend order u_launch u_capture
set netlist [file rootname $env(HUB_OUT)].v
set channel [open $netlist w]
puts $channel [join $lines "\n"]
close $channel

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $netlist
link_design hub_pair
initialize_floorplan -die_area {0 0 40 20} -core_area {2 2 38 18} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Cells stand 2 um apart along every other row, the hub at the west end, so that every net has some wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set column 0
set row 0
foreach name $order {
    if {$column == 16} {
        set column 0
        incr row 2
    }
    lassign [[lindex $rows $row] getOrigin] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {$x + $column * 2 * $dbu}] $y
    $inst setPlacementStatus PLACED
    incr column
}
write_db $env(HUB_OUT)
