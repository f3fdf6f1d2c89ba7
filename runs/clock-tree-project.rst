Clock insertion, attempt 4: trees built by the project
======================================================

Release 1.4 misses insertion in every domain (428.2 / 433.1 / 422.8 ps against 350 and 420, run record Final run of
the closure flow with neighbours' clock wires kept, commit d9984c7). ``tools/clock_levels.tcl`` on its database puts
``clk_core``'s mean at 14.3 ps of pin, 25.4 ps of hub mux, 149.8 ps of root balance buffers, 189.1 ps of tree and
29.4 ps of leaves. The tool's H-trees take seven to nine buffer stages below each hub mux, whatever the cluster size
(attempt 1 in the run record Clock closure), and ``clk_core`` waits for the divided roots, which leave the hub 130 to
145 ps after the pin edge. Because crossing pairs bind in both directions, all three domains must come down together:
the divided trees need about two stages fewer, and ``clk_core`` about 60 ps less root delay.

Cause taken: the number of tree stages. The project builds the trees itself (``flow/tree_stage.tcl`` with
``flow/tree_build.tcl``), four stages below each hub mux for every sink:

- a clock gate, placed at the hub, or for the ungated sinks a BUFx12 head buffer in its place;
- one BUFx12 trunk buffer at the hub for each region, so that every trunk wire is point to point;
- a BUFx16f region driver at the centroid of its leaves (four leaves a region);
- a BUFx12 leaf buffer at the centroid of its sinks (about 20 sinks a leaf), grouped by k-means with a capacity.

All are SLVT; a gate that drives more than two trunks becomes ``ICGx5``. A trim stage at SS with the slow corner alone
(``flow/tree_trim.tcl``) then puts BUFx2 SLVT delay buffers (about 18 ps) ahead of early region drivers, then ahead of
early leaves and macro clock buffers, up to the latest unit of each domain that has none. It first inserts
``clk_core``'s first root buffer, because the divider flops on the ``clk_core`` mux are clocked about 20 ps later while
the trees' gates load that mux, and the balance would otherwise measure the divided roots before that shift. The
balance stages and the ECO stage's root balance aim ``clk_core`` 20 ps below the divided clocks' mean
(``BALANCE_OFFSETS``), since its limit is 70 ps lower. The flow takes these with ``CLOCK_TREE = project``; the default,
``tool``, is the flow of release 1.4.

Trial runs
----------

Each run started from the placed database of the release flow and was judged at the clock tree stage (placement
parasitics with the M5 clock wire estimate) and at global route (``tools/clock_report.tcl`` with
``CLOCK_PARASITICS=global_routing``, which routes the block again in its session), 4 threads for the prototype runs and
8 for the flow's. None was routed in detail, extracted or signed off. The prototype runs (tree6 with five leaves a
region and a 15 ps offset, tree7 with four and 20 ps) ran the same tree, trim and balance code from scripts outside
the flow, with the project's other stages unchanged. Figures are earliest / latest / mean / skew in ps; insertion is
the latest.

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk_core``
     - ``clk_half``
     - ``clk_qtr``
     - Pairs over 80
   * - Release flow, tree stage
     - 350.0 / 435.1 / 411.4 / 79.3
     - 343.2 / 445.6 / 423.1 / 85.1
     - 356.7 / 446.4 / 427.3 / 69.5
     - 0
   * - Release flow, global route
     - 358.7 / 454.0 / 422.7 / 89.4
     - 332.1 / 455.3 / 419.4 / 105.7
     - 347.6 / 441.2 / 420.2 / 73.1
     - 50 (worst 86.0)
   * - tree6, tree stage
     - 260.8 / 321.5 / 313.4 / 54.9
     - 266.2 / 330.4 / 321.6 / 44.2
     - 265.1 / 331.0 / 322.3 / 43.2
     - 0
   * - tree6, global route after the four repair stages
     - 263.3 / 350.8 / 320.7 / 81.6
     - 269.9 / 338.6 / 329.1 / 48.6
     - 270.3 / 342.1 / 330.3 / 48.7
     - 0
   * - tree7, tree stage
     - 255.9 / 317.1 / 305.9 / 55.4
     - 271.3 / 338.7 / 329.1 / 47.5
     - 271.4 / 335.9 / 326.5 / 41.8
     - 0
   * - tree7, global route before the repair stages
     - 258.6 / 346.0 / 315.2 / 81.4
     - 274.5 / 348.5 / 337.0 / 53.9
     - 272.2 / 348.6 / 334.0 / 53.4
     - 0 (worst 67.4)
   * - tree7, global route after the four repair stages
     - 258.3 / 327.7 / 313.8 / 63.5
     - 276.3 / 348.6 / 337.7 / 52.2
     - 273.5 / 353.2 / 334.2 / 56.7
     - 0
   * - Flow, ``make cts`` and the global route stages with ``CLOCK_TREE = project``, tree stage (after the shift
       balance and hold stages)
     - 256.2 / 317.4 / 306.3 / 55.4
     - 271.4 / 339.0 / 329.4 / 47.6
     - 271.7 / 336.2 / 326.8 / 41.8
     - 0 (worst 65.3)
   * - Flow, global route after the four repair stages
     - **258.3 / 327.7 / 313.8 / 63.5**
     - **276.3 / 348.6 / 337.7 / 52.2**
     - **273.5 / 353.2 / 334.2 / 56.7**
     - 0 (worst 69.6)
   * - Flow of commit d60831a (nets named apart from their buffers), global route after the four repair stages
     - **258.7 / 327.7 / 314.1 / 63.1**
     - **276.3 / 350.0 / 338.0 / 53.7**
     - **279.3 / 373.9 / 336.9 / 71.5**
     - 0 (worst 64.8)

The flow's run (a copy of the final run of d9984c7 up to placement, ``make cts`` and ``make route`` with
``CLOCK_TREE=project``, 8 threads, stopped when detailed routing started) gave at global route the same figures as
tree7 to the 0.1 ps, so the flow's stages reproduce the prototype. Its clock report passes every clock item at global
route: insertion 327.7 ps against 350 and 348.6 and 353.2 ps against 420, skew within 80 ps in every domain, no
crossing pair over 80 ps. Its last repair stage read setup +10.6 ps at SS and hold +26.0 ps, with 0 global route
overflow, 57,036 cells and an SLVT share of 1.5%. The same run with the net naming of commit d60831a (below), 6
threads, came out a little apart, since the new names change the order in which the tools visit nets: insertion
327.7 / 350.0 / 373.9 ps, skew 63.1 / 53.7 / 71.5 ps, setup +10.3 ps and hold +26.5 ps at the last repair stage,
57,151 cells, every clock item passing.

The tree levels take 133 to 145 ps against 166 to 196 ps, and ``clk_core``'s root balance 101 ps against 151 ps. The
divided roots leave the hub 9 ps later (148 and 163 ps), since each divided mux now drives a gate and a head buffer
directly. At global route the trees meet every insertion limit in tree7 after the repair stages; ``clk_core`` skew
moved between 63.5 and 81.6 ps from one global route to the next on the same tree, of which about 27 ps is the 5%
derate on some 270 ps of path below the hub mux that earns no common path credit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release flow
     - tree6
     - tree7
   * - Setup at SS, last repair stage at global route
     - +10.2 ps
     - +8.8 ps
     - +10.6 ps
   * - Hold at FF after the repair stages
     - -
     - +20.0 ps
     - +18.8 ps
   * - Hold cells at the tree stage (shift and FF stages)
     - 4,527 + 858
     - 4,413 + 583
     - 4,537 + 635
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Cells, area after the repair stages at global route
     - 57,920, 7,712.5 um2
     - 56,894, 7,555.4 um2
     - 57,036, 7,576.1 um2
   * - Clock tree cells
     - 750, 176.7 um2
     - 641, 130.1 um2
     - 671, 139.7 um2

Routed trial stopped: nets named as their buffers
-------------------------------------------------

The flow's trial database of commit 32adfcc was taken on through detailed routing (0 violations at its end),
the fill and the ECO stage with ``make signoff CLOCK_TREE=project`` (6 threads). The timer's reading of
the extracted parasitics then warned 8,008 times that a pin such as ``clock_leaf_clk_core_free_4:93`` was not found
(STA-1652). The tree and trim stages had named each new net as its buffer, and SPEF writes a net's inner nodes as
NET:N, which the reader takes for a pin of the instance of that name and drops. The routed clock timing of every
project-built net was therefore wrong, so the run was stopped in the ECO stage and none of its figures are used.
Commit d60831a names the nets NAME_net, and ``flow/net_names.tcl`` at the end of both stages stops the flow when a net
shares an instance's name: it failed with 467 such nets on the tree database of 32adfcc and passed on the release
flow's.

Routed: final run of 4b2bb2c, stopped in the ECO stage
-------------------------------------------------------

Commit 4b2bb2c makes the project's trees the flow's default. Its clean-checkout ``make signoff THREADS=8
FLOW_THREADS=8`` (started 14:33 UTC) built the same databases up to global route as the clean-checkout ``make signoff
CLOCK_TREE=project`` of d60831a (8 threads, stopped during detailed routing; same MD5 sums of ``3_place.odb``,
``4_1_trimmed.odb``, ``4_cts.odb`` and ``5_1_grt.odb``; ``3_place.odb`` is also release 1.4's) and routed to 0
violations. The clock report on its routed database (``6_final.odb`` with ``6_final.spef`` of the ``base`` variant):

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2917     245.7     351.1     300.6     4.9   100.5     80      351.1    350  FAIL
   clk_half     2066     264.3     335.1     324.0    19.1    51.8     80      335.1    420  PASS
   clk_qtr      1140     263.5     336.2     323.1    22.0    50.6     80      336.2    420  PASS
   Pairs: 1174, over 80 ps: 0.

The divided clocks and the crossing pairs (worst 69.9 ps) met their limits; ``clk_core`` missed skew and insertion. Its
latest sink, the clock pin of ``g_profile[0].u_profile.u_macro``, hangs below the trunk net
``clock_trunk_clk_core_free_1_net``, which runs from the hub (109.8, 55.6 um) to an east region driver (199.2, 68.0 um),
a span of 101 um. Its global route guide went north to y = 84 um and back (about 134 um), and the detailed route took
171 um, 37 um of it on M2 and M3, with 42 vias (lengths by layer read from the routed database's wire with a short
script that is not kept in the repository). ``tools/tree_net_delays.tcl``, which times every tree buffer's output net at
SS, gave that net 53.2 ps on the routed database's extraction against 18.7 ps on ``5_1_grt.odb`` with the parasitics of
a global route made in its own session, as the clock report makes one; of the 671 tree nets, the next largest increases
were 11.1 ps (a ``clk_qtr`` trunk) and 7.7 ps. The trim stage had given the late branch's macro clock buffers BUFx2
delay buffers, since on the estimates they were early. The run's own ECO stage (code of 4b2bb2c) could not mend this:
its leaf skew step raises early sinks only, and stopped at 87.5 ps (late 351.1, early 258.7 ps), because six
single-macro groups would have passed the latest arrival with even the fastest buffer ahead of them. The run was stopped
in that ECO stage's hold route, and none of its ECO or sign-off figures are used.

ECO late step (commit 7c95a30)
------------------------------

Cause taken: the trim stage's delay buffers were sized on estimates, and a branch that the router made longer no
longer needs the one ahead of it. A late step in the ECO stage's balance round, ahead of the leaf skew step, measures
each domain on the extraction at SS and, while its latest sink is later than its insertion limit less 8 ps (342 ps for
``clk_core``, 412 ps for the divided clocks), takes out the trim stage's delay buffer nearest that sink on its clock
path (``flow/eco_skew.tcl``, ``late``). The buffer's loads go back to the net that fed it, whose wires go so that the
route pass routes it again from its guides; the step loads the parasitics again after each change, because the
database edits otherwise leave the estimator in a state that the next repair refuses (EST-0104, seen in the first
trial). A domain whose latest path has no such buffer is left as it is and named in the log (FLW-0998), which is what
happens with the tool's trees.

``make eco`` of 7c95a30 on a copy of the stopped run's routed database (8 threads, as the final run):

.. list-table::
   :header-rows: 1

   * - Round
     - Figures in the round's session
   * - ``balance``, SS, ``func``
     - root means 279.1 / 299.3 / 299.8 ps, no root buffer; late step: 7 delay buffers out, ``clk_core`` latest
       351.1 to 339.2 ps; leaf skew step in three passes, 80 buffers, ``clk_core`` skew 88.6 to 77.9 ps (the divided
       clocks 51.8 and 50.6 ps, untouched); setup +7.2 ps
   * - ``shift_hold``, FF
     - hold -3.1 to +10.1 ps, 30 cells new or resized
   * - ``func_hold``, FF, with ingress from the pin edge
     - hold +5.4 ps, nothing to repair; route pass 1 of 2,611 nets to 0 violations
   * - ``slow_check``, ``shift_check``, ``func_check``
     - nothing to repair: setup +5.1 ps at SS, hold +6.5 ps (shift) and +5.7 ps (func) at FF

The clock report on the result (``6_final.odb`` and ``6_final.spef`` of the ``eco`` variant) passed:

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2917     256.4     334.7     311.9     4.9    73.5     80      334.7    350  PASS
   clk_half     2066     264.3     335.2     324.1    19.1    51.9     80      335.2    420  PASS
   clk_qtr      1140     263.4     336.1     323.0    22.0    50.6     80      336.1    420  PASS
   Pairs: 1174, over 80 ps: 0.
   SLVT         1.6% (934 of 57254 standard cells), limit 32%  PASS

The worst crossing pair is 64.5 ps (``clk_qtr`` to ``clk_core``). ``signoff run`` on that database with ``-j 6`` gave
SIGNOFF PASS (28 passed), with setup +5.1 ps at SS and hold +6.5 ps at FF.

The final run of 7c95a30 is recorded in the run record Final run with the project's clock trees, commit 7c95a30.

Open
----

- The trim stage still sizes its delay buffers on placement estimates, and the late step only takes them out; a late
  branch without a delay buffer on its path would stay late (FLW-0998 names it). The trunk nets carry no routing rule,
  so the router may still take a long trunk off its guide's layers.
- Setup at SS is +5.1 ps after the ECO stage (release 1.4: +24.1 ps).
- The tool's trees (``CLOCK_TREE=tool``) were last run end to end in release 1.4. From release 1.4's placement, commit
  4b2bb2c gave the same ``4_1_cts.odb`` and ``4_cts.odb`` (MD5), and the same log lines in the balance and repair
  stages after global route; the global route stage's log differs in run times and in the checksum of its database.
  The final ``5_1_grt.odb`` differs in 422 bytes from release 1.4's while the DEF written from the two is the same, so
  the difference lies in data that the DEF does not carry. It was not routed. The ECO stage's late step finds no delay
  buffer on those trees and changes nothing there; this was not run.
