Final run of the closure flow at commit b247f2f
===============================================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit b247f2f, started
2026-12-24 at 14:35 UTC, built the frozen RTL (36a532a) from synthesis to GDS and ran the sign-off and the project's
scripts. It took 122 minutes and exited non-zero on the clock report alone. It is the first clean-checkout run with
the clock tree stage repairing setup only, the slew and setup stage at SS after the fast-corner hold stages at global
route, and the flow's own repair at global route switched off.

Sign-off verdict: **SIGNOFF PASS**, in ``func`` and ``shift`` at SS, TT and FF.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - Synthesis
     - cells
     - 51,676
   * - Clock tree, SS alone, M5 estimate
     - means before and after the balance stage
     - 277 / 395 / 373, then 386 / 396 / 400 ps (11 buffers)
   * - Clock tree, shift balance and hold
     - buffers; hold buffers in shift (two corners) and in func at FF
     - 9; 4,527 and 858
   * - Global route, SS alone
     - means, balance stage
     - 398 / 411 / 418, then 398 / 390 / 397 ps (2 buffers removed)
   * - Global route, own stages
     - setup at SS; hold at FF in shift and func; last setup at SS
     - -35.5 to +8.8 ps; -19.3 to +20.0 ps (237 buffers); -7.4 to +20.0 ps (34 buffers); +10.1 ps
   * - Detailed route
     - violations, first iteration to last; wire; time
     - 17,438 to 0; 381,884 um; 36 minutes on 8 threads

The means are ``clk_core`` / ``clk_half`` / ``clk_qtr`` on the stage's own estimate.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.022059 hold_slack_ns=0.002476 power_mw=119.91 cell_area_um2=7703.4
            wire_length_um=3.8188e+05
   SIGNOFF PASS akialoa_tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clean checkout, which has no copy of the locked limits beside it; ``signoff lock``
passes in the working tree. ``record`` wrote its 16 figures to ``runs/signoff.csv`` and compares nothing.

Worst path of each clock group in each mode and corner (slack in ps, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the sign-off, read by a script that takes the lowest slack of each path group):

.. code-block:: text

   func  SS setup clk_core    22.1  u_correlator.g_chip[3].chip_reg[0]$_DFF_P_ -> u_correlator.g_group[0].g_lane[2].g_present.u_lane.word_i[9]$_DFF_P_
   func  SS setup clk_half   227.2  scan_in[6] -> u_tracker.prompt_power[15]$_SDFFE_PP0P_
   func  SS setup clk_qtr    160.8  scan_in[7] -> u_config.baseline[31]$_SDFFE_PP0P_
   func  SS setup path       804.1  rst_qtr_n -> u_clock_gen.u_sync_all_qtr.stage_q[0]$_DFF_P_
   func  SS hold  clk_core    45.2  u_peak.u_square_i.cross_product[0]$_DFF_P_ -> u_peak.u_square_i.low_square[12]$_DFF_P_
   func  SS hold  clk_half    31.3  scan_in[5] -> u_tracker.words_q[5]$_DFFE_PP_
   func  SS hold  clk_qtr     43.8  u_ingress.packet_word[108]$_DFF_P_ -> u_ingress.packet_word[90]$_DFF_P_
   func  TT setup clk_core   219.1  div_sync -> u_clock_gen.div_sync_q$_DFF_P_
   func  TT hold  clk_half    16.9  u_config.peak_lag[7]$_SDFFE_PP0P_ -> u_tracker.peak_lag_q[7]$_DFF_P_
   func  FF setup clk_qtr    211.6  scan_in[7] -> u_config.baseline[31]$_SDFFE_PP0P_
   func  FF hold  clk_core    15.5  u_correlator.window_ren[4]$_SDFF_PP0_ -> g_window[4].u_window.u_macro
   func  FF hold  clk_half     2.5  u_tracker.u_prompt.k0_q[2]$_DFF_P_ -> u_tracker.u_prompt.k0_h2_q[2]$_DFF_P_
   func  FF hold  clk_qtr      9.8  ingress_data[126] -> u_ingress.packet_word[126]$_DFF_P_
   shift SS setup scan_clk  5926.0  ingress_data[43] -> u_ingress.packet_word[43]$_DFF_P_
   shift SS hold  scan_clk    36.5  scan_in[5] -> u_tracker.words_q[5]$_DFFE_PP_
   shift TT hold  scan_clk    20.1  u_config.peak_lag[7]$_SDFFE_PP0P_ -> u_tracker.peak_lag_q[7]$_DFF_P_
   shift FF hold  scan_clk     2.5  u_tracker.u_prompt.k0_q[2]$_DFF_P_ -> u_tracker.u_prompt.k0_h2_q[2]$_DFF_P_

The other rows at TT and FF (setup of each functional clock, the ``path`` group of the reset synchronizers' maximum
delays, shift setup) have more slack than the rows shown for the same group at SS. ``div_sync``, which missed setup at
SS by 98.8 ps in the earlier final run, has 219.1 ps at TT and is not the worst ``clk_core`` path at SS. Hold at FF is
thin (+2.5 ps) on one ``clk_half`` path inside the tracker, in both modes.

Clock report
------------

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2917     336.3     428.4     397.4     4.8    87.3     80      428.4    350  FAIL
   clk_half     2066     316.3     432.2     395.8    16.4    99.5     80      432.2    420  FAIL
   clk_qtr      1140     322.5     425.0     398.9    19.5    83.0     80      425.0    420  FAIL
   Pairs: 1174, over 80 ps: 0.
       1     72.8    428.4    350.9      4.8 clk_core   clk_qtr     u_correlator.profile_data[18]$_SDFFCE_PP0P_/CLK / u_config.readback_data[18]$_DFF_P_/D
   Utilization  57.7% (7850.0 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         2.1% (1227 of 57831 standard cells), limit 32%  PASS

All 1,174 crossing pairs are within 80 ps (worst 72.8 ps), which is exit criterion 2. The means lie within 3.1 ps of
each other. Skew misses its limit in every domain and insertion in every domain. The same flow, run from the earlier
final run's placement on 7 threads (run record Closure of hold and ``div_sync``), gave 89.7 / 80.9 / 77.0 ps of skew
and 427.4 / 414.1 / 418.6 ps of insertion: the placement and the stages before detailed routing came out the same,
and detailed routing on 8 threads (381,884 um of wire against 379,780) moved the leaves enough to change both.

A per-leaf listing of the routed arrivals (a script outside the flow, reading the same database and SPEF) shows where
the skew comes from: the trees run late at the east edge (leaves near x = 200 to 220 um, late arrivals up to 428 to
432 ps) and early in the west (x = 50 to 100 um), and one ``clk_half`` register hangs directly on an H-tree branch
buffer (``clkbuf_1_1__f_clk_half_root_regs``) at 316.3 ps early, 15.9 ps before the next sink. The clock level
breakdown (``build/clock_levels.txt``) puts 35.5 ps of wire between the last branch buffer and the latest
``clk_core`` leaf.

Ingress hold at the pin edge
----------------------------

The hand-off's pin-edge figure and the integration trial's top level read ``ingress_data`` hold at FF as -1.2 and
-1.3 ps, where the sign-off reads +9.8 ps. The sign-off's report of the path (``timing/func/FF/hold.rpt``) and a
report of the same path with ingress constrained against a clock at the pin without latency (a session outside the
flow, on the same database and SPEF at FF) differ in one line:

.. code-block:: text

   sign-off   ingress_data[126] -> u_ingress.packet_word[126]$_DFF_P_
              0.0736  clock network delay (propagated)   -0.0736  input external delay
             -0.0110  clock reconvergence pessimism       0.0098  slack (MET)
   pin edge   0.0     clock network delay (ideal)          0.0     input external delay
              0.0     clock reconvergence pessimism       -1.2 ps slack (VIOLATED)

The launch starts at the pin edge in both, and the sign-off credits 11.0 ps of common path, from the ``clk_core`` pin
to the divider, that a neighbour's launch does not share (Akialoa-TSU design review, finding 19). The path carries
seven hold buffers from the flow's hold stages, which repaired it to the sign-off's count. It stays open in this run.

Project scripts
---------------

The scan shift simulation passed (8 chains, 0 wrong bits) and its broken-link case failed the broken chain as it
must. The four-state and phase benches passed on RTL and netlist, with their negative cases failing as they must. The
floorplan check passed all 21 items; its utilization item counts the fill cells of the final database and reads
95.2%, against 57.7% in the clock report, which leaves fill out. The clock level breakdown ran. The hand-off views were
written and the integration trial passed: at SS and FF all 92 port group figures of the four instances within 5 ps of
the block's own, the flat ``func`` and ``shift`` checks within 0.5 ps, and both negative cases failed as they must.

``make signoff`` exited non-zero on the clock report alone (skew and insertion), which stay in ``signoff/pending``.

.. image:: route-closure.png
   :width: 600

The picture is the flow's routing view of the final database (``final_routing.webp.png``), reduced to 700 pixels.
