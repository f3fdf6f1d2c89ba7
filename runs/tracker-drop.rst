Layout and ECO stage of the RTL with dropped occasions, commit 196638d
======================================================================

The RTL of commit 196638d, in which the tracker drops an occasion whose replica read a long ``clk_core`` reset holds
past the chip that needs it (Akialoa-TSU verification, Long core resets while tracking), was built from synthesis to
GDS with ``CORE_PERIOD=833.3`` and eight threads into a build folder that started empty (``make finish``, 23:25 to
00:59 UTC). It shared the machine with the bench, the mutants and ``make rtl-proof`` on three threads each, and from
23:34 with ``make ci`` on four threads. The ECO stage then ran on the routed database with the flow scripts of commit
4d6613d (``make eco``, 01:13 to 02:41 UTC, eight threads, alone). A first ECO run with the scripts of commit 17f185f
was stopped in its balance round (below). The sign-off and the project's scripts ran on the ECO stage's database from
the working tree of commit 4d6613d.

.. image:: tracker-drop.png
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
     - 50,565 cells (50,614 for the RTL of commit 8ec5157); ``make rtl-proof`` on this netlist passed (outputs
       266/266, registers 6,036/6,036, clocks 6,036/6,036, macro inputs 2,602/2,602, 255/255 constants and copies)
   * - Tree stage balance (placement estimates)
     - -48.3 ps
     - -
     - means 219 / 307 / 319 ps before, 304 / 325 / 319 ps after 5 root buffers
   * - Hold stage at FF
     - -
     - +20.0 ps before, no delay cell needed
     -
   * - Global route, last setup stage
     - -69.4 ps
     - +18.0 ps
     - no overflow
   * - Detailed route and final report
     - -32.0 ps (TNS -109.4 ps)
     - -
     - 0 violations after the detailed route (34.5 minutes), 577,736 vias

The clock report of the routed database before the ECO stage (``6_final.odb`` with its SPEF)::

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2993     260.5     343.2     319.9     5.1    77.6     80      343.2    350  PASS
   clk_half     2069     284.2     362.2     350.3    17.0    61.1     80      362.2    420  PASS
   clk_qtr      1224     267.2     355.2     339.4    22.5    65.6     80      355.2    420  PASS
   Pairs: 3585, over 80 ps: 10.   (worst 82.2 ps, u_correlator.replica_read_data[18] to u_tracker.response_data_q[18])

ECO stage
---------

The first ECO run (scripts of commit 17f185f) began its balance round with the root balance. The smallest root buffer
took ``clk_core``'s mean from 297.6 to 321.0 ps, within the tolerance of its aim, and ``clk_qtr``'s from 314.8 to
335.7 ps, 11.2 ps past its aim where it had been 9.7 ps under it. The late step then read ``clk_core``'s latest sink
at 368.1 ps, took nine of the trim stage's delay buffers out and stopped at 354.0 ps on routed paths (369.2 ps on all
paths), with no buffer on the latest sink's path that the speed step, then judged by the domain's latest sink alone,
would resize. The crossing step found 495 pairs over 76 ps. The run was stopped there (01:11 UTC), and commit 4d6613d
made the root balance keep a buffer only where it brings the mean closer to its aim and leaves the domain's latest
routed sink under the late step's aim, and made the speed step judge each resize at the sink itself.

The second run, with those scripts::

   [INFO FLW-0967] eco balance before: setup -32.0 ps, hold 6.1 ps, ... means clk_core 297.6 clk_half 324.5 clk_qtr 314.8
   [INFO FLW-1034] eco: clk_core root buffer BUFx4_ASAP7_75t_L taken out again: mean -6.5 ps from its aim, latest
                   sink 368.1 ps against 342.0 ps
   [INFO FLW-1034] eco: clk_qtr root buffer BUFx2_ASAP7_75t_SL taken out again: mean -11.1 ps from its aim, latest
                   sink 378.2 ps against 412.0 ps
   [INFO FLW-0989] eco late: clk_core latest sink u_correlator.g_group[1].g_lane[2].g_present.u_lane.result_q[16]
                   $_DFF_P_/CLK at 343.2 ps (aim 342.0), clock_pad_117 taken out
   [INFO FLW-0990] eco late: clk_core after: latest 334.4 ps at u_correlator.g_group[0].diff_q[25]$_DFF_P_/CLK on
                   routed paths
   [INFO FLW-0990] eco late: clk_core after: latest 343.1 ps at u_correlator.g_group[1].g_lane[1].g_present.u_lane.
                   word_q[8]$_DFF_P_/CLK on all paths
   [INFO FLW-1030] eco crossing: pass 1: 3585 pairs, 28 over 76.0 ps, worst 82.2 ps (credit 5.1)
   [INFO FLW-1030] eco crossing: pass 2: 3585 pairs, 22 over 76.0 ps, worst 80.3 ps (credit 5.1)
   [INFO FLW-1030] eco crossing: pass 3: 3585 pairs, 6 over 76.0 ps, worst 76.8 ps (credit 5.1)

The late step reached its aim on routed paths after one delay buffer, so the speed step did not run in this stage;
it was tried alone on the routed database before the stage, with an aim of 338 ps, where it resized 10 buffers and
took ``clk_core``'s latest sink from 343.2 to 336.9 ps and its skew from 77.6 to 71.3 ps. The crossing step added 8
lift buffers in three passes, all below ``clk_core`` leaves. The leaf skew step found every domain within 78 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
   * - Shift hold, FF
     - hold +0.2 ps
     - hold +10.2 ps
   * - Func hold, FF (routes the changes)
     - setup +103.9 ps, hold +9.1 ps
     - setup +103.8 ps, hold +9.6 ps; 574 nets routed from their guides, 0 violations
   * - Check, SS, func
     - setup -32.0 ps (833.3 ps), hold -5.6 ps
     - setup -32.0 ps, hold +3.6 ps; routed with 0 violations
   * - Check, FF, shift and func
     - hold +9.6 ps in each
     - unchanged
   * - Final, SS, func (setup margin 10 ps)
     - setup -32.0 ps, hold +3.6 ps
     - setup -32.2 ps (7 cells resized), hold +3.6 ps; 122 nets routed, 0 violations
   * - Final, FF, func
     - setup +91.7 ps, hold +9.6 ps
     - unchanged

Hold repair at SS left +3.6 ps of its 10 ps margin (RSZ-0064 on one endpoint). Setup repair by sizing and Vt moved
nothing at 833.3 ps.

Clock report (``tools/clock_report.tcl``) on the final database with its SPEF::

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2993     260.4     343.3     320.0     5.1    77.8     80      343.3    350  PASS
   clk_half     2069     283.6     361.6     349.7    16.9    61.1     80      361.6    420  PASS
   clk_qtr      1224     266.9     354.7     338.9    22.3    65.5     80      354.7    420  PASS

   rank    spread late       launch  capture   crpr   spread   capture   launch   crpr   spread  from       to
       1     75.8 launch      352.8    271.9    5.1     75.8     317.7    306.3    5.1      6.4  clk_half   clk_qtr
             u_tagger.tag[55]$_SDFFE_PP0P_/CLK / u_config.read_data_b_q[55]$_SDFF_PN0_/D
   Pairs: 3585, over 80 ps: 0.
   Utilization  58.1% (7935.5 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         3.9% (2312 of 58892 standard cells), limit 32%  PASS
   CLOCK REPORT PASS

Every domain's insertion, skew and crossing spread is within its limit: ``clk_core``'s latest sink at 343.3 ps against
350 ps, its skew 77.8 ps against 80 ps, and the worst of the 3,585 pairs 75.8 ps against 80 ps.

Sign-off
--------

Sign-off at 1.0 GHz of the ECO stage's database, from the working tree of commit 4d6613d (``signoff run
signoff/akialoa_tsu.toml -D final=eco -j 7 --record``, signoff 1.6d, 02:48 to 03:16 UTC, beside the 1.2 GHz run and
the project's scripts)::

   SIGNOFF OPEN akialoa_tsu (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS / TT / FF, ``func``
     - +134.5 / +234.6 / +252.7 ps (``u_peak.u_square_q.square[7]`` into ``u_peak.power[38]`` at SS)
   * - Hold at SS / TT / FF, ``func``
     - +7.1 / +16.7 / +9.6 ps (``scan_in[5]`` into ``u_tracker.fetch_index_q[2]``'s scan input at SS)
   * - Hold at SS / TT / FF, ``shift``
     - +31.0 / +18.5 / +9.6 ps
   * - Clock slew, port skew
     - 38.0 ps (limit 60); port skew at SS 6.3 / 8.2 / 25.5 ps (``clk_core`` / ``clk_half`` / ``clk_qtr``)
   * - Power, IR drop
     - 118.8 mW at SS on the workload; 2.09% on VDD, 1.43% on VSS
   * - Cells, area, wires
     - 50,545 synthesized (46,813 logic), 58,892 placed, 7,789.0 um2 of cells, 58.1% of the core, 364,224 um of wire,
       577,782 vias, 0 router violations, 0 DRC violations
   * - Bench, coverage, mutants
     - 14 of 14 items, 878 of 878 lines and 342 of 342 branches, 28 of 30 and 18 of 20 (the known four survivors)
   * - ``gatesim``, ``equiv``
     - passed: the bench on the synthesized and final netlists from three random starts and all ones (22 of 22
       items); the final netlist proved equal to the synthesized one

``rtl`` reported 3,265 of 6,056 registers' next states and 20 of 2,572 macro inputs differing from the RTL over random
cycles, first ``u_correlator.group_q[1][2]`` and ``[2][2]``, as on the earlier layouts. Its row in ``signoff/pending``
begins with ``tool:``. Run again alone on the same database (``--only rtl``, signoff 1.6d, 05:17 to 05:23 UTC), it
reported the same 3,265 registers and 20 macro inputs. ``make rtl-proof``, which stands in for it, passed on this
RTL's synthesized netlist. The record check wrote the run's 16 figures to ``runs/signoff.csv``.

Sign-off at 1.2 GHz of the same database (``signoff run signoff/akialoa_tsu_1g2.toml -D final=eco -j 4 --record``,
02:48 to 03:31 UTC)::

   SIGNOFF OPEN akialoa_tsu-1g2 (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   slack  setup/func/SS: -0.032211 ns (at least 0), u_peak.u_square_q.square[7]$_DFF_P_/QN to
          u_peak.power[38]$_DFF_P_/D; 7 of 14838 endpoints miss, by 0.1111 ns in all

Setup at TT and FF is +67.9 and +86.0 ps, hold as at 1.0 GHz, power 133.79 mW at SS and IR drop 2.43%.

The project's scripts on the same database (``post`` steps of ``make signoff``, from the working tree of commit
4d6613d): the clock report passed (above); the scan shift simulation passed on all 8 chains (1,567 or 1,568 bits each,
0 wrong), and its broken link case failed chain 7 alone, as it must; the four-state bench passed with the netlist's
results equal to the RTL's; the floorplan check (6,261 scan flops on 8 chains), both spare reports (as built, and with
release 2.1's 13 cells taken) and the clock level breakdown passed.

Hand-off and integration trial
------------------------------

The hand-offs of both grades first ran from 02:48 UTC on two threads each and ended with the machine at their FF
corner. They ran again side by side on four threads each (``make handoff`` with ``HANDOFF_PERIOD`` 833.3 into
``build/handoff`` and 1000 into ``build/handoff_1g0``, 05:17 to 07:06 UTC, from the working tree of commit 4d6613d,
beside the release run of commit 84481f2 on eight threads). Both passed and wrote 23 views each. The GDS and the
netlist equal the ECO stage's own files. Power in ``func`` with the workload's activity:

.. list-table::
   :header-rows: 1

   * - Grade
     - SS
     - TT
     - FF
     - Spare cells at SS / TT / FF
   * - 1.0 GHz
     - 118.81 mW
     - 120.04 mW
     - 124.14 mW
     - 0.14 / 0.15 / 0.19 mW
   * - 1.2 GHz
     - 133.79 mW
     - 135.43 mW
     - 140.36 mW
     - 0.16 / 0.17 / 0.22 mW

Each total holds the macros' stated 40.00 mW. In the block's own timing at 1.2 GHz, ingress hold at the ``clk_core``
pin edge is +13.7 ps at FF (``ingress_data``), and the least setup slack of a port group is +20.2 ps (``div_sync`` at
SS in ``func``).

The integration trial (``tests/integration/run.sh build/handoff``, 06:45 to 07:06 UTC) ended with ``integration:
PASS, clk_core at 833.3 ps``. It timed the four-instance top level in ``func`` and ``shift`` at SS, TT and FF and at
the four corners of the range (``BUFx2`` and ``BUFx8`` drivers, 5 and 30 fF loads), 30 tables with no row out of
tolerance, and its seven negative cases failed as they must. The largest difference between the top level and the
block is 4.4 ps of the 5 ps tolerance (``shift`` at SS behind ``BUFx2`` with 5 fF, ``ingress_valid`` setup), 3.7 ps at
TT and 3.1 ps at FF (``scan_out`` hold). Ingress hold at FF is +13.5 ps at the top level in each instance.

Clean-checkout run
------------------

``make signoff THREADS=8 FLOW_THREADS=8`` ran from a clean clone of commit 84481f2 with an empty ``HOME`` (05:29 UTC
onwards), beside the hand-offs above until 07:06 and ``make ci`` on four threads from 07:20 to 07:54. Its flow ended
at 07:19 and its ECO stage at 08:45. Both databases equal those of this record: ``6_final.v`` and ``6_final.def`` of
the routed base and of the ECO stage are identical byte for byte, the SPEF files differ only in their ``*DATE`` line,
and the GDS files hold the same 8,432,062 records, which differ only in the dates of their library and structure
headers.

.. list-table::
   :header-rows: 1

   * - Step of the run
     - Result
   * - Sign-off at 1.0 GHz (``--record``)
     - SIGNOFF OPEN, 26 passed, ``rtl`` open under its ``tool:`` row; ``lock`` not applicable, since a clean clone has
       no locked copy beside it. Setup +134.5 ps, hold +7.1 ps, 118.8 mW, and the 16 recorded figures equal this
       record's
   * - Sign-off at 1.2 GHz (``--record``)
     - SIGNOFF OPEN, 25 passed, ``rtl`` and ``slack`` open (setup -32.2 ps at SS), 133.79 mW
   * - Clock report, clock levels
     - passed, reports equal to this record's apart from the paths in their headers
   * - Scan shift, four-state, floorplan check
     - passed; ``phase_netlist_fourstate`` failed with ``PEAK x`` as its listed miss states
   * - Spare reports, as built and with release 2.1's 13 cells taken
     - passed, reports equal to this record's
   * - Hand-offs of both grades side by side, integration trial
     - both passed with 23 views each, equal to the views above apart from dates in the SPEF and GDS headers; the
       integration trial ended with ``integration: PASS, clk_core at 833.3 ps``, and ``make signoff`` exited 0 at
       11:25 UTC (356 minutes)
