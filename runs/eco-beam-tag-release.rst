Release 1.6: the beam tag ECO in one make signoff, commit 096f8b0
=================================================================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit 096f8b0, started 2026-12-26
at 04:18 UTC with an empty ``HOME``, built the frozen RTL (36a532a) from synthesis to GDS, ran the ECO stage, and ran
the sign-off and the project's scripts on the ECO stage's database (release 1.5). It then ran ``make signoff-beam-tag``:
the patched RTL's reference synthesis, the beam tag ECO on release 1.5's database (``make beam-tag``), the sign-off on
``signoff/akialoa_tsu_beam_tag.toml``, and the same scripts, hand-off and integration trial on the ECO's database. It
took 240 minutes (08:19 UTC) and exited with status 0: 60 minutes to the routed database, 29 for the ECO stage, 16 for
release 1.5's sign-off, 41 for its scripts, hand-off and integration trial, 2 for the reference synthesis, 39 for ``make
beam-tag``, 13 for the ECO's sign-off and 40 for its scripts, hand-off and integration trial. Its first 101 minutes
shared the machine with the rest of an earlier release run (8 threads, below), and the next 42 with a sign-off run of
that run's build (6 threads) and then a CI run.

Sign-off verdicts, in ``func`` and ``shift`` at SS, TT and FF: **SIGNOFF PASS** on release 1.6 (the beam tag ECO's
database, with its own configuration), and **SIGNOFF PASS** on release 1.5's database built again.

.. image:: eco-beam-tag-release.png
   :width: 600

The picture shows release 1.6's database with the 45 cells that the ECO added ringed in red: the tracker's beam
registers at the centre, the tagger's right of them, the address decoder left of centre, the readback terms and the
egress registers towards the east edge, the five slew buffers along the middle rows, and the six ingress hold buffers in
the south-west corner.

An earlier release run, of commit b3f35fd (the same flow, scripts and sign-off configurations; only documents differ),
started 2026-12-26 at 01:30 UTC and was cut off in the beam tag ECO's route round, when every process on the machine was
ended, after it had built and signed off release 1.5 as below. ``make signoff-beam-tag`` in the same checkout then ran
the rest, and gave the same ECO database (MD5 90126837ad6c33ee6bafd1eb12fe2f87) and the same verdicts and script results
as this run. It is not the release, since it was not one uninterrupted run. ``signoff run --release`` on its build, in
the working tree, passed (30 passed) ahead of this run's.

Release 1.5 built again
-----------------------

.. code-block:: text

   base 6_1_fill.odb  d7cdf73eceb62d4f845fe802388250fb  equal to the final run of 7c95a30
   eco  6_final.odb   d4c6a855e5d443b9b3c98a641c884d02  equal to the final run of 7c95a30
   SIGNOFF PASS akialoa_tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   CLOCK REPORT PASS
   PASS scan_shift
   PASS fourstate
   check_floorplan: all passed
   integration: PASS

Its figures are the final run's of 7c95a30 (run record Final run with the project's clock trees): setup +5.073 ps at
SS, hold +6.489 ps at FF, 118.64 mW. ``lock`` is not applicable in the clean checkout, which has no copy of the locked
limits beside it, in either configuration.

The ECO
-------

``make beam-tag`` took 39 minutes. Its database is bit for bit the trial's (run record Beam tag ECO), after the netlist
change (``7_beam_tag.odb``, MD5 fad6b4aea1164ede9b37588d6047d857) and at the end (``6_final.odb``, MD5
90126837ad6c33ee6bafd1eb12fe2f87), so every round gave the trial's figures: the route round's first pass ended with 0
violations and no DRT-1231, the hold rounds at FF found nothing to repair, and ``slow_check`` repaired four slew misses
at SS with five buffers.

.. list-table:: Cells added
   :header-rows: 1

   * - Part
     - Cells
     - Placed at (um)
   * - Tracker beam register ``u_tracker.occasion_beam[1:0]`` (gated ``clk_half``) and its load enable
     - 2 ``SDFHx1``, ``NAND3x1``, ``INVx1``, 2 ``AOI22x1``
     - x 115.8 to 117.9, y 57.8 to 58.6
   * - Tag bits 27:26, ``u_tagger.tag[27:26]`` (``clk_half``)
     - 2 ``SDFHx1``, 2 ``OA211x2``, 2 ``NAND2x1``, 2 ``INVx1``
     - x 152.9 to 154.2, y 65.1 to 67.2
   * - Egress bits 27:26, ``u_egress.egress_tag[27:26]`` (``clk_qtr``)
     - 2 ``SDFHx1``, 2 ``NOR2x1``
     - x 196.5 to 197.4, y 67.0 to 67.8
   * - Pin drivers of ``egress_tag[27:26]``
     - 2 ``INVx2``
     - x 225.7, y 67.5 and 67.8
   * - Readback address decoder (``ID`` and ``TAG``)
     - 3 ``AND5x1``, ``AND3x1``, ``INVx1``, 2 ``NAND2x2``, ``INVx2``
     - x 93.7 to 94.8, y 55.6 to 57.0
   * - Readback terms: ``ID`` version bits 16 and 17, ``TAG`` bits 26 and 27
     - ``AND2x2``, 3 ``OR2x2``, 2 ``NOR2x1``
     - x 165.8 to 197.5, y 62.6 to 77.5
   * - Ingress hold, at the D pins of ``packet_word[12]``, ``[6]``, ``[10]``, ``[4]``, ``[2]``, ``[8]``
     - 6 ``BUFx2``
     - x 42.6 to 52.7, y 4.9 to 15.9
   * - Slew repair of ``slow_check``: the net of ``egress_tag[27]`` (its pin driver and a scan input), and the nets of
       ``u_config.header_errors[2]``, ``u_ingress.valid_q`` and ``u_ingress.packet_word[121]``
     - ``BUFx2``, 4 ``BUFx3``
     - x 41.7 to 197.1, y 56.4 to 68.0

The new registers sit on scan chains 4, 5 and 7, right after the neighbour whose clock and scan enable nets they take,
and the chains have 762, 762, 762, 763, 764, 764, 762 and 765 flops. The two tie cells that held ``egress_tag[27:26]``
low stay in place without a load.

Sign-off of release 1.6
-----------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 227 s
   PASS  drc          3 of 3 items passed, 598 s
   PASS  gatesim      22 of 22 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 777 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS akialoa_tsu_beam_tag: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   from report.json: cells_added 45, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 518,
   setup_slack_ns 0.004959, hold_slack_ns 0.006458, power_mw 118.65, cell_area_um2 7606.5, placed_cells 57299

``cells_added`` counts the 40 cells of the script and the 5 buffers of ``slow_check``, and ``cells_removed`` the two
tie cells, which the ``placement`` item allows since they keep their places. The goals, set in the configuration
before the trial, held: 45 cells added (at most 100), none moved (0), 518 nets routed again (at most 600). ``record``
is not applicable in a run without ``--release``: the run wrote its figures to the clone's ``runs/signoff.csv``, and
they equal the trial's, so the committed file is unchanged.

``signoff run signoff/akialoa_tsu_beam_tag.toml --release -j 8``, then run in the working tree with ``build`` on this
run's build and the locked limits beside it, took 16 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS akialoa_tsu_beam_tag: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` reads verdict PASS with release true.

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup, SS, worst (``func``, ``clk_core``)
     - +5.073 ps
     - +4.959 ps
   * - Hold, FF, worst (``func`` and ``shift``, ``clk_core``)
     - +6.489 ps
     - +6.458 ps
   * - Ingress hold at the ``clk_core`` pin edge, FF, block / top level
     - +5.7 / +5.5 ps
     - +13.8 / +13.6 ps
   * - Insertion ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 334.7 / 335.2 / 336.1 ps
     - 334.2 / 335.2 / 336.4 ps
   * - Skew
     - 73.5 / 51.9 / 50.6 ps
     - 72.9 / 51.9 / 51.0 ps
   * - Crossing pairs, over 80 ps, worst
     - 1,174, 0, 64.5 ps
     - 1,244, 0, 64.6 ps
   * - Port register skew at FF, ``clk_core`` / ``scan_clk`` in ``shift``
     - 26.1 / 29.8 ps
     - 25.7 / 29.4 ps
   * - Clock-pin slew at TT
     - 41.7 ps
     - 41.7 ps
   * - Power, SS / TT / FF with the workload's activity
     - 118.64 / 119.97 / 124.12 mW
     - 118.65 / 119.98 / 124.12 mW
   * - IR drop at SS, VDD / VSS
     - 2.11% / 1.47%
     - 2.11% / 1.47%
   * - Cell area, placed cells, utilization
     - 7,600.8 um2, 57,254, 57.3%
     - 7,606.5 um2, 57,299, 57.3%
   * - Wire length, vias
     - 384,781 um, 582,250
     - 385,722 um, 582,872
   * - Scan chains
     - 762 to 763 flops
     - 762 to 765 flops

The worst setup and hold paths are release 1.5's, and no cell on them changed. They lost 0.11 and 0.03 ps because nets
beside them were routed again: the ``clk_core`` pin's net reads 6.656 against 6.644 fF and the capture side's trunk net
16.43 against 16.49 fF, so the capture clock came out about 0.1 ps earlier. Release 1.6 therefore does not keep the +5.1
ps and +6.5 ps to which release 1.5's figures round. The ``clk_qtr`` insertion grew by 0.3 ps because the new egress
registers hang on the latest ``clk_qtr`` leaf of the egress column (``egress_tag[26]`` is the latest ``clk_qtr`` sink,
at 336.4 ps). The 70 new crossing pairs are the beam register's (``clk_half`` to the ingress ``track_sample`` registers
on ``clk_qtr``, 49.5 to 50.1 ps) and those of the tag bits into the egress and readback registers.

.. list-table:: Worst path of each clock, mode and check (sign-off reports, ps)
   :header-rows: 1

   * - Mode, corner, check
     - Group
     - Slack
     - Path
   * - ``func``, SS, setup
     - ``clk_core``
     - +5.0
     - ``u_correlator.g_chip[7].chip_reg[0]`` to ``g_group[1].g_lane[1].u_lane.word_i[10]``
   * - ``func``, SS, setup
     - ``clk_half``
     - +230.5
     - ``scan_in[6]`` to ``u_tracker.prompt_power[15]``
   * - ``func``, SS, setup
     - ``clk_qtr``
     - +192.4
     - ``scan_in[7]`` to ``u_config.baseline[31]``
   * - ``func``, SS, setup
     - resets (``set_max_delay``)
     - +792.1
     - ``rst_qtr_n`` to ``u_clock_gen.u_sync_all_qtr.stage_q[0]``
   * - ``func``, FF, hold
     - ``clk_core``
     - +6.5
     - ``u_correlator.capture_q[2][60]`` to ``g_group[1].sum_q[2]``
   * - ``func``, FF, hold
     - ``clk_half``
     - +16.0
     - ``u_config.track_beam[0]`` to ``u_tracker.occasion_beam[0]`` (new)
   * - ``func``, FF, hold
     - ``clk_qtr``
     - +11.4
     - ``u_ingress.packet_word[11]`` to ``packet_word[9]``
   * - ``shift``, SS, setup
     - ``scan_clk``
     - +6,046.4
     - ``ingress_data[46]`` to ``u_ingress.packet_word[46]``
   * - ``shift``, SS, setup
     - resets (``set_max_delay``)
     - +946.8
     - ``rst_half_n`` to ``u_clock_gen.u_sync_all_half.stage_q[0]``
   * - ``shift``, FF, hold
     - ``scan_clk``
     - +6.5
     - ``u_correlator.capture_q[2][60]`` to ``g_group[1].sum_q[2]``

Project scripts on release 1.6
------------------------------

.. code-block:: text

   CLOCK REPORT PASS
   PASS chain 0: 762 flops, 1534 bits checked, 0 wrong
   PASS chain 7: 765 flops, 1531 bits checked, 0 wrong
   PASS scan_shift
   PASS broken_link: the shift simulation fails the broken chain only
   PASS phase_netlist, 60 s
   MISS phase_netlist_fourstate fails with "PEAK x" as listed, 95 s
   PASS fourstate_netlist, 7 s
   PASS fourstate
   check_floorplan: all passed
   handoff: 23 views in build/beam_tag/handoff
   integration: PASS

The four-state and phase benches of the patched tree passed on the ECO's netlist (``ID`` version 2, pass-through
latency 3 at every ``div_sync`` phase, netlist results equal to the RTL's). ``phase_netlist_fourstate`` fails with
``PEAK`` unknown, as listed and as in release 1.5: the lane accumulators have no reset, so a fully four-state
gate-level search gives an unknown ``PEAK`` (Akialoa-TSU specification, Gate-level simulation).

The hand-off wrote 23 views into ``build/beam_tag/handoff``, each checked against the database, and the integration
trial passed: four instances in ``func`` (92 port group figures) and ``shift`` (100) at SS and FF within 5 ps of the
block, the flat netlist within 0.5 ps, the second driver and load within range, and its four negative cases failing
as they must. Ingress hold at FF reads +13.8 ps at the block's pin edge and +13.6 ps at the top level. Power with the
workload's activity (175.3 us, on the hand-off netlist):

.. code-block:: text

   corner   internal  switching    leakage    liberty macro_liberty     stated      total
   SS          71.77       3.44       3.43      78.65         67.16      40.00     118.65
   TT          72.89       4.41       2.68      79.98         67.16      40.00     119.98
   FF          75.84       5.64       2.63      84.12         67.16      40.00     124.12

The macros have typical views only, so their share is an estimate at every corner.

Not done
--------

The slew miss on the net of ``egress_tag[27]`` could be avoided with a stronger egress register (``SDFHx2``), which
was not tried, since the check round repairs it and the database would no longer be the trial's. Why the other three
nets came out of the route round over the slew limit was not traced. The two tie cells stay in the layout without a
load.
