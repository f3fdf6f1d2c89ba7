Placement at 833.3 ps
=====================

Four trials took the sources through synthesis, floorplan and placement with ``CORE_PERIOD=833.3`` and four threads,
each in a work folder of its own (``make place FLOW_WORK=...``), with the spare mix of release 3.0. Setup was read at SS
in ``func`` with ideal clocks and placement parasitics by ``tools/endpoint_slack.tcl`` and grouped by
``tools/slack_groups.py``. ``tools/placed_repair.tcl`` then ran one setup repair at SS in memory, as the tree stage
does, and read the result. The floorplan check gave the starting utilization.

.. list-table::
   :header-rows: 1

   * - Trial
     - Sources
     - Synthesised area (um2, macros included)
     - Start, with spares
     - Placed WNS / TNS (ps)
     - After repair in memory
   * - 0
     - Commit f589982, release 2.1's lane
     - 12,910.4
     - 52.11%, 52.80%
     - -106.3 / -13,678
     - 0 / 0: 542 cells resized (367 to SLVT), 30 buffers, SLVT 1.2%
   * - 1
     - Commit 94c4a29, the carry-save lane
     - 12,818.8
     - 51.75%, 52.42%
     - -82.4 / -4,600
     - 0 / 0: 399 cells resized (276 to SLVT), 14 buffers, SLVT 1.1%
   * - 2
     - Trial 1 with the lanes and the peak search kept as modules in synthesis
     - 13,116.8
     - 52.94%, 53.61% (fails the 53% ceiling)
     - -48.2 / -741
     - not run
   * - 3
     - Trial 1 with the lanes kept as modules
     - 13,091.2
     - stopped after synthesis
     - -
     - -

.. list-table:: Placed slack by path group (ps)
   :header-rows: 1

   * - Path group
     - Trial 0
     - Trial 1
     - Trial 2
   * - Lanes, accumulate
     - -106.3 (195 failing)
     - -68.7 (72)
     - +87.1
   * - Lanes, word stage
     - -89.7 (56)
     - -82.4 (48)
     - -48.2 (36)
   * - Peak search
     - -37.9 (23)
     - -33.4 (18)
     - +21.2

The carry-save lane took 91.6 um2 out of synthesis and most of the accumulate stage's misses: the first word no longer
clears the adder's input, and ``first_q``, which synthesis merges into one register for the four lanes of a group, only
drives the select behind the adder. The word stage gained less. Its worst path starts at a ``chip_line`` register, whose
bit the placement's repair drives through an inverter and a ``BUFx10`` to 53 loads in four lanes before the decode
(211 ps of 823 ps), and the carry-propagate add behind the carry-save levels is still mapped as a short ripple.

ABC maps each module against its longest path and recovers area on every shorter one, and ORFS's speed script gives it
no target period (``-D`` has no effect there). In one flat module the lanes and the peak search are therefore mapped
against the tracker's ``clk_half`` paths, which are twice as long. Kept as modules of their own (trial 2), they were
mapped against their own paths, and the lanes' accumulate and the peak search passed at placement, but the lanes grew
by 270 um2 and the starting utilization went over 53% with the spares. Trial 3 kept the lanes alone and was stopped
once synthesis had shown 13,091.2 um2. The flow keeps the flat synthesis of trial 1.

Result
------

Trial 1's placed timing, -82.4 ps before any setup repair, is 9.9% of the period, and one setup repair at SS, the one
that the tree stage runs, closes it with 399 cells resized and 14 buffers. The RTL is frozen at commit 94c4a29 on that
reading. The database of record is built by ``make eco`` with ``CORE_PERIOD=833.3``, whose repair runs after the tree
with propagated clocks; this record does not cover it.

Not run: hold, which needs the tree; the routed timing; the word stage with the chip decode moved into the chip line,
which would add 11 registers.
