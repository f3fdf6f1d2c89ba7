First run of the new base at 833.3 ps
=====================================

The sources of commit 1a02c20, with the changes of ``flow/eco.tcl`` and ``flow/Makefile.inc`` that this record
describes, built from synthesis to the ECO stage with ``CORE_PERIOD=833.3`` and eight threads into a build folder
that started empty (``make eco``, then ``make eco-final``). Sign-off ran at both grades on the ECO stage's database,
four threads each and side by side, with ``-D final=eco`` and without ``--record``. The clock report, scan shift,
four-state and phase benches, floorplan check, clock levels and both spare reports ran on the same database. The
hand-off and the integration trial were not run on it.

.. image:: speed-grade-development.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ``func``, 833.3 ps
     - Hold
     - Note
   * - Synthesis
     - -
     - -
     - 50,704 cells, 12,818.8 um2 with the macros; start 51.75%, 52.42% with 170 um2 of spares
   * - Tree stage repair (both corners loaded)
     - -3.7 ps
     - -
     - 491 cells resized, 188 buffers
   * - Hold stage at FF
     - -
     - +19.8 ps
     - 19 SLVT buffers on ``div_sync``, +28.0 ps there
   * - Global route, last setup stage
     - -20.9 ps (11 endpoints, ``u_peak.power[39]``)
     - +0.9 ps at FF
     - no overflow
   * - Detailed route
     - -5.3 ps, extracted
     - -17.3 ps at SS
     - 0 violations, 579,328 vias
   * - ECO stage, check rounds
     - -1.8 ps
     - -13.3 ps at SS, +7.0 ps at FF
     - 
   * - ECO stage, final rounds
     - -18.7 ps
     - +1.3 ps at SS, +9.6 ps at FF
     - see below

ECO stage
---------

The check round at SS first stopped inside setup repair::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_peak.u_square_q.cross_product\[0\]$_DFF_P_/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_57986_/Y' and net '_18680_' at grid (43035, 100035): found route to 1 pins, expected 3

Rebuffering builds its trees from the global route, which the earlier rounds' incremental routes had left without
some pins. The rounds that route their change now repair setup with sizing and Vt alone (``-skip_buffering
-skip_gate_cloning``), and the ECO stage ran again from the routed database.

Its check round at SS then left two things. Setup was -2.0 ps after its route, against +4.8 ps placed, and hold repair
at SS stopped on one pin (RSZ-0064, -13.3 ps): ``u_writer.window_write_data[128]``'s scan input, which ``scan_in[7]``
drives in ``func`` under the tester timing of the Akialoa-TSU specification, Timing budgets. Two final rounds were
added, setup at SS with a margin of 10 ps and hold at SS with a delay cell on each pin that repair leaves, then hold at
FF. ``flow/eco.tcl`` was changed while the last check round was running. That round had written its database and then
stopped on the changed script, so the final rounds were started on its database with ``make eco-final``, the target
that ``make eco`` now ends with.

The delay cell (``HB4xp67``) mended hold at SS and broke setup on the same pin. At 833.3 ps that path has a window of
72 ps at SS: the input may change from 0 to 500 ps after the mean ``clk_core`` arrival (279.4 ps), hold at the
``clk_qtr`` register, 72 ps later than that mean, needs 86 ps of delay, and setup one ``clk_core`` period later, less
the 120 ps of ``clk_qtr`` uncertainty, allows 158 ps. With the 73 ps that it had, the delay cell took the path to
about 153 ps placed and -18.7 ps routed.

Sign-off
--------

At 1.0 GHz (``signoff/akialoa_tsu.toml``, signoff 1.6d) 28 checks passed and ``record`` failed, since
``runs/signoff.csv`` still holds release 2.1's figures and this run did not record (setup at SS +146.4 ps against
+25.1 recorded). ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` were not applicable. At 1.2 GHz
(``signoff/akialoa_tsu_1g2.toml``) 27 passed, and ``slack`` and ``record`` failed::

   FAIL  slack  setup/func/SS: -0.020325 ns (at least 0), scan_in[7] to u_writer.window_write_data[128]$_SDFF_PP1_/SI;
                2 of 14992 endpoints miss, by 0.02117 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
     - Release 2.1 at 1.0 GHz
   * - Setup at SS, ``func``
     - +146.4 ps
     - -20.3 ps
     - +25.1 ps
   * - Setup at TT / FF, ``func``
     - +193.7 / +222.6 ps
     - +27.0 / +55.9 ps
     - +202.8 / +242.4 ps
   * - Hold at SS / TT / FF, ``func``
     - +3.1 / +13.8 / +9.6 ps
     - the same
     - +24.5 / +17.2 / +9.4 ps
   * - Hold at FF, ``shift``
     - +9.6 ps
     - the same
     - +10.2 ps
   * - Power at SS (workload)
     - 118.85 mW
     - 133.85 mW
     - 118.49 mW
   * - Static IR drop
     - 2.03%
     - 2.36%
     - 2.03%
   * - Cell area, synthesized cells
     - 7,829.3 um2, 50,684
     - the same
     - 7,725.0 um2, 51,171
   * - Wire, DRC
     - 365,340 um, 0
     - the same
     - 372,995 um, 0
   * - Port register skew
     - 34.6 ps
     - the same
     - 24.5 ps

Clock report: 1,246 crossing pairs, 1 over 80 ps (82.0 ps, ``u_config.power_shift[3]`` on ``clk_qtr`` at 357.3 ps
into ``u_correlator.search_power_shift[3]`` on ``clk_core`` at 270.2 ps). Late means at SS 327.4 / 336.3 / 345.7 ps,
skew 69.8 / 55.0 / 62.6 ps, insertion 344.4 / 347.8 / 361.4 ps against 350 / 420 / 420 ps. The ECO stage's root
balance put a root buffer on ``clk_core`` (283.3 to 300.2 ps) and then one on ``clk_qtr`` (301.5 to 322.3 ps), since
the target that ``clk_core`` set with its 10 ps offset moved up with it. ``clk_qtr`` then ran 18 ps after ``clk_core``
on average, and ``clk_core``'s latest sink stood 5.6 ps under its limit. SLVT 3.6% (2,144 of 59,126 standard cells),
utilization 58.2%.

The scan shift through all eight chains, the four-state and phase benches, the floorplan check and the clock levels
passed. The spare report passed, with 1,132 spares, 1.91% of the placed cells. With release 2.1's 13 cells taken
(``SPARE_TAKEN``), 4 of 6,113 registers have no unused spare of some type within 30 um, all four short of an
``AO22x1`` (worst 30.1 um), against 420 on release 2.0's base.

Open
----

- Setup at 833.3 ps: ``scan_in[7]`` into ``u_writer.window_write_data[128]`` in ``func`` (-18.7 ps) needs a delay in
  its 72 ps window, which one ``HB4xp67`` overshoots. ``u_peak.u_square_q.square[39]`` (-0.8 ps) is the only
  functional path under zero.
- The crossing pair at 82.0 ps: the root balance's aim moves with ``clk_core``, so a root buffer on ``clk_core`` pulled
  ``clk_qtr`` after it.
- Not run on this database: the hand-off of either grade and the integration trial.
