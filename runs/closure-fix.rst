Closure flow from the final run's placement
===========================================

The flow of commit 0c9e312 (the third pass's tree settings, no repair by the flow at global route, a slew repair at SS
in the project's global-route stage) was run from the final run's placement (``3_place.odb`` of the clean-checkout
run, copied into the variant ``fix``) through clock tree, global route, detailed route and GDS, stage by stage in the
order of ``make``, on 7 threads. It is not a clean-checkout ``make signoff``. The sign-off (``signoff run -D final=fix``)
and the clock report ran on its result.

.. code-block:: text

   [INFO FLW-0970] clock balance: target 397 ps, means before clk_core 397 clk_half 413 clk_qtr 417 ps
   [INFO FLW-0971] clock balance: 0 buffers added, 2 removed, means after clk_core 397 clk_half 389 clk_qtr 396 ps
   OPEN  electrical   fail slew/func/SS: 60 pins over; worst u_egress.egress_data[94]$_SDFF_PN0_/SI 0.4098 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.035534 ns (at least 0), div_sync to u_clock_gen.div_sync_q$_DFF_P_/D
   PASS  clocks       (clock-pin slew and port register skew met)

.. list-table::
   :header-rows: 1

   * - Figure
     - Final run (b75b369)
     - From its placement with 0c9e312
   * - ``div_sync`` setup at SS
     - -98.8 ps
     - -35.5 ps
   * - Worst hold, both modes, FF
     - +7.9 ps
     - +8.9 ps
   * - Slew misses at SS
     - 23, worst 0.363 ns
     - 60, worst 0.410 ns
   * - Clock-pin slew at TT, port register skew at FF
     - 92.7 ps, 53.6 ps (fail)
     - met
   * - Skew, ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 125.4 / 76.6 / 142.9 ps
     - 96.3 / 97.3 / 86.6 ps
   * - Insertion
     - 456.4 / 429.0 / 481.9 ps
     - 437.3 / 431.0 / 429.2 ps
   * - Means
     - 403.1 / 402.0 / 411.0 ps
     - 397.9 / 396.5 / 400.7 ps
   * - Crossing pairs over 80 ps
     - 4, worst 100.1 ps
     - 62

The tree settings of the third pass cured the clock-pin slew and the port register skew and lowered the skew of
``clk_core`` and ``clk_qtr``. ``div_sync`` still carries 10 delay cells: the clock tree stage's own repair
(``repair_timing_helper`` in ``flow/cts_finish.tcl``) also runs with both corners loaded and inserted 375 hold buffers
there, before the one-corner hold stage. The next change is to repair only setup in that session and leave hold to the
one-corner stages, and to repair slew once more after the last hold stage at global route. Neither has run. The
crossing pairs over 80 ps rose to 62 although the means met within 4 ps, since the skew of ``clk_half`` rose.

The sign-off of this result ended ``SIGNOFF FAIL akialoa_tsu (not signed off): 25 passed; failed: clocks, record;
open: slack, electrical``. ``clocks`` failed only because the pending list of that moment still held its row
(``nothing fails under the pending row akialoa_tsu:clocks: remove the row``), which is now removed, and ``record``
because ``runs/signoff.csv`` holds the final run's figures. DRC, LVS, IR, routing, gate simulation, equivalence,
crossings, bench, coverage and mutants passed.

.. image:: route-fix.png
   :width: 600
