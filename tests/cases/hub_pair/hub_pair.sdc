create_clock -name clk_core -period 1000 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 3 5} [get_pins u_half_root/Y]
# Propagated here, ahead of the parasitic estimate, which leaves the nets of an ideal clock without wire.
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
