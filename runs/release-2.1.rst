Release 2.1: SATURATED in the tag, in metal only, commit 753b9fa
================================================================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit 753b9fa, started 2026-12-26
at 17:07 UTC with an empty ``HOME``, synthesised the patched RTL as the change's reference netlist, built release 2.0
from synthesis to GDS with its ECO stage, and then ran release 2.0's sign-off and scripts beside the metal-only change
of release 2.1 on the ECO stage's database with its own sign-off and scripts. It took 212 minutes (20:39 UTC) and
exited with status 0 (``signoff: release 2.0 status 0, release 2.1 status 0``): 62 minutes to the routed database, 43
for the ECO stage, and then the two lines side by side, release 2.0's sign-off, scripts, hand-off and integration trial
beside the change, its sign-off (to 19:24), scripts, hand-off (to 20:30) and trial. It shared the machine with
``signoff run --release`` on the change's configuration from 19:29 to 19:49.

Sign-off verdicts, in ``func`` and ``shift`` at SS, TT and FF: release 2.0 **SIGNOFF PASS** (27 passed), release 2.1
**SIGNOFF PASS** (28 passed), and ``signoff run --release`` on the change's configuration **SIGNOFF PASS** (30
passed).

.. image:: release-2.1.png
   :width: 600

The picture shows release 2.1's database with the 13 spares in use ringed in red and the wires of the 31 rerouted
nets in orange: the 28 that the change script opened and lists, and ``_02479_``, ``_31343_`` and ``_42978_``, which
the router rerouted besides them and which a comparison of the sign-off's start and final DEF names.

Release 2.0, built again
------------------------

The flow reached the routed database at 18:09 and the ECO stage ended at 18:52. Every stage log's database hash from
global route on equals the release run of release 2.0, and the ECO stage's ``6_final.odb`` has that run's MD5,
db7a8f09b0288722252b9100bb947fb4, so release 2.0 was rebuilt bit for bit. Its sign-off passed as before:

.. code-block:: text

   SIGNOFF PASS akialoa_tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: placed_cells=57773 cell_area_um2=7724.98 power_mw=118.49 setup_slack_ns=0.025092 hold_slack_ns=0.009418

Its clock report (skew 67.6 / 62.1 / 64.9 ps, insertion 325.7 / 357.0 / 341.6 ps, 1,244 pairs with none over 80 ps),
scan shift with the broken-link case, four-state and phase benches, floorplan check, spare report and clock levels
passed on that database as in release 2.0's release run.

The change
----------

``make saturated`` copied the ECO variant, ran ``eco/saturated.tcl`` on its ``6_final.odb`` (13 spares in use, 28 nets
opened, one route pass, 0 violations, 14 minutes) and wrote the final report and GDS at 19:10. Its ``6_final.odb`` has
the MD5 f89228f9f2e1e7521fca999b17ae7bc3 of the development run's (run record Release 2.1, development run), and the
sign-off and script figures below equal that run's.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  goals        9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS akialoa_tsu_saturated: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=31
            setup_slack_ns=0.025094 hold_slack_ns=0.009418 power_mw=118.49

``lock`` is not applicable in a clean checkout, and ``record`` is not compared when ``--record`` writes the figures.
``signoff run signoff/akialoa_tsu_saturated.toml --release -j 8`` then ran in the working tree on this run's build,
with the locked limits beside it and ``runs/signoff.csv`` as this run's ``--record`` wrote it (commit c435a3b), from
19:29 to 19:49 UTC:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS akialoa_tsu_saturated: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Placed cells, cell area
     - 57,773, 7,724.98 um2
     - the same, no cell added, removed, moved or resized
   * - Spares in use
     - 0 of 993
     - 13: two registers, five inverters, two ``NOR2x1``, two ``OAI22x1``, an ``AO22x1`` and a ``BUFx4``
   * - Nets rerouted
     - 
     - 31 of at most 100 (28 opened by the change)
   * - Wire length M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 91,593.0 / 112,085.0 / 84,156.9 / 24,110.4 / 59,762.0 / 1,047.3
     - 91,610.6 / 112,121.1 / 84,188.0 / 24,143.8 / 59,884.5 / 1,047.3
   * - Vias V1 / V2 / V3 / V4 / V5 / V6
     - 178,823 / 322,321 / 64,691 / 9,846 / 5,705 / 314
     - 178,833 / 322,395 / 64,727 / 9,872 / 5,725 / 314
   * - Wire length, vias
     - 372,754.5 um, 581,700
     - 372,995.4 um (+240.9), 581,866 (+166)
   * - New paths, setup at SS
     - 
     - +1,413.9 ps (``read_data_b_q[16]``) to +1,645.9 ps (egress port register)
   * - New paths, hold at FF
     - 
     - +28.2 ps (egress port register) to +157.8 ps (``egress_tag[28]``)
   * - Setup at SS, hold at FF and SS (``func``)
     - +25.092, +9.418, +24.515 ps
     - +25.094, +9.418, +24.515 ps
   * - Hold in ``shift`` at FF
     - +10.2 ps
     - +10.2 ps
   * - Skew, insertion (ps)
     - 67.6 / 62.1 / 64.9, 325.7 / 357.0 / 341.6
     - the same
   * - Crossing pairs, worst
     - 1,244, 78.4 ps
     - 1,246, 78.4 ps; the new pairs 59.8 and 43.0 ps
   * - Port register skew of ``clk_qtr`` at SS / FF
     - 24.5 / 16.2 ps over 386 registers
     - 24.5 / 16.2 ps over 387
   * - Power at SS / TT / FF
     - 118.49 / 119.81 / 123.82 mW
     - the same, 0.13 / 0.14 / 0.18 mW of it the spares'

Wire lengths and the via total are the sign-off's, and the vias by layer come from ``tools/wire_layers.tcl`` on both
databases. Nothing from V6 up changed, as the ``[frozen]`` layers hold. The change gives no margin of release 2.0
away: setup at SS, hold at FF and ingress hold at the pin edge keep their figures.

Worst path of each clock and mode (ps), the same paths and figures as release 2.0:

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
     - ``scan_clk`` +6,041.9 / +6,285.5 / +6,411.7 (``ingress_data[14]``)
     - ``scan_clk`` +34.9 / +24.3 / +10.2

The new paths (``make saturated-timing``, on the change's own extraction):

.. code-block:: text

   SS spare_30_half_reg_0/D                            slack   1487.9 ps
   SS spare_34_qtr_reg_0/D                             slack   1645.9 ps
   SS u_config.read_data_b_q\[16\]$_SDFF_PN0_/D        slack   1413.9 ps
   SS u_config.read_data_b_q\[28\]$_SDFF_PN0_/D        slack   1460.5 ps
   SS egress_tag[28]                                   slack   1430.8 ps
   FF spare_30_half_reg_0/D                            slack     47.0 ps
   FF spare_34_qtr_reg_0/D                             slack     28.2 ps
   FF u_config.read_data_b_q\[16\]$_SDFF_PN0_/D        slack     78.2 ps
   FF u_config.read_data_b_q\[28\]$_SDFF_PN0_/D        slack     60.6 ps
   FF egress_tag[28]                                   slack    157.8 ps

Project scripts on the change
-----------------------------

.. code-block:: text

   clk_core     2995     253.2     325.7     309.6     5.0    67.6     80      325.7    350  PASS
   clk_half     2140     278.3     357.0     343.4    16.6    62.1     80      357.0    420  PASS
   clk_qtr      1222     254.3     341.6     323.5    22.4    64.9     80      341.6    420  PASS
    244     59.8    340.3    275.5      5.0 clk_half   clk_qtr     spare_30_half_reg_0/CLK / u_config.read_data_b_q[28]$_SDFF_PN0_/D
    733     43.0    340.3    292.3      5.0 clk_half   clk_qtr     spare_30_half_reg_0/CLK / spare_34_qtr_reg_0/D
   Pairs: 1246, over 80 ps: 0.
   CLOCK REPORT PASS
   PASS scan_shift; PASS broken_link: the shift simulation fails the broken chain only
   PASS fourstate (phase_rtl and phase_netlist: latency 3 at every div_sync phase, ID version 3)
   check_floorplan: all passed
   PASS  used_connections 0 of 13 used spares connected off the plan
   PASS  used_dont_touch  0 used spares still dont_touch
         remaining        420 of 6111 registers without an unused spare of some type within 30 um
   spare_report: all passed

The clock report counts the two crossing pairs that the ``SATURATED`` register launches into ``clk_qtr``, at 59.8 and
43.0 ps. The scan shift simulation ran through all eight chains with both used registers in place, and the four-state
and phase benches of the patched tree passed on the change's netlist with ``ID`` version 3 and the netlist's results
equal to the RTL's. The spare report lists the 13 used spares with their nets and their groups' remaining cells:
``spare_30`` has no inverter, ``NOR2x1``, ``AO22x1``, ``OAI22x1`` or ``BUFx4`` left, ``spare_25`` no inverter or
``OAI22x1``, and ``spare_34`` one inverter and one ``clk_qtr`` register. Over the unused spares, 400 registers lack an
``OAI22x1`` within 30 um (worst 43.6 um), 377 an ``INVx2`` (42.8 um), 16 an ``AO22x1`` and 12 a ``BUFx4``, which is
finding 43 of the Akialoa-TSU design review.

Hand-off and integration trial
------------------------------

``make handoff`` wrote 23 views of each database, release 2.0's into ``build/handoff`` and release 2.1's into
``build/saturated/handoff``; the change's views equal the development run's byte for byte (LEF, netlist, the
abstracts and the port table compared). Power in ``func`` with the workload's activity is 118.49 / 119.81 / 123.82 mW
at SS / TT / FF, of which the spare cells take 0.13 / 0.14 / 0.18 mW, as in release 2.0. The abstracts of release 2.1
carry a clock-to-output arc on ``egress_tag[28]``, timed in the ``egress_tag`` group (hold +141.3 ps, setup +1,535.7 ps
at FF in ``func``).

The integration trial passed on both sets of views at SS, TT and FF in both modes and at the four corners of the
range, and its six negative cases failed as they must. On release 2.1's views the largest difference between the top
level and the block is 4.5 ps (``shift`` at SS behind ``BUFx2``, ``ingress_valid`` setup), 3.8 ps at TT and 3.2 ps at
FF, as on release 2.0's. Ingress hold at the ``clk_core`` pin edge at FF is +12.9 ps in the block and +13.0 ps at the
top level. The 4.5 ps comes from the ``scan_clk`` pin wire, timed from a ramp when the abstract is measured and behind
the driver at the top level (Akialoa-TSU integration notes, Port timing).

Not checked
-----------

The crossing spread of a spare register with the partners that a later change would give it is computed only once
that change is planned. The reach still counts no detour round a macro; the one long wire of this change, the 92 um
run east, went over the macros on M6 and is 94.9 um long. The top-level bench does not see ``SATURATED`` one
``clk_half`` edge ahead of the rest of the tag (Akialoa-TSU verification, Saturated correction).
