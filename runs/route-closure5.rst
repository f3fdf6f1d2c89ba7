Final run with the project's clock trees, commit 7c95a30
========================================================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit 7c95a30, started
2026-12-25 at 16:22 UTC with an empty ``HOME``, built the frozen RTL (36a532a) from synthesis to GDS with the clock
trees built by the project (the flow's default since commit 4b2bb2c), ran the ECO stage (``make eco``) with its late
step on the routed database, and ran the sign-off and the project's scripts on the ECO stage's database. It took
131 minutes (18:33 UTC) and exited with status 0: the clock report and every project script passed. Its first
42 minutes shared the machine with the ECO trial of the same commit and its sign-off (8 and 6 threads).

Sign-off verdict: **SIGNOFF PASS**, in ``func`` and ``shift`` at SS, TT and FF.

Flow
----

The flow's routed database (``6_1_fill.odb`` of the ``base`` variant) is bit for bit that of the stopped final run of
4b2bb2c (same MD5 sum), whose clock figures and the diagnosis of its one late trunk net are in the run record Clock
insertion, attempt 4. Its databases up to global route are bit for bit those of the clean-checkout run of d60831a with
``CLOCK_TREE=project`` that was stopped during detailed routing, and its placement is release 1.4's.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Round
     - Figures in the round's session (extracted parasitics, placement estimates on changed nets)
   * - ``balance``, SS, ``func``
     - root means 279.1 / 299.3 / 299.8 ps within the 7 ps tolerance, no root buffer; late step: 7 delay buffers out,
       ``clk_core`` latest 351.1 to 339.2 ps, the divided clocks' latest (335.1 and 336.2 ps) under their aim of 412
       ps; leaf skew step in three passes, 80 buffers, ``clk_core`` skew 88.6 to 77.9 ps; setup +7.2 ps
   * - ``shift_hold``, FF
     - hold -3.1 to +10.1 ps, 30 cells new or resized
   * - ``func_hold``, FF, with ingress from the pin edge
     - hold +5.4 ps, nothing to repair; route pass 1 of 2,611 nets to 0 violations, no DRT-1231
   * - ``slow_check``, ``shift_check``, ``func_check``
     - nothing to repair (setup +5.1 ps at SS, hold +6.5 ps in ``shift`` and +5.7 ps in ``func`` at FF), database
       unchanged

The ECO database is bit for bit the one that ``make eco`` of 7c95a30 gave on a copy of the stopped run's routed
database with 8 threads (MD5 d4c6a855e5d443b9b3c98a641c884d02).

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.005073 hold_slack_ns=0.006489 power_mw=118.64 cell_area_um2=7600.8
            wire_length_um=3.8478e+05
   SIGNOFF PASS akialoa_tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clean checkout, which has no copy of the locked limits beside it. ``record`` wrote
its figures to the clone's ``runs/signoff.csv``, which this landing commits. From ``clocks``: clock-pin slew at TT
41.7 ps (limit 60), port register skew at FF 26.1 ps for ``clk_core`` (limit 50), 8.2 ps for
``clk_half``, 13.0 ps for ``clk_qtr``. From ``ir``: 2.11% on VDD and 1.47% on VSS (limit 3%), both
worst at macro clock buffers beside the macros.

Worst path of each clock group in each mode and corner (slack in ps, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the sign-off, read by a script that takes the lowest slack of each path group):

.. code-block:: text

   func  SS setup clk_core          5.1  u_correlator.g_chip[7].chip_reg[0]$_SDFF_PP0_ -> u_correlator.g_group[1].g_lane[1].g_present.u_lane.word_i[10]$_DFF_P_
   func  SS setup clk_half        230.9  scan_in[6] -> u_tracker.prompt_power[15]$_SDFFE_PP0P_
   func  SS setup clk_qtr         192.4  scan_in[7] -> u_config.baseline[31]$_SDFFE_PP0P_
   func  SS setup path            792.1  rst_qtr_n -> u_clock_gen.u_sync_all_qtr.stage_q[0]$_DFF_P_
   func  SS hold  clk_core         33.3  u_peak.lag_d[0][45]$_DFF_P_ -> u_peak.lag_d[0][54]$_DFF_P_
   func  SS hold  clk_half         26.3  scan_in[4] -> u_tracker.u_buffer.newest_count[9]$_DFFE_PP_
   func  SS hold  clk_qtr          28.8  scan_in[7] -> u_config.baseline[31]$_SDFFE_PP0P_
   func  TT hold  clk_core         18.6  u_correlator.capture_q[2][60]$_DFF_P_ -> u_correlator.g_group[1].sum_q[2]$_DFF_P_
   func  TT hold  clk_half         29.0  u_tracker.sample_q[28]$_DFF_P_ -> u_tracker.sample_q[25]$_DFF_P_
   func  TT hold  clk_qtr          25.5  u_ingress.packet_word[11]$_DFF_P_ -> u_ingress.packet_word[9]$_DFF_P_
   func  FF hold  clk_core          6.5  u_correlator.capture_q[2][60]$_DFF_P_ -> u_correlator.g_group[1].sum_q[2]$_DFF_P_
   func  FF hold  clk_half         16.5  u_tracker.sample_q[28]$_DFF_P_ -> u_tracker.sample_q[25]$_DFF_P_
   func  FF hold  clk_qtr          11.4  u_ingress.packet_word[11]$_DFF_P_ -> u_ingress.packet_word[9]$_DFF_P_
   shift SS setup path            946.8  rst_half_n -> u_clock_gen.u_sync_all_half.stage_q[0]$_DFF_P_
   shift SS setup scan_clk       6046.2  ingress_data[46] -> u_ingress.packet_word[46]$_DFF_P_
   shift SS hold  scan_clk         26.0  scan_in[4] -> u_tracker.u_buffer.newest_count[9]$_DFFE_PP_
   shift TT hold  scan_clk         18.6  u_correlator.capture_q[2][60]$_DFF_P_ -> u_correlator.g_group[1].sum_q[2]$_DFF_P_
   shift FF hold  scan_clk          6.5  u_correlator.capture_q[2][60]$_DFF_P_ -> u_correlator.g_group[1].sum_q[2]$_DFF_P_

The rows left out (setup at TT and FF of each group, and the ``path`` group at TT and FF) have more slack than the row
shown for the same group at SS. Setup at SS has 5.1 ps, against 24.1 ps in release 1.4: the path is inside the
correlator, and its launch register hangs on a buffer that the leaf skew step added (``skew_delay_clk_core_17``, one
of 80), which made its clock later, while its capture register stays on its tree leaf.

Clock report
------------

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2917     256.4     334.7     311.9     4.9    73.5     80      334.7    350  PASS
   clk_half     2066     264.3     335.2     324.1    19.1    51.9     80      335.2    420  PASS
   clk_qtr      1140     263.4     336.1     323.0    22.0    50.6     80      336.1    420  PASS
   Pairs: 1174, over 80 ps: 0.
   rank    spread   launch  capture     crpr from       to          launch clock pin / capture pins
       1     64.5    326.5    257.1      4.9 clk_qtr    clk_core    u_config.replica_write_data[30]$_DFF_P_/CLK / u_correlator.replica_wdata[30]$_DFFE_PP_/D
   Utilization  57.3% (7747.3 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         1.6% (934 of 57254 standard cells), limit 32%  PASS

Every clock item passes: insertion 334.7 ps against 350 for ``clk_core`` and 335.2 and 336.1 ps against 420 for the
divided clocks (release 1.4: 428.2 / 433.1 / 422.8 ps), skew within 80 ps in every domain, and all 1,174 crossing pairs
within 80 ps, which is exit criterion 2. The latest ``clk_core`` sink is still ``g_profile[0].u_profile.u_macro/clk``,
below the long trunk net, now without its delay buffer.

Ingress hold at the pin edge
----------------------------

The hand-off's pin-edge figure for ``ingress_data`` hold is +75.0 ps at SS and +5.7 ps at FF (release 1.4: +93.3
and +13.1 ps), and the integration trial's top level reads +74.9 and +5.5 ps; the sign-off's own count at FF, with the
credit for the shared clock path, is +17.9 ps. The margin is smaller than release 1.4's and still met with the 10 ps
hold uncertainty counted; why the ingress registers' clocks moved this way was not examined.

Project scripts
---------------

All on the ECO stage's database. The scan shift simulation passed (8 chains of 762 or 763 flops, 0 wrong bits) and
its broken-link case failed the broken chain only, as it must. The four-state benches passed on RTL and netlist, with
their negative cases failing as they must; the phase benches gave a latency of 3 ``clk_qtr`` cycles at all four
phases on RTL and netlist, and ``phase_netlist_fourstate`` failed with ``PEAK x`` as it is listed to (a listed miss,
unchanged). The floorplan check passed all its items. The clock level breakdown ran. The hand-off wrote its 16 views,
each corner's abstract in a session of its own, with clock tree arcs spanning 247.0 to 326.1 ps at SS, 190.6 to
260.5 ps at TT and 158.3 to 226.4 ps at FF (release 1.4: 317.4 to 423.3 ps at SS). The integration trial passed: at SS
and FF all 92 port group figures of the four instances within 5 ps of the block's own, the flat ``func`` and
``shift`` checks at SS and FF within 0.5 ps, and both negative cases failed as they must (one of them reads the FF
abstract as SS and must fail).

.. image:: route-closure5.png
   :width: 600

The picture is the flow's routing view of the ECO stage's final database (``final_routing.webp.png``), reduced to 700
pixels.

Release
-------

``signoff run --release`` on this run's databases, in the working tree with the locked limits beside it, this
landing's ``runs/signoff.csv`` and an empty ``signoff/pending``: **SIGNOFF PASS**, 29 passed (``lock``, ``goals`` and
``record`` among them; not applicable: frozen, antenna, rebuilt, levels, faults). This is release 1.5.
