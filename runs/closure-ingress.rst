Ingress hold from the pin edge at global route
==============================================

The final run of commit b247f2f passed sign-off, but its ``ingress_data`` hold at FF, counted from the ``clk_core``
pin edge as the hand-off and the integration trial count it, read -1.2 ps (block) and -1.3 ps (top level) where the
sign-off read +9.8 ps. The two reports of ``ingress_data[126]`` differ only in 11.0 ps of clock reconvergence
pessimism that the sign-off credits on the path from the pin to the divider (run record Final run of the closure flow
at commit b247f2f; Akialoa-TSU design review, finding 19).

Fix
---

Commit 7a95162 adds ``flow/ingress_pin_edge.tcl``: in ``func`` the hold stages at global route also check ingress
against a clock at the pin without latency (minimum input delay 0, hold uncertainty 10 ps), beside the constraints'
own check. The sign-off does not read it. The ECO stage's ``func`` rounds source the same file.

Run
---

Variant ``fix3``: the flow of commit 7a95162, started from the final run's clock tree database (``4_cts.odb`` and
everything before it copied, every later stage run again: global route, the balance and repair stages, detailed
route, fill and GDS) on 7 threads, then ``signoff run`` (6 threads), the clock report, ``make handoff`` and the
integration trial. It is not a clean-checkout ``make signoff``. The scan shift simulation, the four-state benches and
the floorplan check were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final run (b247f2f)
     - ``fix3`` (7a95162)
   * - Hold buffers of the ``func`` stage at global route
     - 34 (-7.4 to +20.0 ps)
     - 123 (-7.4 to +20.0 ps)
   * - Sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (``record`` compared its figures with the final run's in ``runs/signoff.csv`` and
       passed)
   * - Setup at SS
     - +22.1 ps
     - +15.6 ps
   * - Hold at FF
     - +2.5 ps
     - +2.6 ps (the same ``clk_half`` path in the tracker)
   * - ``ingress_data`` hold at FF: sign-off / block at the pin edge / top level
     - +9.8 / -1.2 / -1.3 ps
     - +25.9 / +15.0 / +14.8 ps
   * - ``ingress_data`` hold at SS: block at the pin edge / top level
     - +72.8 / +72.6 ps
     - +88.4 / +88.2 ps
   * - Negative figures at the top level, SS and FF
     - 4 (``ingress_data`` hold at FF, one for each instance)
     - 0
   * - Cell area, wire
     - 7,703.4 um2, 381,884 um
     - 7,712.5 um2, 3.8181e+05 um
   * - Skew ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 87.3 / 99.5 / 83.0 ps
     - 87.4 / 100.9 / 81.6 ps
   * - Insertion
     - 428.4 / 432.2 / 425.0 ps
     - 428.2 / 433.4 / 423.6 ps
   * - Crossing pairs over 80 ps
     - 0 of 1,174 (worst 72.8 ps)
     - 0 of 1,174 (worst 72.3 ps)

The integration trial passed (92 port group figures within 5 ps of the block's at SS and FF, flat checks within
0.5 ps, both negative cases failing as they must) and now reports no negative figure. The 89 further hold buffers cost
9.1 um2 and 6.5 ps of setup at SS, which stays met. The change has not run in a clean-checkout ``make signoff``;
release 1.1 is the final run of b247f2f and keeps the -1.2 ps.
