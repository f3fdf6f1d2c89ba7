Beam tag ECO, trial on release 1.5's database
=============================================

The beam tag ECO (tag bits 27:26 carry ``BEAM``, ``ID`` reads version 2) was made with ``make beam-tag`` of commit
5b9d578 on a copy of release 1.5's ECO variant, the one of the final run of 7c95a30 (``6_final.odb``, MD5
d4c6a855e5d443b9b3c98a641c884d02), with 8 threads, in 39 minutes. The sign-off and the project's scripts then ran on
its database with ``make -o beam-tag signoff-beam-tag THREADS=8`` of commit e6cb4e9. This is a trial: it did not
start from a clean checkout, and release 1.5's database was not built again in the same run. The release run is
still to be made.

Sign-off verdict on the ECO's configuration (``signoff/akialoa_tsu_beam_tag.toml``): **SIGNOFF PASS**, in ``func``
and ``shift`` at SS, TT and FF.

.. image:: eco-beam-tag.png
   :width: 600

The picture shows the ECO database, with the 40 cells of the netlist change and the ingress hold buffers ringed in
red: the tracker's beam registers at the centre, the tagger's right of them, the address decoder left of centre, the
readback terms and egress registers near the east edge, and the six ingress buffers at the west edge.

Netlist change
--------------

``eco/beam_tag.tcl`` maps the patched RTL by hand. The sign-off's ``equiv`` proves the result equal to the patched
RTL's own synthesis (``make beam-tag-synth``), and ``rtl`` to the patched RTL.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, placed at (um)
   * - Tracker beam register (``u_tracker.occasion_beam[1:0]``, gated ``clk_half``), loaded at tracking start or
       occasion end
     - 2 ``SDFHx1``, ``NAND3x1`` (the load enable), ``INVx1``, 2 ``AOI22x1``; at 115.8 to 117.9, 57.8 to 58.6, beside
       ``filter_valid_q[3]``
   * - Ingress sample select
     - no cell: the buffers ``place6266`` and ``place6264`` move from ``TRACK_BEAM`` to the beam register, and the two
       loads behind them that feed ``TRACK_BEAM``'s own hold logic (``_82135_``, ``_94449_``) stay on it
   * - Tag bits 27:26 (``u_tagger.tag[27:26]``, ``clk_half``)
     - 2 ``SDFHx1``, 2 ``OA211x2``, 2 ``NAND2x1``, 2 ``INVx1``; at 152.9 to 154.2, 65.1 to 67.2, beside ``tag[25]``
   * - Egress bits 27:26 (``u_egress.egress_tag[27:26]``, ``clk_qtr``)
     - 2 ``SDFHx1``, 2 ``NOR2x1`` with the ``clk_qtr`` reset; 2 ``INVx2`` driving the pins at 225.7, 67.5 and 67.8.
       The two tie cells that held the pins low stay in place with no load
   * - Readback: ``ID`` version 2, ``BEAM`` at ``TAG``
     - address decoder of 16 bits (3 ``AND5x1``, ``AND3x1``, ``INVx1``, 2 ``NAND2x2``, ``INVx2``) at 93.7 to 94.8,
       55.6 to 57.0, among the address registers; ``AND2x2`` and ``OR2x2`` on bits 16 and 17, 2 ``NOR2x1`` and 2
       ``OR2x2`` on bits 26 and 27, beside their readback registers (165.8 to 197.5)
   * - Ingress hold
     - 6 ``BUFx2`` at the D pins of ``packet_word[12]``, ``[6]``, ``[10]``, ``[4]``, ``[2]``, ``[8]`` (5.7 to 10.4 ps
       before), at 42.6 to 52.7, 4.9 to 15.9

Address bit 15 has no register of its own: synthesis merged it with ``u_ingress.mid_word_q[79]``, which takes the same
packet bit, and the decoder takes it from there. Each new register is linked into the scan chain of the neighbour
whose clock net and scan enable net it takes, right after it: chains 4, 5 and 7 grow to 764, 764 and 765 flops.

The first trial, without padding, left 111 router violations after each of its passes, the same each time, 88 of
them shorts and spacing faults within 3 um of a new cell (``u_tracker.occasion_beam[1]`` alone 19), between new pins
and wires of neighbours that the router kept. It was stopped after its third pass. The script now keeps a free site
on either side of each new cell and takes the wires of every signal net of the cells that abut one (191 cells, 476
nets in all), and the first route ended with 0 violations. A second trial had two slew misses at SS on the TAG select,
which runs 100 um from the decoder to the readback registers from a ``NAND2x1`` (333 ps against 320); the decoder's
outputs are now of twice the drive.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Figures in the round's session
   * - ``route``, SS, ``func``
     - 476 nets without wires; setup +5.1 ps, hold +29.1 ps, slew 0 before; route pass 1 to 0 violations, no
       DRT-1231; routed: slew 3 (``scan_enable`` free), setup +5.1 ps
   * - ``shift_hold``, ``func_hold``, FF
     - hold +6.5 ps in both, nothing to repair (the ingress pin edge is no longer the worst)
   * - ``slow_check``, SS
     - slew misses on four nets: that of ``egress_tag[27]``, which drives its pin's inverter and the scan input of
       ``capture_at[28]`` (333 ps against 320 at that input), and those of ``u_config.header_errors[2]``,
       ``u_ingress.valid_q`` and ``u_ingress.packet_word[121]`` (0 misses before the route round, 3 after it, with
       ``scan_enable`` free); repair: 5 buffers in the 4 nets, routed to 0 violations; setup +5.0 ps
   * - ``shift_check``, ``func_check``, FF
     - nothing to repair

The ECO database's MD5 is 90126837ad6c33ee6bafd1eb12fe2f87.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added=45 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=518
   SIGNOFF PASS akialoa_tsu_beam_tag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the trial's figures to ``runs/signoff.csv`` under ``akialoa_tsu_beam_tag``; the release run will write
them again. ``cells_added`` counts the 40 cells of the script and the 5 slew buffers of ``slow_check``.
``cells_removed`` is 2, as many as the tie cells of ``egress_tag[27:26]``, which keep their places in the database
without a load; the ``placement`` item (no start cell moved or removed) passes. The goals set before the run held: 45
cells added (at most 100), none moved (0), 518 nets routed again (at most 600).

.. list-table:: Against release 1.5 (final run of 7c95a30)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ECO trial
   * - Setup, SS, worst (``func``, ``clk_core``)
     - +5.073 ps
     - +4.959 ps
   * - Hold, FF, worst (``func`` and ``shift``, ``clk_core``)
     - +6.489 ps
     - +6.458 ps
   * - Ingress hold at the pin edge, FF
     - +5.7 ps
     - +13.8 ps (hand-off facts)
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
   * - Power (SS, workload)
     - 118.64 mW
     - 118.65 mW
   * - Cell area, placed cells, utilization
     - 7,600.8 um2, 57,254, 57.3%
     - 7,606.5 um2, 57,299, 57.3%

The worst setup and hold paths are release 1.5's (``u_correlator.g_chip[7].chip_reg[0]`` to ``word_i[10]`` of lane 1
in group 1; ``capture_q[2][60]`` to ``sum_q[2]`` of group 1), and they lost 0.11 and 0.03 ps. No cell on them changed.
The ``clk_core`` pin's net reads 6.656 against 6.644 fF and the capture side's trunk net 16.43 against 16.49 fF, so
the capture clock came out about 0.1 ps earlier: nets beside them were routed again, which changes the coupling that
the extraction counts. The ECO does not reach the 5.1 ps and 6.5 ps that release 1.5 rounds to. The ``clk_qtr``
insertion grew by 0.3 ps because the new egress registers hang on the latest ``clk_qtr`` leaf of the egress column
(``egress_tag[26]`` is now the latest ``clk_qtr`` sink, at 336.4 ps). An earlier version of this record compared
release 1.5's ``clk_core`` port register skew (26.1 ps) with the trial's largest port register figure, which is
``scan_clk``'s in ``shift`` (29.4 ps), and gave the egress registers as the cause of a rise; like for like, both
figures fell.

The 70 new crossing pairs are the beam register's (``clk_half`` to the ingress ``track_sample`` registers on
``clk_qtr``, 49.5 to 50.1 ps) and the tag bits' into the egress and readback. The new hold path from ``TRACK_BEAM``
into the beam register has +16.0 ps at FF.

.. list-table:: Worst paths in the sign-off's reports
   :header-rows: 1

   * - Mode, corner, check, capture clock
     - Slack (ps)
     - Path
   * - ``func``, SS, setup, ``clk_core``
     - +5.0
     - ``u_correlator.g_chip[7].chip_reg[0]`` to ``g_group[1].g_lane[1].u_lane.word_i[10]``
   * - ``func``, SS, setup, ``clk_half``
     - +230.5
     - ``scan_in[6]`` to ``u_tracker.prompt_power[15]``
   * - ``func``, SS, setup, ``clk_qtr``
     - +192.4
     - ``scan_in[7]`` to ``u_config.baseline[31]``
   * - ``func``, FF, hold, ``clk_core``
     - +6.5
     - ``u_correlator.capture_q[2][60]`` to ``g_group[1].sum_q[2]``
   * - ``func``, FF, hold, ``clk_half``
     - +16.0
     - ``u_config.track_beam[0]`` to ``u_tracker.occasion_beam[0]``
   * - ``func``, FF, hold, ``clk_qtr``
     - +11.4
     - ``u_ingress.packet_word[11]`` to ``packet_word[9]``
   * - ``shift``, SS, setup, ``scan_clk``
     - +6,046.4
     - ``ingress_data[46]`` to ``u_ingress.packet_word[46]``
   * - ``shift``, SS, setup, resets (``set_max_delay``)
     - +946.8
     - ``rst_half_n`` to ``u_clock_gen.u_sync_all_half.stage_q[0]``
   * - ``shift``, FF, hold, ``scan_clk``
     - +6.5
     - ``u_correlator.capture_q[2][60]`` to ``g_group[1].sum_q[2]``

Ingress hold at the pin edge
----------------------------

Release 1.4 signed off +13.1 ps at FF (``packet_word[9]``), release 1.5 +5.7 ps (``packet_word[12]``), both read
again exactly from their ECO databases with the hand-off's own check (FF libraries, the sign-off's FF extraction, a
clock at the ``clk_core`` pin with no latency). The capture clock is not the cause: ``clk_qtr`` reaches the ingress
registers earlier in release 1.5 (205.1 against 241.2 ps at the worst endpoint, a median of 193.1 against 247.3 ps
over the 130 registers), and the hold stage at global route (margin 20 ps) matched it with shorter data paths (902
ingress hold buffers against 1,175).

.. code-block:: text

   routed, before the ECO stage            release 1.4        release 1.5
   worst ingress hold at the pin edge      +15.0 ps [2]       +4.7 ps [12]
   ingress registers under +10 / +15 ps    0 / 0              5 / 8

The low bits of ``packet_word`` lose the margin in both releases: their hold buffer chains come out of detailed routing
15 to 30 ps faster than the global route estimate (a median of 23 ps), because the chain nets carry less wire than
estimated. In release 1.4 their clock also came out 17.5 ps earlier, so they lost about 5 ps. In release 1.5 eleven of
them hang on the region driver ``clock_region_clk_qtr_free_1`` behind the trunk net ``clock_trunk_clk_qtr_free_6``
(21.1 ps of wire delay at FF), whose routed stage is 6.4 ps slower than estimated, so their clock came out only 3.0 ps
earlier and they lost a median of 19.6 ps. The ECO stage then decided the rest. In release 1.4 its leaf skew step
delayed 13 ingress clocks by about 14 ps, ``func_hold`` read +2.0 ps, under its trigger of half the 10 ps margin, and
put 22 hold buffers in, five on ingress. In release 1.5 no ingress clock moved, the round read +5.4 ps, and nothing was
repaired (the global route figures here come from a global route made again on each run's ``5_1_grt.odb`` with the
flow's settings, and are used only for the changes to the routed ones).

A hold round with a margin of 20 ps would repair every endpoint under 20 ps, the ``clk_core`` paths that bind setup at
SS (+5.1 ps) among them, which an FF session cannot see. The ECO script therefore puts one ``BUFx2`` at the D pin of
each ingress register under 12 ps, in its FF session on the start database's extraction: six registers. On a copy of
release 1.5's database alone, this gave +13.7 ps at FF (``packet_word[7]``, untouched), the six at +15.8 to +20.3 ps,
setup at SS unchanged (+5.10 ps) and the ingress setup unchanged.

Project scripts
---------------

``make -o beam-tag signoff-beam-tag`` took 56 minutes and exited with status 1, on the four-state scripts alone:

.. code-block:: text

   CLOCK REPORT PASS
   PASS chain 4: 764 flops, 1532 bits checked, 0 wrong
   PASS chain 7: 765 flops, 1531 bits checked, 0 wrong
   PASS scan_shift
   PASS broken_link: the shift simulation fails the broken chain only
   FAIL fourstate_rtl, exit 1 (error at 113.5 ns: ID read 5453553100020800)
   FAIL fourstate, 4 failures
   check_floorplan: all passed
   integration: PASS

The four-state and phase benches still expected ``ID`` version 1, so ``fourstate_rtl``, ``fourstate_netlist``,
``phase_rtl`` and ``phase_netlist`` failed on the ``ID`` read alone; their negative cases failed as they must. Commit
aefe978 puts version 2 into the patched tree's copy of the benches, and ``tests/fourstate/run.sh`` of that tree on the
trial's netlist then passed (``PASS fourstate``, netlist results equal to the RTL's, pass-through latency 3 at every
``div_sync`` phase). The whole target was not run again.

The hand-off views of the trial's database (``build/beam_tag/handoff``) passed their checks, and the integration
trial passed: four instances in ``func`` and ``shift`` at SS and FF within 5.0 ps of the block, flat timing within
0.5 ps, the second driver and load within range, and its negative cases failing. Ingress hold at FF reads +13.8 ps at
the block's pin edge and +13.6 ps at the top level (release 1.5: +5.7 and +5.5). Power with the workload's activity:

.. code-block:: text

   corner   internal  switching    leakage    liberty macro_liberty     stated      total
   SS          71.77       3.44       3.43      78.65         67.16      40.00     118.65
   TT          72.89       4.41       2.68      79.98         67.16      40.00     119.98
   FF          75.84       5.64       2.63      84.12         67.16      40.00     124.12

The macros have typical views only, so their share is an estimate at every corner.

Not done
--------

The release run, one ``make signoff`` from a clean checkout that builds release 1.5's database again and the ECO on
it, and ``signoff run --release`` on the ECO's configuration, were not made in this trial (run record Release 1.6).
The slew miss on the net of ``egress_tag[27]`` could be avoided with a stronger egress register (``SDFHx2``), which
was not tried, since the check round repairs it. Why the other three nets came out of the route round over the slew
limit was not traced.
