# Sourced after the func constraints in the stages that repair hold (and in the ECO stage's func rounds). The ingress
# hold is also checked from the clk_core pin edge, as the neighbours launch and as the hand-off figures count it:
# against a clock at the pin with no latency. The func constraints count the minimum from clk_qtr less its early source
# latency, so that the launch starts at the pin edge, but the timer then credits clock reconvergence pessimism on the
# path from the pin to the divider, which a neighbour's launch does not share: 11.0 ps on ingress_data[126] at FF in
# the final run of commit b247f2f, which read +9.8 ps at sign-off and -1.2 ps from the pin edge (Akialoa-TSU design
# review, finding 19). The check is added beside the constraints' own, so both must hold; the sign-off does not read
# it.
create_clock -name clk_qtr_pin -period [expr {4 * $core_period}] -waveform [list 0 [expr {2 * $core_period}]]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr_pin]
set_clock_uncertainty -hold 10 [get_clocks clk_qtr_pin]
set_input_delay -clock clk_qtr_pin -max 1600 -add_delay [get_ports {ingress_data[*] ingress_valid}]
set_input_delay -clock clk_qtr_pin -min 0 -add_delay [get_ports {ingress_data[*] ingress_valid}]
