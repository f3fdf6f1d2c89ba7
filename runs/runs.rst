Runs
====

One row for each run that decided something. WNS and TNS are setup at SS in ``func``, hold is at FF. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - LANES 12, first RTL
     - placement
     - -108.9
     - -14,273
     - -19.8 (ideal clocks)
     - -
     - -
     - 13,771 synthesized
     - ``place-lanes12.rst``
   * - LANES 8, commit 59a2642
     - placement
     - -33.7
     - -1,010.5
     - -
     - -
     - -
     - 13,513 placed
     - ``place-lanes8.rst``
   * - First routed pass
     - GDS
     - -229.0 (``scan_out`` only)
     - -1,361
     - 4 violators
     - 0
     - 3
     - 14,463
     - ``route-first.rst``
   * - Second routed pass, RTL of 7bf12c1, flow of 3aa0063
     - GDS, full sign-off
     - +18.1 (setup slack)
     - 0
     - +9.7
     - 0
     - 2 (M4.W.3)
     - 7,676 cells, 57.9%
     - ``route-second.rst``
   * - Third routed pass, frozen RTL of 36a532a, flow of a0d0770
     - GDS, full sign-off (judged layout)
     - +14.5 (setup slack)
     - 0
     - +13.0
     - 0
     - 0
     - 7,741 cells, 57.9%
     - ``route-third.rst``
   * - ECO trial on the third pass, commit 0abcbee
     - GDS, sign-off stopped after the first groups
     - -1.6
     - -1.6
     - -10.0
     - 0
     - 0 (router)
     - 7,899 cells, 57.9%
     - ``route-third.rst``
   * - ctsA, hub cells and tree buffers on the third pass placement
     - clock tree, balance ran away (61 buffers)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure-clock.rst``
   * - ctsB, the same with a fixed balance target
     - clock tree (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure-clock.rst``
   * - fpB, tracker region east of the window rows
     - placement, DPL-0036 on 71 cells
     - -
     - -
     - -
     - -
     - -
     - -
     - ``tracker-region.rst``
   * - fpC, tracker region east of the profile macros
     - global route, overflow left, stopped
     - -
     - -
     - -
     - 5.39% of tiles at placement
     - -
     - -
     - ``tracker-region.rst``
   * - ctsC, one-corner balance and repair stages, BUFx24 and BUFx16f tree
     - global route
     - +0.1 (SS, after the setup stage)
     - -
     - +20.0
     - 0
     - -
     - -
     - ``closure-clock.rst``
   * - ctsD, as ctsC with the third pass's tree buffers and clustering
     - global route (detailed route stopped)
     - +0.1 (SS, after the setup stage)
     - -
     - +20.0
     - 0
     - -
     - -
     - ``closure-clock.rst``
   * - ECO stage, second version, on the third pass
     - GDS, sign-off lvs, electrical and slack
     - +20.1
     - -
     - +9.0 (shift), -63 (ingress in func)
     - 0
     - 0 (router), LVS 8 wires
     - -
     - ``eco-stage.rst``
   * - Final run, clean-checkout ``make signoff`` of b75b369 (release 1.0)
     - GDS, full sign-off, project scripts
     - -98.8 (``div_sync``)
     - -98.8
     - +7.9
     - 0
     - 0
     - 7,999 um2 of cells, 58.9%
     - ``route-final.rst``
   * - Flow of 0c9e312 from the final run's placement (variant fix)
     - GDS, full sign-off
     - -35.5 (``div_sync``)
     - -35.5
     - +8.9
     - 0
     - 0
     - -
     - ``closure-fix.rst``
   * - Flow of bfd6b93 from the final run's placement (variant fix2)
     - GDS, full sign-off, project scripts except hand-off
     - +20.3
     - 0
     - +2.1
     - 0
     - 0
     - 7,704 um2 of cells, 57.7%
     - ``closure-hold.rst``
   * - Final run, clean-checkout ``make signoff`` of b247f2f (release 1.1), SIGNOFF PASS
     - GDS, full sign-off, project scripts
     - +22.1
     - 0
     - +2.5
     - 0
     - 0
     - 7,703 um2 of cells, 57.7%
     - ``route-closure.rst``
   * - Flow of 7a95162 from the final run's clock tree database (variant fix3): ingress hold from the pin edge
     - GDS, sign-off, clock report, hand-off and integration trial
     - +15.6
     - 0
     - +2.6
     - 0
     - 0
     - 7,712.5 um2 of cells, 57.8%
     - ``closure-ingress.rst``
   * - ECO stage, third version (extraction in its own session, incremental route, leaf skew step), on the final
       run's database, commit 7a95162
     - three of six rounds; the ``func`` hold round routed
     - +23.0
     - -
     - +6.4 (ECO session)
     - -
     - 542 (router)
     - -
     - ``eco-stage.rst``
   * - Final run, clean-checkout ``make signoff`` of 527b47b (release 1.2), SIGNOFF PASS
     - GDS, full sign-off, project scripts
     - +15.6
     - 0
     - +2.6
     - 0
     - 0
     - 7,712.5 um2 of cells, 57.8%
     - ``route-closure2.rst``
   * - ECO stage, fourth version (route passes), on the database of the final run of b247f2f, commit 1380d90
     - three rounds; the ``func`` hold round's route stopped at 364 violations, its second pass killed out of memory
     - -
     - -
     - -
     - -
     - 364 (router)
     - -
     - ``eco-stage.rst``
   * - ECO stage, ``make eco`` of cda7e14 on the database of the final run of 527b47b (same database as the first
       three rounds of 1380d90), SIGNOFF PASS
     - GDS, full sign-off, clock report
     - +21.3
     - 0
     - +8.0
     - 0
     - 0
     - 7,760.5 um2 of cells, 58.0%
     - ``eco-stage.rst``
   * - ECO stage, fifth version: ``balance`` round alone of 5d9240a (leaf skew step in passes) on the database of the
       final run of 527b47b
     - one round, no route; skew 77.9 / 77.9 / 77.0 ps in its session
     - +13.7 (ECO session)
     - -
     - -
     - -
     - -
     - -
     - ``eco-stage.rst``
   * - ECO stage, ``make eco`` of 5d9240a on the database of the final run of 527b47b, SIGNOFF PASS
     - GDS, full sign-off, clock report; skew 80.7 / 77.5 / 76.5 ps
     - +19.8
     - 0
     - +8.0
     - 0
     - 0
     - 7,764.9 um2 of cells, 58.0%
     - ``eco-stage.rst``
   * - Final run, clean-checkout ``make signoff`` of 5d9240a with the ECO stage (release 1.3), SIGNOFF PASS
     - GDS, ECO stage, full sign-off on its database, project scripts
     - +19.8
     - 0
     - +8.0
     - 0
     - 0
     - 7,764.9 um2 of cells, 58.0%
     - ``route-closure3.rst``
   * - ECO stage, ``make eco`` of 5d9240a with the neighbours' clock nets kept (commit 2c18aae) on the database of
       the final run of 527b47b, SIGNOFF PASS
     - GDS, full sign-off, clock report; skew 78.2 / 77.7 / 76.9 ps
     - +24.1
     - 0
     - +8.0
     - 0
     - 0
     - 7,754.9 um2 of cells, 57.9%
     - ``eco-stage.rst``
   * - Final run, clean-checkout ``make signoff`` of 2c18aae, stopped by the end of its session in the integration
       trial (its last step)
     - GDS, ECO stage, full sign-off on its database (SIGNOFF PASS), project scripts up to the integration trial
     - +24.1
     - 0
     - +8.0
     - 0
     - 0
     - 7,754.9 um2 of cells, 57.9%
     - ``route-closure4.rst``
   * - Final run, clean-checkout ``make signoff`` of d9984c7 (release 1.4), SIGNOFF PASS
     - GDS, ECO stage, full sign-off on its database, project scripts; skew 78.2 / 77.7 / 76.9 ps
     - +24.1
     - 0
     - +8.0
     - 0
     - 0
     - 7,754.9 um2 of cells, 57.9%
     - ``route-closure4.rst``
   * - Clock trees built by the project (``CLOCK_TREE=project``), ``make cts`` and ``make route`` stopped before
       detailed routing, on the placement of the final run of d9984c7
     - global route and its repair stages; insertion 327.7 / 348.6 / 353.2 ps, skew 63.5 / 52.2 / 56.7 ps
     - +10.6
     - -
     - -
     - 0
     - -
     - 57,036 cells
     - ``clock-tree-project.rst``
   * - Same trial taken on through detailed routing and into the ECO stage (commit 32adfcc), stopped: nets named as
       their buffers, so the SPEF's inner nodes were misread (STA-1652)
     - detailed route (0 violations), ECO stage; no figure used
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``clock-tree-project.rst``
   * - Clock trees built by the project, commit d60831a (nets named apart), ``make cts`` and ``make route`` stopped
       before detailed routing
     - global route and its repair stages; insertion 327.7 / 350.0 / 373.9 ps, skew 63.1 / 53.7 / 71.5 ps
     - +10.3
     - -
     - -
     - 0
     - -
     - 57,151 cells
     - ``clock-tree-project.rst``
   * - Final run of 4b2bb2c (project trees the default), clean checkout, stopped in the ECO stage's hold route
     - detailed route (0 violations); routed ``clk_core`` skew 100.5 ps and insertion 351.1 ps, divided clocks and
       crossing pairs within their limits; one trunk net routed over 171 um against a 101 um span
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``clock-tree-project.rst``
   * - ``make eco`` of 7c95a30 (late step) on a copy of that run's routed database, 8 threads, then ``signoff run``
       with ``-j 6``
     - ECO stage, sign-off (SIGNOFF PASS, 28 passed); insertion 334.7 / 335.2 / 336.1 ps, skew 73.5 / 51.9 / 50.6 ps
     - +5.1
     - 0
     - +6.5
     - 0
     - 0
     - 7,600.8 um2 of cells, 57.3%
     - ``clock-tree-project.rst``
   * - Final run, clean-checkout ``make signoff`` of 7c95a30 (release 1.5), SIGNOFF PASS
     - GDS, ECO stage with the late step, full sign-off on its database, project scripts; insertion 334.7 / 335.2 /
       336.1 ps, skew 73.5 / 51.9 / 50.6 ps, every clock item passing
     - +5.1
     - 0
     - +6.5
     - 0
     - 0
     - 7,600.8 um2 of cells, 57.3%
     - ``route-closure5.rst``
   * - Beam tag ECO, first trial of ``eco/beam_tag.tcl`` on release 1.5's database, no padding
     - ECO route round, stopped after its third pass with the same 111 router violations after every pass
     - +5.1 (session)
     - 0
     - -
     - 0
     - 111
     - -
     - ``eco-beam-tag.rst``
   * - Beam tag ECO, second trial, padding and neighbours' nets routed again
     - ECO route round to 0 violations; stopped for two slew misses on the TAG select and for the ingress buffers
     - +5.1 (session)
     - 0
     - +5.8 (session, ingress pin edge)
     - 0
     - 0
     - -
     - ``eco-beam-tag.rst``
   * - Beam tag ECO trial, ``make beam-tag`` of 5b9d578 on release 1.5's database, sign-off of e6cb4e9, SIGNOFF PASS
     - GDS, ECO rounds, full sign-off on the ECO's configuration, clock report, scan shift, hand-off, integration
       trial; four-state failed on the ``ID`` version (fixed in aefe978, passed alone)
     - +5.0
     - 0
     - +6.5
     - 0
     - 0
     - 7,606.5 um2 of cells, 57.3%
     - ``eco-beam-tag.rst``
   * - Release run of b3f35fd, clean-checkout ``make signoff``, cut off in the beam tag ECO's route round; the rest
       run later as ``make signoff-beam-tag`` in the same checkout
     - release 1.5 bit for bit and SIGNOFF PASS with every script; the ECO's database bit for bit the trial's, SIGNOFF
       PASS on its configuration and every script; not one uninterrupted run, so not the release
     - +5.0
     - 0
     - +6.5
     - 0
     - 0
     - 7,606.5 um2 of cells, 57.3%
     - ``eco-beam-tag-release.rst``
   * - Release run of 096f8b0 (release 1.6), clean-checkout ``make signoff``, SIGNOFF PASS on both configurations
     - release 1.5 bit for bit, the beam tag ECO on it, full sign-off of both, project scripts, hand-off and
       integration trial of both; ``signoff run --release`` on the ECO's configuration
     - +5.0
     - 0
     - +6.5
     - 0
     - 0
     - 7,606.5 um2 of cells, 57.3%
     - ``eco-beam-tag-release.rst``
   * - Release 2.0 development run, RTL of 165f2b1 with the spare groups of 67d20bc, in the working tree
     - GDS, ECO stage, full sign-off (SIGNOFF FAIL: hold at SS -0.75 ps on ``scan_in[5]``), clock report, scan shift,
       four-state, floorplan check, spare report, hand-off and integration trial passed; the ECO stage of aa6bc2e on a
       second variant passed ``slack``
     - +25.1
     - 0
     - +9.4 (-0.75 at SS)
     - 0
     - 0
     - 7,724.8 um2 of cells, 57.2%
     - ``spares-development.rst``
   * - Release run of 2346710 (release 2.0), clean-checkout ``make signoff``, SIGNOFF PASS
     - GDS, ECO stage, full sign-off, clock report, scan shift, four-state, floorplan check, spare report, hand-off and
       integration trial; ``signoff run --release`` (29 passed)
     - +25.1
     - 0
     - +9.4
     - 0
     - 0
     - 7,725.0 um2 of cells, 57.2%
     - ``release-2.0.rst``
   * - Release 2.1 development run, the SATURATED change of 3f29f5f on release 2.0's release database, in the
       working tree
     - metal-only change routed (0 violations, 31 nets rerouted), full sign-off on the change's configuration (29
       passed, ``record`` without a row), clock report, scan shift, four-state, floorplan check, spare report, clock
       levels
     - +25.1
     - 0
     - +9.4
     - 0
     - 0
     - 7,725.0 um2 of cells, 57.2%
     - ``saturated-development.rst``
   * - Release run of 753b9fa (release 2.1 and release 2.0 again), clean-checkout ``make signoff``, SIGNOFF PASS for
       both
     - release 2.0 bit for bit, the metal-only change (0 violations, 31 nets rerouted), sign-off of both, clock
       report, scan shift, four-state, floorplan check, spare report, clock levels, hand-off and integration trial of
       both; ``signoff run --release`` on the change (30 passed)
     - +25.1
     - 0
     - +9.4
     - 0
     - 0
     - 7,725.0 um2 of cells, 57.2%
     - ``release-2.1.rst``
   * - Placement trials at 833.3 ps: release 2.1's lane (trial 0), the carry-save lane (trial 1), lanes and peak
       search kept as modules (trial 2)
     - placement
     - -106.3 / -82.4 / -48.2 (ideal clocks; 0 after one setup repair for trials 0 and 1)
     - -13,678 / -4,600 / -741
     - -
     - -
     - -
     - 12,910.4 / 12,818.8 / 13,116.8 synthesized
     - ``speed-grade-placement.rst``
   * - First run of the new base at 833.3 ps (sources of 00d70f3), ``make eco`` and ``make eco-final``, sign-off at
       both grades
     - GDS, sign-off at 1.0 GHz (all but ``record``) and 1.2 GHz (``slack``, ``record`` failed), project scripts but
       the hand-off
     - -20.3 at 1.2 GHz, +146.4 at 1.0 GHz
     - -21.2 at 1.2 GHz
     - +3.1 (at SS)
     - 0
     - 0
     - 7,829.3 um2 of cells, 58.2%
     - ``speed-grade-development.rst``
   * - Repaired RTL of commit 8ec5157 at 833.3 ps, ``make finish``, then the ECO stage (not completed)
     - GDS before the ECO stage; the ECO stage reached its func hold round
     - -43.4 at 833.3 ps (final report)
     - -184.5 at 833.3 ps
     - -
     - 0
     - 0
     - 57,136 cells
     - ``function-repairs.rst``
   * - ECO stage of the repaired RTL (flow of commit 7e5bb0b, ``make eco`` at aed5abf), sign-off at both grades
     - ECO database, sign-off at 1.0 GHz (all but ``rtl``, a ``tool:`` row) and 1.2 GHz, project scripts
     - +133.5 at 1.0 GHz, -33.2 at 833.3 ps (ECO stage's report)
     - -
     - +8.5 (+13.2 at SS)
     - 0
     - 0
     - 7,783.1 um2 of cells, 58.0%
     - ``eco-repaired.rst``
   * - RTL of commit 196638d (dropped occasions) at 833.3 ps, ``make finish``, then ``make eco`` with the scripts of
       4d6613d, sign-off at both grades
     - ECO database, sign-off at 1.0 GHz (all but ``rtl``, a ``tool:`` row) and 1.2 GHz, project scripts, clock
       report passed
     - +134.5 at 1.0 GHz, -32.2 at 1.2 GHz
     - -111.1 at 1.2 GHz
     - +9.6 (+7.1 at SS)
     - 0
     - 0
     - 7,789.0 um2 of cells, 58.1%
     - ``tracker-drop.rst``
   * - RTL of commit a839417 (rate bound) at 833.3 ps, ``make eco`` from an empty build folder with the scripts of
       4d6613d, sign-off at both grades
     - ECO database, sign-off at 1.0 GHz (all but ``rtl``, a ``tool:`` row) and 1.2 GHz, project scripts, clock
       report passed; hand-offs of both grades and the integration trial passed with the views of commit 122486b
     - +125.0 at 1.0 GHz, -41.7 at 1.2 GHz
     - -229.7 at 1.2 GHz
     - +11.6 (+32.9 at SS)
     - 0
     - 0
     - 7,750.0 um2 of cells, 57.9%
     - ``rate-bound.rst``
