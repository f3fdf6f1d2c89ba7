Final run of the closure flow with the ECO stage, commit 5d9240a
================================================================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit 5d9240a, started
2026-12-25 at 02:39 UTC with an empty ``HOME``, built the frozen RTL (36a532a) from synthesis to GDS, ran the ECO
stage (``make eco``) on the routed database, and ran the sign-off and the project's scripts on the ECO stage's
database. It took 159 minutes (flow 81, ECO stage 39, sign-off about 20, the project's scripts and hand-off the
rest; a trial ECO run shared the machine for most of it) and exited non-zero on the clock report alone. It is the
first final run whose sign-off judges the ECO stage's database.

Sign-off verdict: **SIGNOFF PASS**, in ``func`` and ``shift`` at SS, TT and FF.

Flow
----

The flow's routed database (``6_1_fill.odb`` of the ``base`` variant) is bit for bit the one of the final run of
527b47b (same MD5 sum), since no file that the flow reads changed: its stage figures are in the run record Final run of
the closure flow at commit 527b47b (detailed route 17,826 to 0 violations, 381,813 um of wire).

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Round
     - Figures in the round's session (extracted parasitics, placement estimates on changed nets)
   * - ``balance``, SS, ``func``
     - root means 372.2 / 371.4 / 372.4 ps within the 7 ps tolerance, no root buffer; leaf skew step in passes:
       ``clk_core`` 87.4, 81.0, 77.9 ps; ``clk_half`` 100.9, 85.9, 77.9 ps; ``clk_qtr`` 81.6, 77.0 ps; 205 buffers
       (204 BUFx8 SLVT, 1 HB3xp67); setup +15.6 to +13.7 ps
   * - ``shift_hold``, FF
     - hold -17.4 to +10.0 ps, 101 cells new or resized
   * - ``func_hold``, FF, with ingress from the pin edge
     - hold -8.8 to +10.0 ps, 62 cells; route pass 1 of 7,800 nets: 12,915, 926, 547, 15 and 0 violations after
       the router's iterations, no DRT-1231; routed: setup +204.6 ps and hold +8.0 ps at FF
   * - ``slow_check``, ``shift_check``, ``func_check``
     - nothing to repair (setup +19.8 ps at SS, hold +8.0 ps at FF in each mode), database unchanged

The ECO database is bit for bit the one that ``make eco`` of the same commit gave on a copy of the final run of
527b47b with 6 threads (run record ECO stage, fifth version).

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.019827 hold_slack_ns=0.007956 power_mw=120.75 cell_area_um2=7764.9
            wire_length_um=3.8225e+05
   SIGNOFF PASS akialoa_tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clean checkout, which has no copy of the locked limits beside it. ``record`` wrote
its figures to the clone's ``runs/signoff.csv``, which this landing commits. From ``clocks``: clock-pin slew at TT
33.2 ps (limit 60), port register skew at FF 8.4 ps for ``clk_core`` (limit 50), 10.1 ps for ``clk_half``, 19.0 ps
for ``clk_qtr``. From ``ir``: 2.24% on VDD and 1.57% on VSS (limit 3%).

Worst path of each clock group in each mode and corner (slack in ps, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the sign-off, read by a script that takes the lowest slack of each path group):

.. code-block:: text

   func  SS setup clk_core    19.8  u_correlator.g_chip[6].chip_reg[1]$_SDFF_PP0_ -> u_correlator.g_group[0].g_lane[3].g_present.u_lane.word_q[9]$_DFF_P_
   func  SS setup clk_half   218.9  scan_in[6] -> u_tracker.prompt_power[15]$_SDFFE_PP0P_
   func  SS setup clk_qtr    145.8  scan_in[7] -> u_config.baseline[31]$_SDFFE_PP0P_
   func  SS setup path       804.6  rst_qtr_n -> u_clock_gen.u_sync_all_qtr.stage_q[0]$_DFF_P_
   func  SS hold  clk_core    32.6  u_correlator.beam_d[0][3]$_DFF_P_ -> u_correlator.lane_result_lag[3]$_DFF_P_
   func  SS hold  clk_half    31.6  u_tracker.u_prompt.k2_q[5]$_DFF_P_ -> u_tagger.range_scale_q[1]$_DFF_P_
   func  SS hold  clk_qtr     41.7  u_config.read_data_b_q[45]$_SDFF_PN0_ -> u_config.readback_data[28]$_DFF_P_
   func  TT setup clk_core   219.4  div_sync -> u_clock_gen.div_sync_q$_DFF_P_
   func  TT hold  clk_core    19.1  u_correlator.beam_d[0][3]$_DFF_P_ -> u_correlator.lane_result_lag[3]$_DFF_P_
   func  TT hold  clk_half    19.3  u_tracker.u_early.h2_q[5]$_DFF_P_ -> u_tracker.u_prompt.k1_h2_q[11]$_DFF_P_
   func  TT hold  clk_qtr     26.0  u_config.read_data_b_q[45]$_SDFF_PN0_ -> u_config.readback_data[28]$_DFF_P_
   func  FF hold  clk_core     9.6  u_correlator.beam_d[0][3]$_DFF_P_ -> u_correlator.lane_result_lag[3]$_DFF_P_
   func  FF hold  clk_half     8.0  u_tracker.u_early.h2_q[5]$_DFF_P_ -> u_tracker.u_prompt.k1_h2_q[11]$_DFF_P_
   func  FF hold  clk_qtr     11.3  u_writer.window_write_data[138]$_SDFF_PN1_ -> g_window[8].u_window.u_macro
   shift SS setup scan_clk  5842.9  ingress_data[0] -> u_ingress.packet_word[0]$_DFF_P_
   shift SS setup path       948.0  rst_half_n -> u_clock_gen.u_sync_rst_half.stage_q[0]$_DFF_P_
   shift SS hold  scan_clk    31.6  u_tracker.u_prompt.k2_q[5]$_DFF_P_ -> u_tagger.range_scale_q[1]$_DFF_P_
   shift TT hold  scan_clk    19.1  u_correlator.beam_d[0][3]$_DFF_P_ -> u_correlator.lane_result_lag[3]$_DFF_P_
   shift FF hold  scan_clk     8.0  u_tracker.u_early.h2_q[5]$_DFF_P_ -> u_tracker.u_prompt.k1_h2_q[11]$_DFF_P_

The rows left out (setup at TT and FF of each group, and the ``path`` group at TT and FF) have more slack than the row
shown for the same group at SS. Hold at FF is +8.0 ps (final run of 527b47b: +2.6 ps), which leaves the 4 to 6 ps that
flat timing at a top level can take from hold inside a block.

Clock report
------------

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2917     345.4     430.9     409.0     4.8    80.7     80      430.9    350  FAIL
   clk_half     2066     339.2     433.1     402.0    16.4    77.5     80      433.1    420  FAIL
   clk_qtr      1140     327.3     423.2     398.6    19.3    76.5     80      423.2    420  FAIL
   Pairs: 1174, over 80 ps: 0.
       1     75.4    416.6    336.4      4.8 clk_half   clk_qtr     u_tagger.tag[10]$_SDFFE_PP0P_/CLK / u_config.read_data_b_q[10]$_SDFF_PN0_/D
   Utilization  58.0% (7911.5 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         2.5% (1431 of 58288 standard cells), limit 32%  PASS

All 1,174 crossing pairs are within 80 ps (worst 75.4 ps), which is exit criterion 2. ``clk_half`` and ``clk_qtr``
skew are within 80 ps for the first time in a final run; ``clk_core`` misses by 0.7 ps. Its earliest sink is at
345.4 ps, as the leaf step's session had it, but its latest, ``u_peak.profile_entry[18]``, is at 430.9 ps, 2.7 ps
later than in that session: the clock level breakdown puts 38.1 ps of wire between ``clkbuf_3_7_0_clk_core_root_regs``
and ``clkbuf_leaf_62_clk_core_root_regs``, and that branch net was routed again by the ECO stage because leaf buffers
on it abut new cells (run record ECO stage, fifth version). Insertion misses in every domain, as before; the ECO stage
moves no latest arrival by design. Both stay in ``signoff/pending``.

Ingress hold at the pin edge
----------------------------

The hand-off's pin-edge figure for ``ingress_data`` hold is +91.9 ps at SS and +11.9 ps at FF, and the integration
trial's top level reads +11.7 ps at FF (final run of 527b47b: +15.0 and +14.8 ps). The ECO stage's ``func`` rounds
repair to a margin of 10 ps at FF in that view too. The integration trial reports no negative figure.

Project scripts
---------------

All on the ECO stage's database. The scan shift simulation passed (8 chains of 762 or 763 flops, 0 wrong bits) and
its broken-link case failed the broken chain only, as it must. The four-state benches passed on RTL and netlist, with
their negative cases failing as they must; the phase benches gave a latency of 3 ``clk_qtr`` cycles at all four
phases on RTL and netlist, and ``phase_netlist_fourstate`` failed with ``PEAK x`` as it is listed to (a listed miss,
unchanged). The floorplan check passed all its items, the chain check among them (its utilization item counts the
final database's fill and reads 95.2%). The clock level breakdown ran. The hand-off wrote its 16 views, with abstracts
whose clock tree arcs span 318.0 to 423.2 ps at SS and 198.4 to 285.7 ps at FF. The integration trial passed: at SS
and FF all 92 port group figures of the four instances within 5 ps of the block's own, the flat ``func`` and
``shift`` checks within 0.5 ps, and both negative cases failed as they must.

``make signoff`` exited non-zero on the clock report alone (``clk_core`` skew and insertion in every domain).

.. image:: route-closure3.png
   :width: 600

The picture is the flow's routing view of the ECO stage's final database (``final_routing.webp.png``), reduced to 700
pixels.

Release
-------

``signoff run --release`` on this run's databases, in the working tree with the locked limits beside it and this
landing's ``runs/signoff.csv``: **SIGNOFF PASS**, 29 passed (``lock``, ``goals`` and ``record`` among them; not
applicable: frozen, antenna, rebuilt, levels, faults). This is release 1.3.
