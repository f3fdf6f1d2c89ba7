Layout and ECO stage of the RTL with the loop filter's rate bound, commit a839417
=================================================================================

The RTL of commit a839417, in which the loop filter holds ``RATE`` and ``INTEG`` from -2^30 to 2^30 - 1 (Akialoa-TSU
specification, Loop filter), was built from synthesis to GDS and through the ECO stage with ``make eco THREADS=8
FLOW_THREADS=8`` into a build folder that started empty (16:18 to 19:39 UTC), from a worktree of that commit. The flow
and ECO scripts are those of commit 4d6613d, unchanged since. The flow shared the machine with the bench, the mutants,
``make rtl-proof`` and ``make ci`` on three or four threads. The sign-off and the project's scripts ran on the ECO
stage's database from worktrees of commits 09bedff and f296fd5, which change only the bench and the documents.

.. image:: rate-bound.png
   :width: 600

The picture shows the ECO stage's database.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ``func``, 833.3 ps
     - Hold
     - Note
   * - Synthesis
     - -
     - -
     - 50,338 cells (50,565 for the RTL of commit 196638d); ``make rtl-proof`` on this netlist passed (outputs
       266/266, registers 6,036/6,036, clocks 6,036/6,036, macro inputs 2,602/2,602, 255/255 constants and copies)
   * - Tree stage balance (placement estimates)
     - -
     - -
     - means 224 / 312 / 309 ps before, 309 / 312 / 309 ps after 4 root buffers; 204 trim buffers
   * - Hold stage at FF
     - -
     - no delay cell needed
     -
   * - Global route, last setup stage
     - -59.5 ps
     - -
     - no overflow
   * - Detailed route and final report
     - -41.7 ps (TNS -238.2 ps)
     - -
     - 0 violations after the detailed route (37.8 minutes), 577,103 vias

ECO stage
---------

The balance round added no root buffer (means 306.0 / 311.3 / 314.5 ps). The late step took one of the trim stage's
delay buffers off ``clk_core``'s latest sink, and the speed step then resized one trunk buffer, which is the first time
the speed step has acted inside the ECO stage::

   [INFO FLW-0989] eco late: clk_core latest sink u_correlator.profile_data[31]$_SDFFCE_PP0P_/CLK at 346.8 ps
                   (aim 342.0), clock_pad_127 taken out
   [INFO FLW-1032] eco late: clk_core latest sink g_window[5].u_window.u_macro/rclk at 343.5 ps (aim 342.0),
                   clock_trunk_clk_core_free_5 BUFx12_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL: 335.9 ps, skew 76.9 ps,
                   worst crossing 68.3 ps

No pair needed the crossing step, and every domain was within the leaf skew step's 78 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
   * - Shift hold, FF
     - hold -3.3 ps
     - hold +10.3 ps
   * - Func hold, FF (routes the changes)
     - setup +98.6 ps, hold -11.2 ps
     - setup +97.6 ps, hold +11.6 ps; 1,961 nets routed from their guides, 0 violations
   * - Check, SS, func
     - setup -41.9 ps (833.3 ps), hold -7.3 ps
     - setup -41.7 ps, hold +29.6 ps; 54 nets routed, 0 violations
   * - Check, FF, shift and func
     - hold +11.6 ps in each
     - unchanged
   * - Final, SS, func (setup margin 10 ps)
     - setup -41.7 ps, hold +29.6 ps
     - unchanged; 4 nets routed, 0 violations
   * - Final, FF, func
     - setup +76.1 ps, hold +11.6 ps
     - unchanged

Hold repair at SS in the check round left one endpoint under its margin (RSZ-0064 on ``u_config.address_a_q[10]``'s
scan input) before the route, which then read +29.6 ps. Setup repair by sizing and Vt moved nothing at 833.3 ps.

Clock report (``tools/clock_report.tcl``) on the final database with its SPEF::

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2997     265.1     348.0     329.5     5.1    77.8     80      348.0    350  PASS
   clk_half     2071     274.2     350.2     336.9    19.3    56.7     80      350.2    420  PASS
   clk_qtr      1222     272.3     357.8     338.9    22.5    63.0     80      357.8    420  PASS

   rank    spread late       launch  capture   crpr   spread   capture   launch   crpr   spread  from       to
       1     68.2 capture     335.0    306.6    5.1     23.3     357.4    284.1    5.1     68.2  clk_half   clk_qtr
             u_tracker.prompt_power[28]$_SDFFE_PP0P_/CLK / u_config.read_data_b_q[60]$_SDFF_PN0_/D
   Pairs: 3585, over 80 ps: 0.
   Utilization  57.9% (7896.5 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         3.9% (2277 of 58471 standard cells), limit 32%  PASS
   CLOCK REPORT PASS

Every domain's insertion, skew and crossing spread is within its limit: ``clk_core``'s latest sink at 348.0 ps against
350 ps, its skew 77.8 ps against 80 ps, and the worst of the 3,585 pairs 68.2 ps against 80 ps (75.8 ps on the
layout of commit 196638d's RTL).

Sign-off
--------

The first sign-off at 1.0 GHz (``signoff run signoff/akialoa_tsu.toml -D final=eco -j 4 --record``, signoff 1.6d,
19:39 to 20:23 UTC, from the worktree of commit 09bedff) failed ``gatesim``: the bench's new rail runs found no sum
near the lower rail from seeds 2 and 3, on the synthesized and the final netlist alike::

   fail synth/test=tracking: fails from seed2, seed3: BENCH FAIL, after: 476163.5 ns ERROR bench: RATE past the
        lower rail: no sum came within 4 of the rail

The rail runs read occasions 256 samples apart from a stream that repeated every 1,024 samples, so their later
occasions met uncorrelated samples. Commit f296fd5 repeats the stream with the period and moves the lower path, and
holds ``check_rate_bound``'s delay to the bound's pace rather than to the path, which the loop at the bound can leave
(7.18 samples at seed 3 on the RTL). The tracking test then passed on the RTL from seeds 1 to 10. Every other check
of that first run passed but ``rtl``.

Sign-off at 1.0 GHz again, from the worktree of commit f296fd5 (same command, ``--out build/signoff/full_r2``, 20:15
to 20:56 UTC)::

   SIGNOFF OPEN akialoa_tsu (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS / TT / FF, ``func``
     - +125.0 / +213.0 / +236.0 ps (``u_peak.scaled[1]`` into ``u_peak.total[31]`` at SS)
   * - Hold at SS / TT / FF, ``func`` and ``shift``
     - +32.9 / +21.0 / +11.6 ps (``u_tracker.u_squarer.low_square_q[13]`` into ``u_tracker.prompt_power[16]``'s
       scan input at FF)
   * - Clock slew, port skew
     - 58.2 ps at TT (limit 60, ``u_ingress.packet_word[123]``); port skew at SS 16.1 / 9.3 / 18.0 ps (``clk_core`` /
       ``clk_half`` / ``clk_qtr``)
   * - Power, IR drop
     - 118.82 mW at SS on the workload; 2.14%
   * - Cells, area, wires
     - 50,318 synthesized (46,531 logic), 58,471 placed, 7,750.0 um2 of cells, 57.9% of the core, 369,610 um of wire,
       577,608 vias, 0 router violations, 0 DRC violations
   * - Bench, coverage, mutants
     - 14 of 14 items, 878 of 878 lines and 342 of 342 branches, 28 of 30 and 18 of 20 (the known four survivors;
       mutant 24, on the upper rail's compare, caught by the tracking run)
   * - ``gatesim``, ``equiv``
     - passed: the bench on the synthesized and final netlists from three random starts and all ones (22 of 22
       items); the final netlist proved equal to the synthesized one

``rtl`` reported 3,161 of 5,955 registers' next states and 20 of 2,572 macro inputs differing from the RTL over random
cycles, first ``u_correlator.group_q[1][2]`` and ``[2][2]``, as on the earlier layouts. Its row in ``signoff/pending``
begins with ``tool:``. ``make rtl-proof``, which stands in for it, passed on this RTL's synthesized netlist.

Sign-off at 1.2 GHz of the same database (``signoff run signoff/akialoa_tsu_1g2.toml -D final=eco -j 4 --record
--out build/signoff/full_1g2_r2``, from the worktree of commit f296fd5, 20:15 to 20:55 UTC; a first run from 19:39 was
stopped when the bench was changed)::

   SIGNOFF OPEN akialoa_tsu-1g2 (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   slack  setup/func/SS: -0.041746 ns (at least 0), u_peak.scaled[1]$_SDFF_PP1_/QN to u_peak.total[31]$_DFFE_PP_/D;
          9 of 14842 endpoints miss, by 0.2297 ns in all

Setup at TT and FF is +46.3 and +69.3 ps, hold as at 1.0 GHz, power 133.81 mW at SS and IR drop 2.49%. The record
check wrote both runs' figures to ``runs/signoff.csv``.

The project's scripts on the same database, from the worktree of commit 09bedff (19:39 to 20:03 UTC): the clock
report passed (above); the scan shift simulation passed on all 8 chains (783 or 784 flops, 1,569 or 1,570 bits each,
0 wrong), and its broken link case failed chain 7 alone, as it must; the four-state bench passed with the netlist's
results equal to the RTL's, and ``phase_netlist_fourstate`` failed with ``PEAK x`` as its listed miss states; the
floorplan check (6,265 scan flops on 8 chains), both spare reports (as built, and with release 2.1's 13 cells taken)
and the clock level breakdown passed.

Hand-off and integration trial
------------------------------

The hand-offs of both grades ran side by side on three threads each (``make handoff`` with ``HANDOFF_PERIOD`` 833.3
into ``build/handoff`` and 1000 into ``build/handoff_1g0``, 19:39 to 21:17 UTC, from the worktree of commit 09bedff).
Both passed and wrote 23 views each. Power in ``func`` with the workload's activity:

.. list-table::
   :header-rows: 1

   * - Grade
     - SS
     - TT
     - FF
     - Spare cells at SS / TT / FF
   * - 1.0 GHz
     - 118.83 mW
     - 120.07 mW
     - 124.18 mW
     - 0.14 / 0.15 / 0.19 mW
   * - 1.2 GHz
     - 133.82 mW
     - 135.47 mW
     - 140.41 mW
     - 0.16 / 0.18 / 0.23 mW

In the block's own timing at 1.2 GHz, ingress hold at the ``clk_core`` pin edge is +13.3 ps at FF (``ingress_data``).

The integration trial (``tests/integration/run.sh build/handoff``, 21:17 to 21:36 UTC) failed::

   integration: SS: 4 pins beyond the abstracts' limits: tsu0/ingress_valid tsu1/ingress_valid tsu2/ingress_valid
                tsu3/ingress_valid
   integration: FAIL func at SS, driven by BUFx2_ASAP7_75t_L, loaded with 5, 1 of 92 port group figures or checks
                out of tolerance (5.0 ps)
   integration: FAIL

The same held for ``shift`` and for 30 fF, so 4 of the 24 tables over the range failed (the record of that run first
said 4 of 30); the nominal and flat tables, the other 20 and all seven negative cases behaved as they must. ``ingress_valid``'s capacitance in the SS abstract is 2.66 fF,
against 1.96 fF in the views of commit 196638d's layout, and a ``BUFx2`` at SS then drove it past the abstract's
``max_transition`` of 20 ps, the last point of the data transition index.

Cause: ``ingress_valid`` drives one cell, the flow's hold buffer ``hold14648`` (``HB4xp67_ASAP7_75t_L``), which the flow
placed 11.4 um from the pin (read from the ECO stage's ``6_final.odb``, which has it where the flow's own
``6_final.odb`` has it). The hold buffers (also ``HB4xp67_ASAP7_75t_L``) of the 128 ``ingress_data`` inputs lie 2.3 to
9.6 um from their pins (centre to centre), and the next largest data input capacitances at SS are 2.48 fF
(``scan_in[7]``, whose first cell is a ``BUFx12f``) and 1.64 fF (``ingress_data[34]``). With the pin capacitance lumped
as the top level reads it, ``BUFx2_ASAP7_75t_L`` makes 20.5 ps at ``ingress_valid`` at SS. The layout is within every
limit of the sign-off; the abstract's index was too short for the drivers that the integration notes state. Commit
122486b extends the abstracts' data transition index to 4, 10, 20 and 40 ps, so that each timed input carries 40 ps as
its ``max_transition``, and has each top-level session of the trial name the largest transition at tsu0's clock pins and
at its other inputs. The layout was not changed.

The hand-offs of both grades again, from commit 122486b on the same database (``make handoff`` with
``HANDOFF_PERIOD`` 833.3 into ``build/handoff`` and 1000 into ``build/handoff_1g0``, ``HANDOFF_THREADS=6`` each, side
by side, 22:13 UTC to 23:36 UTC for 1.2 GHz and 23:54 UTC for 1.0 GHz): both passed with 23 views each. Power, spare
cells' share and ingress hold at the pin edge are as in the table above, to the 0.01 mW and 0.1 ps.

The integration trial on the 1.2 GHz views (``tests/integration/run.sh build/handoff``, 23:36 to 23:54 UTC) passed::

   integration: PASS func at SS, driven by BUFx2_ASAP7_75t_L, loaded with 5, 92 port group figures within 5.0 ps of
                the block's, every port constrained, largest transition 57.4 ps at a clock pin (tsu0/scan_clk), 20.5
                ps at a data pin (tsu0/ingress_valid)
   integration: PASS, clk_core at 833.3 ps

All 6 nominal tables, 6 flat tables and 24 range tables passed and all seven negative cases failed as they must. The
largest transitions behind ``BUFx2_ASAP7_75t_L`` are 57.4 / 37.7 / 27.5 ps at a clock pin (``scan_clk``) and 20.5 /
13.7 / 10.7 ps at a data pin at SS / TT / FF (``ingress_valid`` at SS and TT, ``scan_in[7]`` at FF); behind
``BUFx8_ASAP7_75t_L`` 22.4 / 15.4 / 11.8 ps and 14.0 / 9.2 / 7.2 ps. The largest difference between the top level and
the block over the range, in either direction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx8_ASAP7_75t_L``
   * - ``func``
     - SS / TT / FF
     - 2.7 / 2.6 / 2.5
     - 1.7 / 1.7 / 1.6
   * - ``shift``
     - SS / TT / FF
     - 5.0 / 4.2 / 3.7
     - 3.4 / 2.9 / 2.3

The largest, 5.0 ps of the 5 ps tolerance, is the hold of ``egress_valid`` in ``shift`` at SS behind
``BUFx2_ASAP7_75t_L`` with 30 fF (185.6 ps at the top level against 180.6 ps in the block, the top level optimistic);
the first trial on this database read the same. It is the ``scan_clk`` pin's ramp against the driven net that the
integration notes describe, larger here than the 4.5 ps of release 2.0's views.

The sign-off's ``rtl`` check was run again on the same database (``signoff run signoff/akialoa_tsu.toml -D final=eco
-j 2 --only rtl``, signoff 1.6d, 22:14 to 22:24 UTC), as the sign-off's notes ask of every ``tool:`` row. It reported
the same 3,161 of 5,955 registers and 20 of 2,572 macro inputs differing, first ``u_correlator.group_q[1][2]``, so
its row stands.

Rebuild from a clean clone
--------------------------

``make eco THREADS=8 FLOW_THREADS=8`` in a clean clone of commit a2342fd, with an empty HOME, ran from 00:15 to 03:35
UTC (signoff not included). Its final DEF and netlist equal those of the database of record byte for byte (ECO stage
``6_final.def`` MD5 9224898ec7591443ae6cfa10a40e19ad, ``6_final.v`` 87a2d74c18e79982569cbc5638b451e5; the flow's own
``6_final.def`` 159777d7d55683e7aa2a18262bdf4fee as well), and every ECO round logged the same figures. The
synthesized netlist differs only in the source paths that its attributes carry, and the ``.odb`` and GDS files differ
in bytes (paths and dates); they were not compared further. ``make ci THREADS=4 FLOW_THREADS=4`` on another clean
clone of that commit, with an empty HOME, passed in 41.5 minutes (``ci: 11 passed, 0 failed``).

Not run
-------

``make signoff`` from a clean checkout, with its sign-off, scripts, hand-offs and trial in one command, was not run on
this RTL; only its ``make eco`` part was (above). ``signoff run --release`` was not run.

The clock slew of 58.2 ps at TT against 60 ps (38.0 ps on the previous layout) was read but not repaired. The pin is
``u_ingress.packet_word[123]``'s clock, at (5.7, 105.8) um, on the leaf net ``clock_leaf_clk_qtr_free_6``: one
``BUFx12_ASAP7_75t_SL`` at (43.3, 52.9) um drives 18 registers spread over 44.6 by 72.4 um, and this one is the
farthest, about 90 um of Manhattan distance from the buffer. The tree stage's leaf clusters for ``clk_qtr_free``
gathered it there; a repair needs a change to the tree stage and a new layout.
