ECO stage on the third routed pass
==================================

``make eco`` runs ECO rounds on the routed database into a variant of its own (``flow/eco.tcl``), each round in a
session of one mode and one corner: the ``scan_enable`` tree and the root balance at SS in ``func``, then hold at FF
in ``shift`` and in ``func``, then a check round of each kind that repairs only what it finds. This record covers its
second version, run on a copy of the third routed pass (variant ``eco-dev``, 4 threads). The stage is not part of
``make signoff``.

Changes from the trial of the third pass
----------------------------------------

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
-------------------------------------

On a database that already has wires, the detailed router runs its first iterations incrementally and skips routed
nets, and from the third iteration rips up any net near a violation. With 67 new cells and 111 changed nets it reported
650,586 violations at 30% of iteration 0. With only the wires of 10 nets destroyed and no new cell it reported 658,779,
against 3,162 at the same point for the whole block routed from its guides. The router produces these violations when
it reads this routed block back, not from the ECO's edits, and the 8,822 untouched nets of the trial were most likely
those it ripped up. Which rule the violations belong to was not found, because both runs were stopped. The stage
therefore destroys every wire, keeps the guides and routes the block again: 0 violations and 380,013 um of wire
(380,263 um before), in 75 minutes on 4 threads and 21 GB.

Results
-------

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

Open
----

The stage reroutes the whole block in detail, so a round that changes anything takes about 80 minutes. LVS fails on
the 8 short segments. Its hold rounds check FF only, while the ingress miss is worst at SS. The second version has not
run through all its rounds in one sequence. For these reasons the stage is not part of ``make signoff``, and the final
run does not use it.
