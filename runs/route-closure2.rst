Final run of the closure flow at commit 527b47b
===============================================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit 527b47b, started
2026-12-24 at 20:45 UTC, built the frozen RTL (36a532a) from synthesis to GDS and ran the sign-off and the project's
scripts. It took 140 minutes (other runs shared the machine from its detailed route on) and exited non-zero on the
clock report alone. It is the first clean-checkout run whose ``func`` hold stage at global route also checks ingress
from the ``clk_core`` pin edge (commit 7a95162). Its flow is that of the run in the run record Ingress hold from the
pin edge at global route, which started from the earlier final run's clock tree database; from synthesis to GDS this
run gave the same figures as that one.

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
   * - Global route, SS alone
     - means, balance stage
     - 398 / 411 / 418, then 398 / 390 / 397 ps (2 buffers removed)
   * - Global route, own stages
     - slew and setup at SS; hold at FF in ``shift`` and in ``func`` (``func`` also from the pin edge); last slew
       and setup at SS
     - 24 slew misses (47 buffers), 64 setup endpoints (36 buffers); 285 endpoints (237 hold buffers); 124
       endpoints (123 hold buffers); 29 slew misses (47 buffers), 3 setup endpoints (3 cells resized)
   * - Detailed route
     - violations, first iteration to last; wire; time
     - 17,826 to 0; 381,813 um; 39 minutes on 8 threads

Synthesis, placement and the clock tree stage are those of the earlier final run (run record Final run of the closure
flow at commit b247f2f), since no file that they read changed.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.015563 hold_slack_ns=0.002609 power_mw=119.92 cell_area_um2=7712.5
            wire_length_um=3.8181e+05
   SIGNOFF PASS akialoa_tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clean checkout, which has no copy of the locked limits beside it. ``record`` wrote
its 16 figures to the clone's ``runs/signoff.csv``, which this landing commits. From ``clocks``: clock-pin slew at TT
35.1 ps (limit 60), port register skew at FF 9.5 ps for ``clk_core`` (limit 50), 6.5 ps for ``clk_half``, 21.2 ps for
``clk_qtr``. From ``ir``: 2.24% on VDD and 1.57% on VSS (limit 3%).

Worst path of each clock group in each mode and corner (slack in ps, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the sign-off, read by a script that takes the lowest slack of each path group):

.. code-block:: text

   func  SS setup clk_core    15.6  u_correlator.g_chip[3].chip_reg[0]$_DFF_P_ -> u_correlator.g_group[0].g_lane[2].g_present.u_lane.word_i[9]$_DFF_P_
   func  SS setup clk_half   232.6  scan_in[6] -> u_tracker.prompt_power[15]$_SDFFE_PP0P_
   func  SS setup clk_qtr    158.4  scan_in[7] -> u_config.baseline[31]$_SDFFE_PP0P_
   func  SS setup path       804.5  rst_qtr_n -> u_clock_gen.u_sync_all_qtr.stage_q[0]$_DFF_P_
   func  SS hold  clk_core    45.1  u_peak.u_square_i.cross_product[0]$_DFF_P_ -> u_peak.u_square_i.low_square[12]$_DFF_P_
   func  SS hold  clk_half    29.4  scan_in[5] -> u_tracker.words_q[5]$_DFFE_PP_
   func  SS hold  clk_qtr     44.0  u_config.read_data_b_q[10]$_SDFF_PN0_ -> u_config.readback_data[10]$_DFF_P_
   func  TT setup clk_core   219.1  div_sync -> u_clock_gen.div_sync_q$_DFF_P_
   func  TT hold  clk_half    15.7  u_config.peak_lag[7]$_SDFFE_PP0P_ -> u_tracker.peak_lag_q[7]$_DFF_P_
   func  FF hold  clk_core    15.6  u_correlator.window_ren[4]$_SDFF_PP0_ -> g_window[4].u_window.u_macro
   func  FF hold  clk_half     2.6  u_tracker.u_prompt.k0_q[2]$_DFF_P_ -> u_tracker.u_prompt.k0_h2_q[2]$_DFF_P_
   func  FF hold  clk_qtr     11.6  u_writer.window_write_address[1]$_DFF_P_ -> g_window[3].u_window.u_macro
   shift SS setup scan_clk  5873.6  ingress_data[78] -> u_ingress.packet_word[78]$_DFF_P_
   shift SS hold  scan_clk    35.1  scan_in[5] -> u_tracker.words_q[5]$_DFFE_PP_
   shift TT hold  scan_clk    19.2  u_config.peak_lag[7]$_SDFFE_PP0P_ -> u_tracker.peak_lag_q[7]$_DFF_P_
   shift FF hold  scan_clk     2.6  u_tracker.u_prompt.k0_q[2]$_DFF_P_ -> u_tracker.u_prompt.k0_h2_q[2]$_DFF_P_

The rows left out (setup at TT and FF of each group, the ``path`` group in ``shift``) have more slack than the row
shown for the same group at SS. The worst ``clk_qtr`` hold at FF is no longer ``ingress_data[126]``
(+9.8 ps in the earlier final run) but a window address into a window macro (+11.6 ps). Hold at FF stays thin
(+2.6 ps) on the same ``clk_half`` path inside the tracker, in both modes.

Clock report
------------

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2917     336.0     428.2     397.1     4.8    87.4     80      428.2    350  FAIL
   clk_half     2066     316.1     433.4     396.9    16.4   100.9     80      433.4    420  FAIL
   clk_qtr      1140     322.6     423.6     398.6    19.4    81.6     80      423.6    420  FAIL
   Pairs: 1174, over 80 ps: 0.
       1     72.3    428.0    350.9      4.8 clk_core   clk_qtr     u_correlator.profile_data_valid$_DFFE_PP_/CLK / u_config.readback_data[7]$_DFF_P_/D
   Utilization  57.8% (7859.0 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         2.1% (1227 of 57920 standard cells), limit 32%  PASS

All 1,174 crossing pairs are within 80 ps (worst 72.3 ps), which is exit criterion 2. Skew and insertion miss their
limits in every domain, as in the earlier final run; they stay in ``signoff/pending``. The clock level breakdown
(``build/clock_levels.txt``) puts the latest ``clk_core`` sink behind the hub mux, six root balance buffers (150 ps),
seven tree stages and 35.7 ps of wire between the last branch buffer and its leaf buffer.

Ingress hold at the pin edge
----------------------------

The hand-off's pin-edge figure for ``ingress_data`` hold is +88.4 ps at SS and +15.0 ps at FF, and the integration
trial's top level reads +88.2 and +14.8 ps (the earlier final run: -1.2 and -1.3 ps at FF). The integration trial
reports no negative figure. Design review finding 19 is closed by this run.

Project scripts
---------------

The scan shift simulation passed (8 chains of 762 or 763 flops, 0 wrong bits) and its broken-link case failed the
broken chain as it must. The four-state benches passed on RTL and netlist (outputs free of X and Z from ``clk_qtr``
edge -5 relative to the release edge), and the phase benches gave a pass-through latency of 3 ``clk_qtr`` cycles at all
four phases on RTL and netlist, with their negative case failing as it must. The floorplan check passed all 21 items
(its utilization item counts the final database's fill and reads 95.2%). The clock level breakdown ran. The hand-off
wrote its 16 views, with abstracts whose clock tree arcs span 306.8 to 423.5 ps at SS and 194.8 to 286.0 ps at FF. The
integration trial passed: at SS and FF all 92 port group figures of the four instances within 5 ps of the block's own,
the flat ``func`` and ``shift`` checks within 0.5 ps, and both negative cases failed as they must.

``make signoff`` exited non-zero on the clock report alone (skew and insertion).

.. image:: route-closure2.png
   :width: 600

The picture is the flow's routing view of the final database (``final_routing.webp.png``), reduced to 700 pixels.
