Release 2.0: the new base with spare cells in one make signoff, commit 2346710
==============================================================================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit 2346710, started 2026-12-26
at 11:32 UTC with an empty ``HOME``, built the RTL of record (165f2b1) from synthesis to GDS with the spare groups, ran
the ECO stage, and ran the sign-off and the project's scripts on the ECO stage's database. It took 217 minutes
(15:09 UTC) and exited with status 0: 63 minutes to the routed database, 46 for the ECO stage, 15 for the
sign-off, 10 for the clock report, scan shift, four-state, floorplan check and spare report, and the rest for the
clock levels, the hand-off views and the integration trial. It shared the machine with the development run's
sign-off, scripts and hand-off, a second ECO variant of that run and a CI run.

Sign-off verdict, in ``func`` and ``shift`` at SS, TT and FF: **SIGNOFF PASS** (27 passed).

.. image:: release-2.0.png
   :width: 600

The picture shows release 2.0's database with the 45 spare groups ringed in red.

Flow and ECO stage
------------------

The flow reached the routed database in 63 minutes (12:35 UTC). Up to the clock tree (``4_cts.odb``) the databases
are bit for bit those of the development run (run record Release 2.0, development run with spare cells); from global
route on they differ in bytes but in no figure of the logs, since the written constraints list the macros' derates in
another order. The spare insertion placed 45 groups (25 on the lattice, 20 added), 993 cells with 228 registers, and
the detailed placement fixed them. Global route had no overflow, and its repair stages ended at +10.3 ps of setup at
SS and +27.5 ps of hold at FF.

The ECO stage took 46 minutes with its final report and GDS. Its rounds gave the development run's figures, and
``slow_check`` (commit aa6bc2e) repaired the one hold path at SS with two buffers:

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - ``balance`` (SS, ``func``)
     - setup +25.1 ps; one root buffer on ``clk_half`` (means 287.0 / 311.5 / 300.6 ps placed)
   * - ``shift_hold`` (FF)
     - hold +3.5 to +10.1 ps, 7 buffers
   * - ``func_hold`` (FF)
     - 3 ingress buffers at the pin edge (``packet_word[3]``, ``[56]``, ``[2]``), hold +9.4 ps routed
   * - ``slow_check`` (SS, ``func``)
     - hold -0.4 to +24.9 ps routed, 2 buffers; setup +25.1 ps
   * - ``shift_check``, ``func_check`` (FF)
     - nothing to repair

Database: ``6_final.odb`` of the ECO variant, MD5 db7a8f09b0288722252b9100bb947fb4.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 102 s
   SIGNOFF PASS akialoa_tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: placed_cells=57773 cell_area_um2=7724.98 power_mw=118.49 setup_slack_ns=0.025092 hold_slack_ns=0.009418

``lock`` is not applicable in a clean checkout, which has no copy of the locked limits beside it, and ``record`` is
not compared when ``--record`` writes the figures. ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``
have nothing to judge in this configuration. ``signoff run signoff/akialoa_tsu.toml --release -j 6`` then ran in the
working tree on this run's build, with the locked limits beside it and ``runs/signoff.csv`` as the release run's
``--record`` wrote it (commit e44940b), from 13:43 to 14:02 UTC while the hand-off was being written:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS akialoa_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst path of each clock and mode (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - ``clk_core`` +25.1 (``u_correlator.g_chip[6].chip_reg[0]`` to a lane's ``word_q[10]``), ``clk_qtr`` +165.8,
       ``clk_half`` +203.5
     - ``clk_half`` +24.5 (``scan_in[4]``), ``clk_qtr`` +34.9, ``clk_core`` +39.8
   * - ``func`` TT
     - ``clk_core`` +202.8 (``div_sync``), ``clk_qtr`` +213.5, ``clk_half`` +251.1
     - ``clk_half`` +17.2, ``clk_qtr`` +24.3, ``clk_core`` +24.4
   * - ``func`` FF
     - ``clk_qtr`` +242.4, ``clk_half`` +278.1, ``clk_core`` +291.6
     - ``clk_half`` +9.4 (``u_ingress.track_sample_count[1]`` to ``u_tracker.sample_count_q[1]``), ``clk_core``
       +10.2, ``clk_qtr`` +12.1
   * - ``shift`` SS / TT / FF
     - ``scan_clk`` +6,041.9 / +6,285.5 / +6,411.2 (``ingress_data[14]``); reset bound +946.0 / +964.8 / +974.3
     - ``scan_clk`` +34.9 / +24.3 / +10.2

The setup margin at SS is +25.1 ps against release 1.6's +4.96 ps. The leaf skew step, whose buffer on a correlator
launch register cost release 1.5 its margin, had no domain over its target at this stage and added no buffer, and its
new setup guard did not act.

Project scripts
---------------

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2995     253.2     325.7     309.6     5.0    67.6     80      325.7    350  PASS
   clk_half     2140     278.3     357.0     343.4    16.6    62.1     80      357.0    420  PASS
   clk_qtr      1222     254.3     341.6     323.5    22.4    64.9     80      341.6    420  PASS
   worst crossing pair 78.4 ps (clk_half to clk_core), 0 of 1,244 over 80 ps
   SLVT         1.6% (931 of 57773 standard cells), limit 32%  PASS
   CLOCK REPORT PASS
   PASS scan_shift (8 chains of 791 and 792 flops); PASS broken_link: the shift simulation fails the broken chain only
   PASS fourstate (latency 3 at every div_sync phase, RTL and netlist)
   PASS  utilization  start 51.95%, 52.57% with 157 um2 of spares (51 to 53%); this database 57.23%
         utilization_stages     placed 54.18%, final 57.23% of the core
   check_floorplan: all passed
   PASS  count            993 spare cells, 1.72% of 57773 placed cells (plan 1 to 2%)
   PASS  reach_XOR2x1     45 spares, worst 23.8 um, 0 registers beyond 30 um
   spare_report: all passed

The worst crossing pair, 78.4 ps against 64.6 ps in release 1.6, has the thinnest margin of the clock targets. The
ECO stage's root balance aims ``clk_core``'s mean 20 ps below the divided clocks'; ``clk_core`` came out at 287.0 ps, so
``clk_half``, at 297.7 ps, got a root buffer that put it 14 ps later, and the tracker's replica read registers launch
at 355.6 ps into ``clk_core`` registers that capture at 272.2 ps. The spare report lists 60 spare registers behind a
clock gate, 629 of the 6,111 registers with one group within 30 um, and no spare in use.

Hand-off and integration trial
------------------------------

``make handoff`` wrote 23 views with the tabulated abstracts. Power in ``func`` with the workload's activity is
118.49 / 119.81 / 123.82 mW at SS / TT / FF, of which the 993 spare cells take 0.13 / 0.14 / 0.18 mW, mostly
at the clock pins of the spare registers. The integration trial passed: the largest difference of any port group
figure between the top level and the block over the four corners of the range (BUFx2 to BUFx8, 5 to 30 fF) at SS and
FF in both modes is 4.5 ps against the 5 ps tolerance, and the 5 negative cases failed as they must. Ingress hold at
the pin edge at FF is +12.9 ps in the block and +13.0 ps at the top level.

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 2.0
   * - Setup at SS, ``func``
     - +4.96 ps
     - +25.1 ps
   * - Hold at FF
     - +6.46 ps
     - +9.4 ps
   * - Ingress hold at the pin edge at FF, block / top level
     - +13.8 / +13.6 ps
     - +12.9 / +13.0 ps
   * - Skew ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 72.9 / 51.9 / 51.0 ps
     - 67.6 / 62.1 / 64.9 ps
   * - Insertion
     - 334.2 / 335.2 / 336.4 ps
     - 325.7 / 357.0 / 341.6 ps
   * - Worst crossing pair
     - 64.6 ps
     - 78.4 ps
   * - Port register skew at FF, ``clk_core``
     - 25.7 ps
     - 5.2 ps
   * - Clock-pin slew at TT
     - 41.7 ps
     - 40.3 ps
   * - IR drop VDD / VSS at SS
     - 2.11 / 1.47%
     - 2.03 / 1.43%
   * - Power at SS / TT / FF
     - 118.65 / 119.98 / 124.12 mW
     - 118.49 / 119.81 / 123.82 mW, 0.13 / 0.14 / 0.18 mW of it the spares'
   * - Placed cells, cell area
     - 57,299, 7,606.5 um2
     - 57,773 with 993 spares, 7,725.0 um2
   * - Utilization, final (no tap, fill or decap)
     - 57.3%
     - 57.23%
   * - Scan chains
     - 762 to 765 flops
     - 791 and 792 flops

Not checked
-----------

No metal-only change was made on the spares, so the plan's use of them rests on the spare report's connections,
reach and placement alone. The reach counts no detour round a macro. The crossing spread of a spare register with the
partners that a future change would give it is not computed. The TT views are not timed in the integration trial.
