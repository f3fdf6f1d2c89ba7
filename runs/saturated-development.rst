Release 2.1, development run of the SATURATED change
====================================================

The metal-only change of release 2.1 (Akialoa-TSU specification, Metal-only change of release 2.1) on the final
database of release 2.0's release run (commit 2346710, ECO stage ``6_final.odb``, MD5
db7a8f09b0288722252b9100bb947fb4), in the working tree: ``make saturated THREADS=8`` with the change script of commit
3f29f5f, the patched RTL synthesised into ``build/flow/saturated_synth``, then ``signoff run
signoff/akialoa_tsu_saturated.toml -j 8`` and the project's own scripts on the change's database. It is a development
run, not the release. Other runs shared the machine throughout.

Sign-off verdict: **SIGNOFF FAIL** with 29 checks passed and only ``record`` in error, since ``runs/signoff.csv`` has no
row for the change's configuration until a run with ``--record`` writes one. Every other check passed, ``frozen``,
``goals``, ``equiv``, ``rtl``, ``gatesim``, ``slack``, ``clocks``, ``routing``, ``drc`` and ``lvs`` among them.

.. image:: saturated-development.png
   :width: 600

The picture shows the final database with the 13 spares in use ringed in red and the wires of the 31 rerouted nets in
orange: the tagger's group ``spare_30`` in the middle, the readback decode's ``spare_25`` to its south-west, and the
run east over the profile and replica macros to ``spare_34`` and the ``egress_tag[28]`` pin.

The change
----------

The script found every release 2.0 net of the plan by its structure, took the 13 spares off their ties, made 11 nets
(the ten ``saturated_*`` nets of the plan and ``saturated_tie28_open`` for the old tie's output) and opened 28. The
incremental global route and one detailed route, in the same session, took 12 minutes on eight threads:

.. code-block:: text

   [INFO FLW-1103] saturated: 13 spares in use, 28 nets without wires
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1105] saturated: route pass 1 ended with 0 violations on 0 nets

The router's 124 violations after its first iteration were its own, between new wires and kept ones, and it cleared
them in three more iterations, rerouting three kept nets (``_02479_``, ``_31343_``, ``_42978_``) on the way. The
sign-off's comparison with release 2.0 counts 31 rerouted nets against the plan's bound of 100, and no cell added,
removed, moved or resized.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  goals        9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed

The first trial of the script, before the plan was reviewed, left the old ``TIELOx1`` with no connected pin and listed
the layers it used under ``[frozen] layers``: the sign-off then counted the tie as removed and failed every listed
layer (Akialoa-TSU design review, findings 35 and 36). The script and configuration of this run carry both fixes. A
line added to the script while this run's route was under way broke its last step after the database had been
written, so the final report and GDS were made by hand with ``do-6_report do-gds``, the target's remaining commands.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Change
   * - Placed cells, cell area
     - 57,773, 7,724.98 um2
     - the same
   * - Spares in use
     - 0 of 993
     - 13 (2 registers)
   * - Nets rerouted
     - 
     - 31
   * - Wire length M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 91,593.0 / 112,085.0 / 84,156.9 / 24,110.4 / 59,762.0 / 1,047.3
     - 91,610.6 / 112,121.1 / 84,188.0 / 24,143.8 / 59,884.5 / 1,047.3
   * - Wire length, vias
     - 372,754.5 um, 581,700
     - 372,995.4 um (+240.9), 581,866 (+166)
   * - Vias V1 / V2 / V3 / V4 / V5 / V6
     - 178,823 / 322,321 / 64,691 / 9,846 / 5,705 / 314
     - 178,833 / 322,395 / 64,727 / 9,872 / 5,725 / 314
   * - Setup at SS, hold at FF (``func``)
     - +25.092 ps, +9.418 ps
     - +25.094 ps, +9.418 ps
   * - Hold in ``shift`` at FF
     - +10.2 ps
     - +10.2 ps
   * - Skew, insertion (ps)
     - 67.6 / 62.1 / 64.9, 325.7 / 357.0 / 341.6
     - the same
   * - Crossing pairs, worst
     - 1,244, 78.4 ps
     - 1,246, 78.4 ps
   * - Port register skew of ``clk_qtr`` at SS / FF (sign-off)
     - 24.5 / 16.2 ps over 386 registers
     - 24.5 / 16.2 ps over 387, the egress port register among them
   * - Power at SS (sign-off's workload)
     - 118.489 mW
     - 118.489 mW

Wire lengths and the via total are the sign-off's; the vias by layer come from ``tools/wire_layers.tcl`` on both
databases, whose total differs by the same 166. No wire or via from V6 up changed.

The change gives no margin of release 2.0 away. Its new paths (``make saturated-timing``, from the change's own
extraction) have at least 1.41 ns of setup slack at SS and 28.2 ps of hold at FF:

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

The plan put the egress port register about 30 ps from the mean of the ``clk_qtr`` port registers at FF, from its
late clock arrival. The sign-off counts it among them and still finds the largest distance at
``egress_rdata[11]``, 16.2 ps, so the new register lies nearer the mean than the plan read. The egress port register's
hold came out 12.8 ps below the plan's estimate (41.0 ps), since the routed 95 um run east
is faster than the placement estimate of it. The two crossing pairs that the ``SATURATED`` register launches spread
59.8 ps (to ``read_data_b_q[28]``) and 43.0 ps (to the egress port register), as the plan read them from the tree.

Worst paths
-----------

From the sign-off's timing reports (``build/signoff/saturated/timing``), the worst path of each clock:

.. code-block:: text

   func  SS setup clk_core    25.1  u_correlator.g_chip[6].chip_reg[0] -> u_correlator.g_group[1].g_lane[1]...word_q[10]
   func  SS setup clk_half   203.5  scan_in[6] -> u_tracker.ki_shift_q[1]
   func  SS setup clk_qtr    165.8  scan_in[7] -> u_ingress.track_sample[28]
   func  FF hold  clk_core    10.2  u_correlator.g_group[0].g_lane[0]...result_q[17] -> u_peak.u_square_q.magnitude[17]
   func  FF hold  clk_half     9.4  u_ingress.track_sample_count[1] -> u_tracker.sample_count_q[1]
   func  FF hold  clk_qtr     12.1  u_config.read_data_b_q[58] -> u_config.readback_data[8]
   shift SS setup scan_clk  6041.9  ingress_data[14] -> u_ingress.packet_word[14]
   shift FF hold  scan_clk    10.2  u_correlator.g_group[0].g_lane[0]...result_q[17] -> u_peak.u_square_q.magnitude[17]

They are release 2.0's paths, with the same slack.

Project scripts
---------------

The clock report passed (skew, insertion, 1,246 pairs with none over 80 ps, SLVT 1.6%). The scan shift simulation
passed through all eight chains (791 and 792 flops) with the used registers in place, and failed the chain with a
broken link as it must. The four-state and phase benches of the patched tree passed on the change's netlist, with
latency 3 at every ``div_sync`` phase, ``ID`` version 3 and the netlist's results equal to the RTL's. The floorplan
check and the clock level breakdown passed.

The spare report passed every item and lists the 13 spares with their nets. Over the unused spares alone, 420 of the
6,111 registers have no spare of some type within 30 um: 400 lack an ``OAI22x1`` (worst 43.6 um), 377 an ``INVx2``
(42.8 um), 16 an ``AO22x1`` (31.1 um) and 12 a ``BUFx4`` (30.7 um). That is finding 43 of the design review, and the
next base's mix takes it up.

Hand-off and integration trial
------------------------------

``make handoff`` with the change's database, configuration and patched bench (the overrides that
``make signoff-saturated`` passes) wrote 23 views into ``build/saturated/handoff`` in about 64 minutes, and the integration
trial of commit 753b9fa passed on them in 744 s (``tests/integration/run.sh build/saturated/handoff``), at SS, TT and FF
in both modes and at the four corners of the range, with its six negative cases failing as they must. The abstracts
now carry a clock-to-output arc on ``egress_tag[28]``, which the trial times in the ``egress_tag`` group.

.. code-block:: text

   func  SS  2.5 ps  ingress_valid hold,   BUFx2, 30 fF
   shift SS  4.5 ps  ingress_valid setup,  BUFx2, 30 fF
   func  TT  1.5 ps  div_sync setup,       BUFx2, 30 fF
   shift TT  3.8 ps  ingress_valid setup,  BUFx2, 30 fF
   func  FF  1.4 ps  div_sync setup,       BUFx2, 30 fF
   shift FF  3.2 ps  egress_data hold,     BUFx2, 30 fF

These are the largest differences between the top level and the block in each mode and corner, the same as release
2.0's views give. Ingress hold at the ``clk_core`` pin edge at FF is +12.9 ps in the block and +13.0 ps at the top
level, as in release 2.0. Power in ``func`` with the workload's activity is 118.49 / 119.81 / 123.82 mW at SS / TT / FF,
of which the spare cells take 0.13 / 0.14 / 0.18 mW, unchanged at this resolution.

Not run here
------------

``signoff run --record`` and ``--release`` on the change's configuration. The release run makes the record.
