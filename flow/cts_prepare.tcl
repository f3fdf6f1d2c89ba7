# clock wires estimated on M5
set_wire_rc -clock -layer M5

# The common trunk from the clk_core pin to the hub gets double spacing. Its width stays at the minimum, because the
# kit's W.3 rules bar a wire width that is an even multiple of the minimum on M4 to M7.
create_ndr -name clock_trunk -spacing {*2}
assign_ndr -ndr clock_trunk -net clk_core

# The macros' clock pins leave their nets for the tree build, since the builder would give them a macro tree of their
# own that arrives apart from the registers. cts_finish.tcl hangs each on a leaf of its net's register tree.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 981 "clock tree: [llength $::macro_clock_pins] macro clock pins taken off for the build"

# The hub's divider flops and the inverter on the clk_qtr path are clock cells, so they get SLVT cells of the strongest
# drive, as the tree buffers do. Synthesis mapped them to x1 LVT cells, which put about 120 ps between the clk_core
# root and the divided roots. They leave their fixed sites, and the legalization after the build moves them to the
# nearest free ones.
set hub_flops 0
foreach inst [$block getInsts] {
    if {[string match "u_clock_gen.u_hub.count*" [$inst getName]] && [[$inst getMaster] getName] ne "DFFHQNx3_ASAP7_75t_SL"} {
        $inst swapMaster [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_SL]
        $inst setPlacementStatus PLACED
        incr hub_flops
    }
}
set qtr_input [[[$block findInst u_clock_gen.u_hub.u_mux_qtr.u_mux] findITerm A1] getNet]
set qtr_driver [[$qtr_input getFirstOutput] getInst]
if {[string match "INV*" [[$qtr_driver getMaster] getName]]} {
    $qtr_driver swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
    $qtr_driver setPlacementStatus PLACED
}
utl::info FLW 980 "clock tree: $hub_flops divider flops and the clk_qtr inverter [$qtr_driver getName] sized up"

# The clock gates drive the roots of their own trees, which x1 LVT gates did in 22 to 27 ps.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
        $inst setPlacementStatus PLACED
        incr gates
    }
}
utl::info FLW 979 "clock tree: $gates clock gates sized up"
