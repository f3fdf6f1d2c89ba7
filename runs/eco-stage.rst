ECO stage
=========

``make eco`` runs ECO rounds on the routed database into a variant of its own (``flow/eco.tcl``), each round in a
session of one mode and one corner. This record holds the third version, run on the final run's database, and the
second version, run on the third routed pass.

Third version, on the final run's database
------------------------------------------

Cause of the false violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second version had found 650,586 violations in the router's first iteration with 111 changed nets, and 658,779
with only 10 nets without wires and no new cell. Both sessions had run ``extract_parasitics`` before the router.
Extraction orders the wires of every net it reads (``odb::orderWires``) and writes them back re-encoded, and the
re-encoding does not keep every shape; the router then read the re-encoded wires of the untouched nets. The same
re-encoded wires were in every database that a round wrote, which most likely also explains the 8 short M2 end
segments that the second version's GDS lost; that was not checked. An open OpenROAD bug report, "extract_parasitics
corrupts the routing it measures", reports extraction turning a clean route into one with violations. With the
extraction moved out, the first iteration found 139 violations where it had found 650,586.
The third version (commit 7a95162) extracts in a session of its own (``flow/eco_extract.tcl``), which writes the SPEF
and no database, and the round reads that SPEF.

Changes
~~~~~~~

- Extraction in its own session, as above.
- The detailed router runs incrementally: every net with wires keeps them, and the nets without wires are routed from
  their guides. Nets on new or resized cells lose their wires, and so do the nets of the cells beside them.
- If the router stops with DRT-1231 (a pin without access point) on an untouched net, that net loses its wires and
  the route starts again, up to three times.
- A leaf skew step at SS in ``func`` (``flow/eco_skew.tcl``): every group of sinks on one driver whose early arrival
  lies below the floor (latest late arrival less credit less the target of 78 ps) gets a buffer between the group and
  its driver, of the first master that lifts it to the floor without passing the domain's latest arrival. A setup
  repair follows if setup is negative.
- The ``func`` rounds check ingress hold from the ``clk_core`` pin edge as well (``flow/ingress_pin_edge.tcl``).

Run
~~~

On a copy of the final run's database (commit b247f2f), 6 and 7 threads, beside other runs. Not part of
``make signoff``.

First, the rounds of the second version with the extraction moved out (6 threads): the balance round found nothing to
repair, the shift hold round added 3 cells, and the ``func`` round routed their 6 nets incrementally. The router's
first iteration ended at 139 violations (49 M1 and 67 M2 spacing, 23 others), against 650,586 before, and its second
at 115. In its third iteration it stopped with DRT-1231 on ``u_tracker.delay_q[33]$_SDFF_PP0_/SE``, a scan enable pin
of an untouched register.

Then the third version (7 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Figures in the round's session (extracted parasitics, placement estimates on changed nets)
   * - ``balance``, SS, ``func``
     - skew 87.3 to 80.4 ps (``clk_core``), 99.5 to 85.0 ps (``clk_half``), 83.0 to 80.9 ps (``clk_qtr``) with 169
       buffers (168 BUFx8 SLVT, 1 HB2xp67 on the ``clk_half`` register on an H-tree branch buffer); one macro clock
       pin of ``clk_core`` could not be lifted without passing the latest arrival; setup +22.1 to +20.2 ps;
       means 381.7 / 371.9 / 372.9 ps
   * - ``shift_hold``, FF
     - hold -20.6 to +10.1 ps, 124 cells
   * - ``func_hold``, FF, with ingress from the pin edge
     - hold -34.0 to +10.0 ps, 181 cells; 13,219 nets to route (with cells beside the changed ones 1.5 um across and
       two rows up and down in the first two rounds, only abutting cells in this one)

The ``func_hold`` round's route had 15,157 violations after the first iteration, and stopped in the third with
DRT-1231 on ``u_correlator.replica_read_data[43]$_DFFE_PP_/SE``, on the scan enable net ``scan_enable_column_78``,
which no round had changed. The retry took that net's wires and started again, had 15,703 violations after its
first iteration, passed the point of the stop, and ended after 34 minutes with **542 violations left** (241
end-of-line keep-out, 135 metal spacing, 71 shorts, 44 rechecks, 31 end-of-line spacing, 20 cut spacing; M1 to V5),
where the router routing the whole block had ended at 0. The round wrote its database (382,122 um of wire) and judged
it on its own extraction at FF: setup +208.1 ps, hold +6.4 ps, no slew or capacitance miss.

The ``slow_check`` round then measured the routed database at SS on its own extraction, the first measure of the leaf
step on routed wires (the project's clock report was not run on it):

.. list-table::
   :header-rows: 1

   * - Figure (ECO session's measure, the clock report's definition)
     - Final run
     - After the ``func_hold`` round
   * - Skew ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 87.3 / 99.5 / 83.0 ps
     - 81.5 / 78.9 / 79.5 ps
   * - Latest late arrival
     - 428.4 / 432.2 / 425.0 ps
     - 429.3 / 447.1 / 441.0 ps
   * - Setup at SS
     - +22.1 ps
     - +23.0 ps

The lifted leaves raised the ``clk_core`` mean by about 9 ps, so the balance of the second round and of this one put
root buffers on the divided clocks, whose latest arrivals rose by 15 ps: crossing balance and insertion pull against
each other here. The round added 2 root buffers and 32 more cells and had started routing 903 nets (1,876 violations
after the first iteration) when the run was stopped, since neither the remaining rounds nor the GDS could finish in
the session and the database already carried 542 violations.

The leaf step's figures are on placement estimates of the changed leaf nets and have not been measured on a routed
database. A first form of the step, which put the buffer at the leaf buffer's input, made ``clk_core`` skew worse in
the session (87.3 to 92.7 ps), since the estimate of the shared branch net that it changed moved every other leaf on
it; the step now puts the buffer on the leaf's output side.

Open
~~~~

The incremental route leaves hundreds of violations where the new cells and the kept wires meet, because the router
does not rip up the wires that it keeps; a round that changes a few hundred cells therefore cannot finish clean. The
stop on untouched pins (DRT-1231) comes in the router's third iteration, after about 40 minutes with some 13,000 nets
to route, and the retry repeats those minutes; the scan enable nets, which span whole columns, are the likely
candidates to take out before the route. The neighbour margin of the first two rounds tripled the nets to route
without preventing the stop. The stage has reached neither a clean routed database nor its GDS and LVS, the clock
report has not been run on its output, and it stays outside ``make signoff``. The leaf step's routed figures show skew
of 81.5, 78.9 and 79.5 ps, against 87.3, 99.5 and 83.0, at the cost of 15 ps more insertion on the divided clocks;
they come from the ECO session, on a database with routing violations.

Second version, on the third routed pass
----------------------------------------

``make eco`` runs ECO rounds on the routed database into a variant of its own (``flow/eco.tcl``), each round in a
session of one mode and one corner: the ``scan_enable`` tree and the root balance at SS in ``func``, then hold at FF
in ``shift`` and in ``func``, then a check round of each kind that repairs only what it finds. This record covers its
second version, run on a copy of the third routed pass (variant ``eco-dev``, 4 threads). The stage is not part of
``make signoff``.

Changes from the trial of the third pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Fillers come out right after the database is read. Removing them later in the session made the resizer stop with
  EST-0104.
- Nets keep their extracted parasitics, and only changed nets get placement estimates, so a round measures the
  routed block.
- A round repairs only what its check finds: any slew or capacitance miss with the case analysis on ``scan_enable``
  lifted, a clock mean more than 7 ps below the latest, or a hold miss. A round with nothing to repair writes nothing.
- Balance buffers go in by ``insert_buffer`` between the hub mux and the tree, with the hub counter left on the mux
  output. The buffer and its net get different names, since one shared name made ``read_spef`` drop the net's nodes.
- Unchanged cells are locked while new and resized cells are legalized, and the wires of every net on a new or resized
  cell are destroyed before the incremental global route writes their guides.
- The final report and GDS are written by the flow's own steps for the variant. The trial had copied the base
  variant's KLayout technology file, whose technology LEF path points at the base folder, so KLayout read no
  technology LEF, dropped every via ("Invalid via name VIA23") and left 59,345 nets open in LVS.

Incremental detailed route (DRT-0206)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a database that already has wires, the detailed router runs its first iterations incrementally and skips routed
nets, and from the third iteration rips up any net near a violation. With 67 new cells and 111 changed nets it reported
650,586 violations at 30% of iteration 0. With only the wires of 10 nets destroyed and no new cell it reported 658,779,
against 3,162 at the same point for the whole block routed from its guides. The router produces these violations when
it reads this routed block back, not from the ECO's edits, and the 8,822 untouched nets of the trial were most likely
those it ripped up. Which rule the violations belong to was not found, because both runs were stopped. The stage
therefore destroys every wire, keeps the guides and routes the block again: 0 violations and 380,013 um of wire
(380,263 um before), in 75 minutes on 4 threads and 21 GB.

Results
~~~~~~~

Sign-off checks run on the result (``signoff run -D final=eco-dev --only lvs``, ``electrical`` and ``slack``) and the
clock report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - After the ECO
   * - Slew misses at SS
     - 76, worst 0.561 ns
     - 0
   * - Setup at SS, ``func``
     - +14.5 ps
     - +20.1 ps
   * - Hold at FF, ``shift``
     - +13.0 ps
     - +9.0 ps
   * - Hold in ``func``, ingress counted from the pin edge
     - not judged that way
     - -70 ps at SS, -63 ps at FF, 130 endpoints
   * - Clock means, ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 357.1 / 396.4 / 404.0 ps
     - 408.2 / 409.1 / 405.1 ps
   * - Skew
     - 103.6 / 88.5 / 75.9 ps
     - 109.5 / 93.3 / 74.2 ps
   * - Crossing pairs over 80 ps
     - 192, worst 96.3 ps
     - 54, worst 96.5 ps
   * - LVS
     - pass (the trial's GDS: 59,345 nets open)
     - fail: 8 M2 wires of the database missing from the GDS

The ingress hold misses come from the constraints' change to count port delays from the ``clk_core`` pin edge
(design review finding 17), which reached only the check rounds of this run. The 8 missing M2 wires are 3 nm end
segments with no extension that the reroute left on 10 nets (for example ``_10298_``), which KLayout merges when it
reads the DEF.

Open then
~~~~~~~~~

The stage reroutes the whole block in detail, so a round that changes anything takes about 80 minutes. LVS fails on
the 8 short segments. Its hold rounds check FF only, while the ingress miss is worst at SS. The second version has not
run through all its rounds in one sequence. For these reasons the stage is not part of ``make signoff``, and the final
run does not use it.
