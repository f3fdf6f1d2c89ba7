# clocks: scan_clk at the four block pins, the ends of the SoC's scan clock tree
create_clock -name scan_clk -period 10000 [get_ports tsu*_scan_clk]
set_propagated_clock [get_clocks scan_clk]

set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan shift: every clock root of the blocks selects scan_clk, and clk_core is held low
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports tsu*_clk_core]

# drivers and loads; the abstracts carry the blocks' own derates, so none is set here
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# every data port, driven and sampled by the tester against the blocks' register arrival near the scan_clk mean
# (tester_latency, ps, by corner)
set inputs [get_ports {tsu*_scan_in[*] tsu*_scan_enable tsu*_ingress_data[*] tsu*_ingress_valid tsu*_div_sync}]
set_input_delay -clock scan_clk -max [expr {3000 + [dict get $tester_latency max]}] $inputs
set_input_delay -clock scan_clk -min [expr {0 + [dict get $tester_latency min]}] $inputs
set outputs [get_ports {tsu*_scan_out[*] tsu*_egress_data[*] tsu*_egress_valid tsu*_egress_tag[*] tsu*_egress_rdata[*]
    tsu*_egress_rvalid}]
set_output_delay -clock scan_clk -max [expr {3000 - [dict get $tester_latency max]}] $outputs
set_output_delay -clock scan_clk -min [expr {0 - [dict get $tester_latency min]}] $outputs

# resets
set resets [get_ports {tsu*_rst_core_n tsu*_rst_half_n tsu*_rst_qtr_n}]
set_input_delay -clock scan_clk 0 $resets
# each reset pin is asynchronous and reaches only the first stage of a synchronizer in its block, so the path is
# bounded rather than timed to a clock edge. The bound is 1.0 ns at both speed grades, as in the blocks' own shift
# constraints, because clk_core is held in shift.
set_max_delay 1000 -ignore_clock_latency -from $resets
# no hold check on an asynchronous pin; the synchronizer takes either value
set_false_path -hold -from $resets
