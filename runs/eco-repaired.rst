ECO stage of the repaired RTL
=============================

The ECO stage ran on the routed database of the repaired RTL (sources of commit 8ec5157, built at 833.3 ps, run record
Layout of the repaired RTL) with eight threads, in a build folder whose base variant that layout had left. It shared
the machine with ``make ci`` on three threads and with runs of the project's own proofs. Three runs of the stage were
made; the database of the second is the one judged below. ``make eco`` at commit aed5abf runs the same rounds with
the same scripts; it was not run again from the start.

.. image:: eco-repaired.png
   :width: 600

The picture shows that database.

Runs
----

.. list-table::
   :header-rows: 1

   * - Flow scripts
     - Rounds
     - Result
   * - e8fe630: the late step judges only sinks whose clock path keeps its wires
     - ``make eco`` from the routed base, 16:35 to 17:16 UTC: balance, shift hold, func hold, then the check round at
       SS
     - The check round stopped in setup repair with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'rebuffer15155/Y' and net 'net15154' ... found route to 1 pins, expected 2``, after pin swaps. The func hold
       round's database was kept.
   * - 7e5bb0b: setup repair sizes cells and swaps Vt only; ``make eco-check`` goes on from the first three rounds
     - ``make eco-check`` on that database, 17:18 to 18:15 UTC: the three check rounds and the two final rounds, the
       final report and the GDS
     - The database judged below.
   * - 4ac135c: the check rounds begin with a late step on the routed extraction (round ``late_check``)
     - ``make eco-check`` on a copy of the func hold round's database, 18:24 to 20:06 UTC
     - Worse on every clock figure; reverted in commit aed5abf, and the database of 7e5bb0b put back.

Balance round (commit e8fe630)
------------------------------

The late step took out 17 of the trim stage's delay buffers at SS on the routed extraction. Each one's feeding net lost
its wires, and the sinks below those nets were left to the route::

   [INFO FLW-0989] eco late: clk_core latest sink u_peak.u_square_i.square[17]$_DFF_P_/CLK at 354.2 ps (aim 342.0),
                   clock_pad_221 taken out
   ... 15 more ...
   [INFO FLW-0989] eco late: clk_core latest sink u_correlator.head_q[2]$_DFFE_PP_/CLK at 343.2 ps (aim 342.0),
                   clock_pad_9 taken out
   [INFO FLW-0990] eco late: clk_core after: latest 341.8 ps at u_correlator.first_d[3]$_SDFF_PP0_/CLK on routed paths
   [INFO FLW-0990] eco late: clk_core after: latest 364.9 ps at spare_43_core_reg_0/CLK on all paths

The 364.9 ps is the placement estimate of a net whose wires the step took. The same register read 348.6 ps on that
database once the func hold round had routed it (the ``late_check`` round's reading of the third run, below).
Taking the buffers out made some crossing pairs wider, and the crossing step brought them back::

   [INFO FLW-1030] eco crossing: pass 1: 3575 pairs, 78 over 76.0 ps, worst 84.4 ps (credit 5.1)
   [INFO FLW-1030] eco crossing: pass 2: 3575 pairs, 0 over 76.0 ps, worst 75.7 ps (credit 5.1)

The shift hold round at FF took hold from +2.7 to +10.0 ps, and the func hold round routed 649 nets from their guides
with no violation (func at FF: setup +106.8 ps, hold +8.4 ps).

Check and final rounds (commit 7e5bb0b)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After the route
   * - Check, SS, func
     - setup -33.2 ps (833.3 ps), hold -3.1 ps
     - setup -33.2 ps, hold +16.1 ps; 49 nets routed, 0 violations
   * - Check, FF, shift and func
     - hold +8.4 ps in each
     - unchanged
   * - Final, SS, func (setup margin 10 ps)
     - setup -33.2 ps, hold +16.1 ps
     - setup -33.2 ps, hold +16.2 ps
   * - Final, FF, func
     - setup +108.2 ps, hold +8.5 ps
     - unchanged

Setup repair by sizing and Vt alone moved nothing at 833.3 ps: the worst paths run from
``u_peak.u_square_i.low_square`` into ``square[39]`` and ``u_peak.power[38]`` in the peak search's squarer. At the
1.0 GHz grade they have more than 130 ps to spare.

Clock report (commit a60cd27's report) on the final database with its SPEF::

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2997     272.3     351.6     332.6     5.1    74.2     80      351.6    350  FAIL
   clk_half     2069     285.1     375.3     351.9    16.8    73.4     80      375.3    420  PASS
   clk_qtr      1222     276.4     367.2     345.7    22.4    68.4     80      367.2    420  PASS

   rank    spread late       launch  capture   crpr   spread   capture   launch   crpr   spread  from     to
       1     75.4 launch      365.9    285.5    5.1     75.4     331.5    312.8    5.1     13.6  clk_qtr  clk_core
             u_config.search_request$_SDFF_PP0_/CLK / u_correlator.replica_base_q[2]$_DFFE_PP_/D
   Pairs: 3575, over 80 ps: 0.
   Utilization  58.0% (7929.7 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         3.8% (2218 of 58888 standard cells), limit 32%  PASS
   FAIL  clk_core: insertion 351.6 ps over 350 ps at u_peak.u_square_i.low_square[11]$_DFF_P_/CLK

Every crossing pair is within 80 ps, read in both directions, and skew is within 80 ps in each domain. ``clk_core``'s
latest sink is 1.6 ps over its limit. Its path, from the final database at SS::

   u_peak.u_gate.u_icg/GCLK            205.8
   clock_trunk_clk_core_gate1_5/Y      237.6   BUFx12
   clock_pad_58/Y                      285.4   BUFx2, a delay buffer of the trim stage (19.4 ps of wire at its input)
   clock_region_clk_core_gate1_5/Y     305.9   BUFx16f
   clock_pad_222/Y                     324.4   BUFx2, a delay buffer of the trim stage
   clock_leaf_clk_core_gate1_20/Y      350.2   BUFx12, 22 sinks
   u_peak.u_square_i.low_square[11]    351.5 (late arrival at the pin; the report reads 351.6)

The late step had taken out ``clock_pad_221``, a sibling below the same region buffer, so the region's net had no
wires, the sinks below ``clock_pad_222`` read estimates, and the step passed over them.

Third run: a late step on the routed database (commit 4ac135c)
---------------------------------------------------------------

To take out ``clock_pad_222`` as well, commit 4ac135c put a late step alone in a routed round ahead of the check
rounds, and ``make eco-check`` ran again from the func hold round's database::

   [INFO FLW-0989] eco late: clk_core latest sink u_peak.u_square_i.low_square[11]$_DFF_P_/CLK at 351.8 ps
                   (aim 342.0), clock_pad_222 taken out
   [INFO FLW-0989] ... clock_pad_8, clock_pad_218, clock_pad_15 and clock_pad_7 taken out
   [INFO FLW-0998] eco late: clk_core latest sink spare_43_core_reg_0/CLK at 348.6 ps, no delay buffer on its path
   [INFO FLW-0990] eco late: clk_core after: latest 352.1 ps at u_peak.power[35]$_DFF_P_/CLK on all paths

No skew or crossing step followed in that round, and ``clock_pad_7`` stood above the registers that the balance
round's crossing step had lifted. The final database read::

   clk_core     2997     263.7     351.7     331.1     5.1    83.0     80      351.7    350  FAIL
   Pairs: 3575, over 80 ps: 39.   (worst 88.2 ps, u_config.search_request to u_correlator.replica_wdata[59])
   FAIL  clk_core: insertion 351.7 ps over 350 ps at u_peak.power[35]$_DFF_P_/CLK

``u_peak.power[35]``, below one of the buffers that came out, ended at 351.7 ps once routed: taking a delay buffer out
gave back only a few ps there, since its load moved onto the net above it. The round was reverted (commit aed5abf).
A late branch needs a faster buffer or a shorter net, not the removal of one more trim buffer, and the ECO stage has no
step for that.

Sign-off
--------

Sign-off at 1.0 GHz of the database of commit 7e5bb0b, from the working tree of commit aed5abf, whose flow makes it
(``signoff run signoff/akialoa_tsu.toml -D final=eco -j 7 --record``, signoff 1.6d, 20:18 to 20:51 UTC)::

   SIGNOFF OPEN akialoa_tsu (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS / TT / FF, ``func``
     - +133.5 / +257.4 / +275.5 ps (``u_peak.u_square_i.low_square[11]`` into ``square[39]`` at SS)
   * - Hold at SS / TT / FF, ``func``
     - +13.2 / +15.8 / +8.5 ps (``scan_in[7]`` into ``u_writer.window_write_data[194]`` at SS)
   * - Hold at SS / TT / FF, ``shift``
     - +12.6 / +13.1 / +8.5 ps
   * - Clock slew, port skew
     - 54.6 ps (limit 60); port skew at SS 11.8 / 12.0 / 21.0 ps (``clk_core`` / ``clk_half`` / ``clk_qtr``)
   * - Power, IR drop
     - 118.84 mW at SS on the workload; 2.07% on VDD, 1.43% on VSS
   * - Cells, area, wires
     - 50,594 synthesized (46,841 logic), 58,888 placed, 7,783.1 um2 of cells, 58.0% of the core, 373,402 um of wire,
       584,093 vias, 0 router violations, 0 DRC violations
   * - Bench, coverage, mutants
     - 14 of 14 items, 866 of 866 lines and 336 of 336 branches, 28 of 30 and 18 of 20 (the known four survivors)
   * - ``gatesim``, ``equiv``
     - passed: the bench on the synthesized and final netlists from three random starts and all ones; the final
       netlist proved equal to the synthesized one

``rtl`` failed as in the development sign-off of the base, with the same figures: 3,287 of 6,061 registers' next states
and 20 of 2,572 macro inputs differ from the RTL over random cycles, first ``u_correlator.group_q[1][2]``. Its row in
``signoff/pending`` begins with ``tool:``. ``make rtl-proof``, which stands in for it, passed on the synthesized netlist
of that RTL (Akialoa-TSU verification, Synthesized netlist against the RTL) and in ``make ci``. The record check wrote
the run's 16 figures to ``runs/signoff.csv``.

Sign-off at 1.2 GHz of the same database (``signoff run signoff/akialoa_tsu_1g2.toml -D final=eco -j 8 --record``,
from the working tree of commit 33c217a, 20:55 to 21:14 UTC)::

   SIGNOFF OPEN akialoa_tsu-1g2 (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   slack  setup/func/SS: -0.033211 ns (at least 0), u_peak.u_square_i.low_square[11]$_DFF_P_/QN to
          u_peak.u_square_i.square[39]$_DFF_P_/D; 6 of 14838 endpoints miss, by 0.1152 ns in all

Setup at TT and FF is +90.7 and +108.8 ps, hold as at 1.0 GHz, power 133.84 mW at SS and IR drop 2.41%. An earlier run
of the same configuration on the same database, from commit aed5abf, failed ``rtl`` only because its ``tool:`` row
named the 1.0 GHz configuration alone; the row under the 1.2 GHz name came with commit 33c217a.

The project's scripts on the same database, from commit aed5abf: the clock report failed on ``clk_core``'s insertion
alone (above); the scan shift simulation passed on all 8 chains (1,567 or 1,568 bits each, 0 wrong), and its broken
link case failed chain 7 alone, as it must; the four-state bench passed with the netlist's results equal to the RTL's;
the floorplan check (6,263 flops on 8 chains), both spare reports (as built, and with release 2.1's 13 cells taken) and
the clock level breakdown passed.

The hand-off at 1.0 GHz (``make handoff HANDOFF_PERIOD=1000``, two threads) was still writing its views when this
record was written, and the integration trial did not run.
