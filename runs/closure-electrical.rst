Electrical closure: the scan_enable tree
========================================

The third routed pass failed the sign-off's electrical check on the ``scan_enable`` tree alone:

.. code-block:: text

   fail slew/func/SS: 76 pins over; worst scan_enable_band_buffer_8/A 0.5606 ns (at most 0.32),
        u_correlator.g_group[1].u_gate.u_icg/SE 0.5491 ns (at most 0.32)
   fail slew/func/TT: 16 pins over; worst scan_enable_band_buffer_8/A 0.5154 ns (at most 0.32)
   fail slew/func/FF: 15 pins over; worst scan_enable_band_buffer_8/A 0.4931 ns (at most 0.32)

The stitch step builds the tree after global placement (a root buffer, one buffer for each band of rows, column
buffers) and repairs it there with the case analysis on ``scan_enable`` lifted, on the placement estimate. The flow's
later repairs pass the tree by, because ``scan_enable`` is held at 0 by case analysis in ``func`` and its nets carry no
slew for the resizer to see. The band nets cross the die between the macro rows, and their routed wire is longer than
the placement estimate, so the routed slew came out over the limit.

Fix
---

The tree is repaired again after global route, in the flow's global-route session, with the case analysis lifted and
on global-route parasitics, with 20% margins on slew and capacitance (``flow/grt_finish.tcl``). The changed nets are
routed incrementally, and the case analysis is set again before the database is written.

.. code-block:: text

   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0039] Resized 13 instances.
   [INFO RSZ-0038] Inserted 130 buffers in 67 nets.

Result
------

In the final run (commit b75b369) no ``scan_enable`` pin misses. The electrical check still fails on 23 other pins at
SS:

.. code-block:: text

   fail slew/func/SS: 23 pins over; worst u_config.conflicts[8]$_SDFF_PP0_/SI 0.3625 ns (at most 0.32),
        _49757_/A 0.3555 ns (at most 0.32)

These are scan data (``SI``) and logic pins. The flow's two-corner hold repair at global route inserted 3,553 hold
buffers after the ``scan_enable`` repair (design review finding 18), and the setup and hold stages that follow changed
more nets without a slew repair behind them. The flow of commit 0c9e312 repairs slew and capacitance again at SS, with
the case on ``scan_enable`` lifted, after the balance at global route and before setup repair, and drops the flow's
own two-corner repair. It has not run from a clean checkout, so the class stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Final run
   * - Slew misses at SS, ``scan_enable`` tree
     - 76, worst 0.561 ns
     - 0
   * - Slew misses at SS, other pins
     - 0
     - 23, worst 0.363 ns
   * - Capacitance and fanout misses
     - 0
     - 0
