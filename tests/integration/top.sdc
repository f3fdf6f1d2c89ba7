# clocks: clk_core at the four block pins, the ends of the SoC's balanced tree, at the period of the blocks' speed
# grade (core_period, ps)
create_clock -name clk_core -period $core_period [get_ports tsu*_clk_core]
set_propagated_clock [get_clocks clk_core]
# clk_qtr of the neighbours at the block pins: it rises on the clk_core edge that div_sync makes the clk_qtr edge of
# every block, so it is a virtual clock aligned with clk_core
create_clock -name soc_qtr -period [expr {4 * $core_period}] -waveform [list 0 [expr {2 * $core_period}]]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks soc_qtr]
set_clock_uncertainty -hold 10 [get_clocks {clk_core soc_qtr}]
# the blocks register ingress on their own clk_qtr, so the capture takes clk_qtr's uncertainty
set_clock_uncertainty -setup 120 -from [get_clocks soc_qtr] -to [get_clocks clk_core]
set_clock_uncertainty -hold 10 -from [get_clocks soc_qtr] -to [get_clocks clk_core]

# functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports tsu*_scan_enable]
set_case_analysis 0 [get_ports tsu*_scan_clk]

# drivers and loads; the abstracts carry the blocks' own derates, so none is set here
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ingress and egress against the neighbours' clk_qtr
set ingress [get_ports {tsu*_ingress_data[*] tsu*_ingress_valid}]
set_input_delay -clock soc_qtr -max 1600 $ingress
set_input_delay -clock soc_qtr -min 0 $ingress
set egress [get_ports {tsu*_egress_data[*] tsu*_egress_valid tsu*_egress_tag[*] tsu*_egress_rdata[*] tsu*_egress_rvalid}]
set_output_delay -clock soc_qtr -max 2000 $egress
set_output_delay -clock soc_qtr -min 0 $egress
# The abstracts relate ingress and egress to clk_core, but a block samples ingress and launches egress only on the
# clk_core edge on which its clk_qtr rises, so each transfer spans four clk_core periods. div_sync aligns that edge
# with the neighbours' clk_qtr, and the blocks' benches check the pass-through latency at all four div_sync phases.
set_multicycle_path -setup 4 -end -from [get_clocks soc_qtr] -to [get_clocks clk_core]
set_multicycle_path -hold 3 -end -from [get_clocks soc_qtr] -to [get_clocks clk_core]
set_multicycle_path -setup 4 -start -from [get_clocks clk_core] -to [get_clocks soc_qtr]
set_multicycle_path -hold 3 -start -from [get_clocks clk_core] -to [get_clocks soc_qtr]

# divider phase
set_input_delay -clock clk_core -max 500 [get_ports tsu*_div_sync]
set_input_delay -clock clk_core -min 0 [get_ports tsu*_div_sync]

# scan data in func, against the blocks' register arrival near the clk_core mean (tester_latency, ps, by corner)
set_input_delay -clock clk_core -max [expr {500 + [dict get $tester_latency max]}] [get_ports {tsu*_scan_in[*]}]
set_input_delay -clock clk_core -min [expr {0 + [dict get $tester_latency min]}] [get_ports {tsu*_scan_in[*]}]
set_output_delay -clock clk_core -max [expr {100 - [dict get $tester_latency max]}] [get_ports {tsu*_scan_out[*]}]
set_output_delay -clock clk_core -min [expr {0 - [dict get $tester_latency min]}] [get_ports {tsu*_scan_out[*]}]

# resets
set resets [get_ports {tsu*_rst_core_n tsu*_rst_half_n tsu*_rst_qtr_n}]
set_input_delay -clock clk_core 0 $resets
# each reset pin is asynchronous and reaches only the first stage of a synchronizer in its block, so the path is
# bounded by one clk_core period rather than timed to a clock edge
set_max_delay $core_period -ignore_clock_latency -from $resets
# no hold check on an asynchronous pin; the synchronizer takes either value
set_false_path -hold -from $resets
